# OpenROAD session setup shared by every stage
source $::env(FLOW_ROOT)/flow/common/kit_asap7.tcl

set flow_root $::env(FLOW_ROOT)
set build_dir $::env(FLOW_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir

proc read_physical {{extra_lefs {}}} {
    global tech_lef cell_lefs macro_masters
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach master $macro_masters {
        read_lef [macro_lef $master]
    }
    foreach lef $extra_lefs {
        read_lef $lef
    }
}

# Slow corner for setup, fast corner for hold
# Extra views come as a dict of corner and file list (the bank models at the top).
proc read_timing {{extra_libs {}} {corners {ss ff}}} {
    global kit_dir macro_masters
    source $kit_dir/liberty_suppressions.tcl
    define_corners {*}$corners
    foreach corner $corners {
        foreach vt {lvt rvt slvt} {
            foreach lib [kit_libs $corner $vt] {
                read_liberty -corner $corner $lib
            }
        }
        foreach master $macro_masters {
            read_liberty -corner $corner [macro_lib $master]
        }
        if {[dict exists $extra_libs $corner]} {
            foreach lib [dict get $extra_libs $corner] {
                read_liberty -corner $corner $lib
            }
        }
    }
}

proc set_parasitic_rc {} {
    global rc_script
    source $rc_script
    # The platform's clock wire estimate assumes thin layers, and the trees use M5.
    set_wire_rc -clock -layer M5
}

# Read an SDC and stop on any warning it raises, such as a name that matches nothing.
proc read_constraints {sdc} {
    if {![file exists $sdc]} {
        error "constraints file $sdc not found"
    }
    sta::redirect_string_begin
    set failed [catch {read_sdc $sdc} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} {
        error $message
    }
    set warnings [llength [regexp -all -inline -line {^.*(?:WARNING|not found|matches nothing).*$} $text]]
    if {$warnings > 0} {
        error "$sdc raised $warnings warnings"
    }
}

proc apply_dont_use {} {
    global dont_use_cells
    foreach pattern $dont_use_cells {
        set_dont_use [get_lib_cells -quiet $pattern]
    }
}

proc open_stage {db sdc {extra_libs {}}} {
    read_timing $extra_libs
    read_db $db
    read_constraints $sdc
    set_parasitic_rc
    apply_dont_use
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
}

# Every supply pin of every instance is on a supply net.
proc check_supply_connections {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open > 0} {
        error "$open supply pins are unconnected"
    }
}

proc design_utilization {} {
    set block [ord::get_db_block]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set used [expr {$used + [$master getWidth] * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    return [expr {100.0 * $used / $core_area}]
}

proc report_timing_summary {file} {
    set channel [open $file w]
    foreach side {max min} check {setup hold} {
        set wns [expr {[sta::worst_slack_cmd $side] * 1e12}]
        set tns [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
        puts $channel [format "%-5s wns %8.1f ps  tns %10.1f ps" $check $wns $tns]
    }
    close $channel
}

# Macros are placed, fixed, inside the core, on the grid, apart from each other
# and in one of the allowed orientations.
proc check_macros {orientations} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db] getTech]
    set step [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
    set boxes {}
    set faults 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "macro $name is not fixed ([$inst getPlacementStatus])"
            incr faults
        }
        if {[$inst getOrient] ni $orientations} {
            puts "macro $name has orientation [$inst getOrient]"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "macro $name lies outside the core"
            incr faults
        }
        lassign [$inst getLocation] x y
        if {$x % $step != 0 || $y % $step != 0} {
            puts "macro $name is off the manufacturing grid"
            incr faults
        }
        foreach other $boxes {
            lassign $other other_name other_box
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                puts "macro $name overlaps $other_name"
                incr faults
            }
        }
        lappend boxes [list $name $box]
    }
    if {$faults > 0} {
        error "$faults macro placement faults"
    }
}

# Every endpoint is constrained and every register is clocked.
proc check_constrained {file} {
    check_setup -verbose -unconstrained_endpoints -no_clock > $file
    set channel [open $file]
    set text [string trim [read $channel]]
    close $channel
    if {$text ne ""} {
        puts [string range $text 0 2000]
        error "unconstrained endpoints or unclocked registers, see $file"
    }
}

proc check_supply_grid {} {
    global power_net ground_net
    foreach net [list $power_net $ground_net] {
        if {[catch {check_power_grid -net $net} result] || !$result} {
            error "supply net $net is not one connected grid"
        }
    }
}

# Share of SLVT cells among all standard cells
proc slvt_share {} {
    global slvt_cells
    set all 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr all
        if {[string match $slvt_cells [$master getName]]} {
            incr slvt
        }
    }
    return [expr {100.0 * $slvt / max($all, 1)}]
}

# Boxes of the die, cells by kind, macros and pins, drawn into a PNG by KLayout
proc write_picture {name} {
    global build_dir report_dir
    set block [ord::get_db_block]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set channel [open $build_dir/$name.boxes w]
    set die [$block getDieArea]
    puts $channel [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] \
        [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set cell [$master getName]
        if {[$master isBlock]} {
            set kind macro
        } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $cell]} {
            set kind tap
        } elseif {[string match ICG* $cell]} {
            set kind clock_gate
        } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
            set kind flop
        } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
            set kind buffer
        } else {
            set kind logic
        }
        set box [$inst getBBox]
        puts $channel [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / double($dbu)}] \
            [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                # Pins are drawn larger than life so that they show at this scale.
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                puts $channel [format "pin %.3f %.3f %.3f %.3f" [expr {$x - 0.3}] [expr {$y - 0.3}] \
                    [expr {$x + 0.3}] [expr {$y + 0.3}]]
            }
        }
    }
    close $channel
    exec env QT_QPA_PLATFORM=offscreen PICTURE_BOXES=$build_dir/$name.boxes \
        PICTURE_PNG=$report_dir/$name.png klayout -z -r $::flow_root/scripts/flow_picture.py
}

# Fanout trees
# Repair buffers a net of thousands of loads (scan_en) as one long chain along
# its Steiner tree, 18 buffers and 910 ps deep in the bank. We strip those
# buffers and build a tree by place instead. Groups of leaf_size loads get a
# buffer at their centre, then groups of branch_size buffers do, until the root
# drives branch_size or fewer.
proc buffers_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && [regexp {^BUF} [[$inst getMaster] getName]]} {
            lappend found [$inst getName]
            lappend found {*}[buffers_below [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

proc split_by_place {iterms size} {
    if {[llength $iterms] <= $size} {
        return [list $iterms]
    }
    set points {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend points [list $iterm $x $y]
    }
    set xs [lsort -integer [lmap point $points {lindex $point 1}]]
    set ys [lsort -integer [lmap point $points {lindex $point 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_place [lrange $sorted 0 $half-1] $size] \
        [split_by_place [lrange $sorted $half end] $size]]
}

proc build_fanout_tree {net_name buffer_cell leaf_size branch_size} {
    set block [ord::get_db_block]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set old_buffers [buffers_below [$block findNet $net_name]]
    if {[llength $old_buffers] > 0} {
        remove_buffers {*}$old_buffers
    }
    set size $leaf_size
    for {set level 0} {$level < 10} {incr level} {
        set loads {}
        foreach iterm [[$block findNet $net_name] getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] <= $branch_size} {
            return
        }
        set index 0
        foreach group [split_by_place $loads $size] {
            set x 0
            set y 0
            set pins {}
            foreach iterm $group {
                lassign [[$iterm getInst] getLocation] load_x load_y
                incr x $load_x
                incr y $load_y
                lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
            set center [list [expr {$x / double([llength $group] * $dbu)}] [expr {$y / double([llength $group] * $dbu)}]]
            insert_buffer -buffer_cell $buffer_cell -net $net_name -load_pins $pins -location $center \
                -buffer_name ${net_name}_tree_${level}_$index -net_name ${net_name}_tree_${level}_$index
            incr index
        }
        set size $branch_size
    }
    error "fanout tree of $net_name did not converge"
}
