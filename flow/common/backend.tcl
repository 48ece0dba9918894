# Clock tree, routing and hand-off procedures shared by both levels

# A session after the tree reads the SDC with the tree marked as built, so
# that every port budget takes its reference pin from the propagated latency.
proc open_built_stage {db sdc {extra_libs {}} {corners {ss ff}}} {
    read_timing $extra_libs $corners
    read_db $db
    set_parasitic_rc
    set ::clock_tree_built 1
    read_constraints $sdc
    set_propagated_clock [all_clocks]
    apply_dont_use
}

# A placed database under another abstract of a hardened block: its DEF is
# written in a session of its own and read back under the new LEF.
proc export_def {odb def} {
    exec openroad -no_init -no_splash -exit << "read_db $odb\nwrite_def $def\n"
    if {![file exists $def]} {
        error "$def was not written"
    }
}

# Sign-off wants a buffer between every switching input port and its logic.
# An input whose net reaches anything but buffers gets one buffer beside its
# pin, which takes over all the loads.
proc buffer_bare_inputs {master_name skip} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $skip} continue
        set net [$bterm getNet]
        set loads [$net getITerms]
        set bare 0
        foreach iterm $loads {
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set bare 1
            }
        }
        if {!$bare} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set stem [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
        set buffer [new_buffer $master_name ${stem}_port_buffer \
            [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        set buffered [odb::dbNet_create $block ${stem}_buffered]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $buffered
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffered
        puts "input [$bterm getName] now drives [$buffer getName] alone"
    }
}

# Supply pins of new cells and every row filled
proc fill_rows {} {
    global fill_cells
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
}

# Clock pins of the SRAM macros or partitions, taken off the clock net before
# the tree is built, as {iterm net} pairs.
proc detach_clock_pins {masters pin_name} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $masters} continue
        set iterm [$inst findITerm $pin_name]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "[$inst getName]/$pin_name is not on a clock net"
        }
        lappend detached [list $iterm $net]
        $iterm disconnect
    }
    return $detached
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A net is on the free-running tree when buffers alone lead back to the clock port.
proc ungated_tree_net {net port_name} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set bterms [$net getBTerms]
        foreach bterm $bterms {
            if {[$bterm getName] eq $port_name} {
                return 1
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]] && ![string match clkbuf* [$inst getName]]} {
            return 0
        }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input $iterm
            }
        }
        if {$input eq "" || [$input getNet] eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

# Nets of the free-running tree, from the root buffer down to the leaves
proc free_running_nets {port_name} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        if {[ungated_tree_net $net $port_name]} {
            lappend found $net
        }
    }
    return $found
}

proc driver_pin {net} {
    set driver [$net getFirstOutput]
    return [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
}

proc clock_arrival_at {pin clock_name corner} {
    sta::worst_slack_cmd max
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    return [dict get $arrivals $clock_name $corner]
}

# Each detached pin gets a buffer of its own beside it, fed from the net of
# the free-running tree whose arrival, plus that buffer, comes nearest to the
# registers' mean latency. A long leaf wire to the pin would be late instead.
proc hang_clock_pins {detached clock_name port_name buffer_master corner} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set nets [free_running_nets $port_name]
    if {[llength $nets] == 0} {
        error "no net of the free-running $port_name tree found"
    }
    estimate_parasitics -placement
    lassign [::clock_arrival::measure $clock_name] name pins means
    set target [dict get $means $corner]
    set hung {}
    foreach pair $detached {
        lassign $pair iterm old_net
        set inst [$iterm getInst]
        set stem [string map {. _} [$inst getName]]
        set buffer [odb::dbInst_create $block $master ${stem}_clkbuf]
        set net [odb::dbNet_create $block ${stem}_clk]
        $net setSigType CLOCK
        $iterm connect $net
        [$buffer findITerm Y] connect $net

        # Beside the pin, outside the macro
        lassign [iterm_center $iterm] x y
        set box [$inst getBBox]
        set step [expr {2 * $dbu}]
        set x [expr {$x <= [$box xMin] ? $x - $step - [$master getWidth] : $x + $step}]
        $buffer setLocation $x [expr {min($y, [$box yMax] - 2 * $dbu)}]
        $buffer setPlacementStatus PLACED

        # Trial on the nearest net, to learn the buffer's own delay
        set nearest ""
        set nearest_distance 1e30
        foreach candidate $nets {
            lassign [[[$candidate getFirstOutput] getInst] getLocation] bx by
            set distance [expr {abs($bx - $x) + abs($by - $y)}]
            if {$distance < $nearest_distance} {
                set nearest $candidate
                set nearest_distance $distance
            }
        }
        [$buffer findITerm A] connect $nearest
        estimate_parasitics -placement
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        set own_delay [expr {[clock_arrival_at $pin $clock_name $corner] \
            - [clock_arrival_at [driver_pin $nearest] $clock_name $corner]}]

        # The wire to a distant net adds delay that the trial does not see, so
        # the few best guesses are each tried in place.
        set guesses {}
        foreach candidate $nets {
            set arrival [expr {[clock_arrival_at [driver_pin $candidate] $clock_name $corner] + $own_delay}]
            lappend guesses [list [expr {abs($arrival - $target)}] $candidate]
        }
        set best ""
        set best_error 1e30
        foreach guess [lrange [lsort -real -index 0 $guesses] 0 5] {
            set candidate [lindex $guess 1]
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $candidate
            estimate_parasitics -placement
            set error_value [expr {abs([clock_arrival_at $pin $clock_name $corner] - $target)}]
            if {$error_value < $best_error} {
                set best $candidate
                set best_error $error_value
            }
        }
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $best
        lappend hung [list $iterm $best]
    }
    estimate_parasitics -placement
    foreach pair $hung {
        lassign $pair iterm feed
        set inst [$iterm getInst]
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        puts [format "%s/%s hangs on %s: %.1f ps against a register mean of %.1f ps at %s" \
            [$inst getName] [[$iterm getMTerm] getName] [$feed getName] \
            [expr {[clock_arrival_at $pin $clock_name $corner] * 1e12}] [expr {$target * 1e12}] $corner]
    }
}

proc new_buffer {master_name name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# A chain of buffers between a clock net's driver and all its loads, placed
# on a line from one point to another. Returns the chain's buffers.
proc insert_clock_chain {net master_name count prefix from to} {
    set block [ord::get_db_block]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    lassign $from x0 y0
    lassign $to x1 y1
    set chain {}
    set input_net $net
    for {set index 0} {$index < $count} {incr index} {
        set fraction [expr {($index + 1.0) / ($count + 1.0)}]
        set buffer [new_buffer $master_name ${prefix}_$index \
            [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
        set output_net [odb::dbNet_create $block ${prefix}_net_$index]
        $output_net setSigType CLOCK
        [$buffer findITerm A] connect $input_net
        [$buffer findITerm Y] connect $output_net
        lappend chain $buffer
        set input_net $output_net
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input_net
    }
    return $chain
}

proc remove_clock_chain {net chain} {
    if {[llength $chain] == 0} {
        return
    }
    set last_net [[[lindex $chain end] findITerm Y] getNet]
    foreach iterm [$last_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    foreach buffer $chain {
        set output_net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output_net
    }
}

# Register clock latency by corner (the spread is the global skew), with the
# latency at each macro clock pin beside it.
proc report_clock_tree {file clock_name {macro_pins {}}} {
    set channel [open $file w]
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict exists $latencies $clock_name]} {
        close $channel
        error "clock $clock_name reaches no register through a built tree"
    }
    set by_corner {}
    dict for {pin corners} [dict get $latencies $clock_name] {
        dict for {corner time} $corners {
            dict lappend by_corner $corner $time
        }
    }
    set summary {}
    puts $channel [format "%-6s %8s %8s %8s %8s %6s" corner min_ps mean_ps max_ps spread_ps sinks]
    dict for {corner times} $by_corner {
        set low [expr {[tcl::mathfunc::min {*}$times] * 1e12}]
        set high [expr {[tcl::mathfunc::max {*}$times] * 1e12}]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
        puts $channel [format "%-6s %8.1f %8.1f %8.1f %8.1f %6d" $corner $low $mean $high \
            [expr {$high - $low}] [llength $times]]
        dict set summary $corner [list $low $mean $high]
    }
    foreach name $macro_pins {
        set pin [get_pins $name]
        sta::worst_slack_cmd max
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $arrivals $clock_name]} {
            close $channel
            error "$name is not reached by clock $clock_name"
        }
        dict for {corner time} [dict get $arrivals $clock_name] {
            puts $channel [format "%-40s %-4s %8.1f ps" $name $corner [expr {$time * 1e12}]]
        }
    }
    close $channel
    report_clock_skew -setup -digits 1 >> $file
    report_clock_skew -hold -digits 1 >> $file
    return $summary
}

proc report_stage_timing {stage} {
    global report_dir
    report_timing_summary $report_dir/${stage}_timing.txt
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
        -format full_clock_expanded > $report_dir/${stage}_setup_paths.txt
    report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} \
        -format full_clock_expanded > $report_dir/${stage}_hold_paths.txt
    set channel [open $report_dir/${stage}_area.txt w]
    puts $channel [format "utilization %.1f%%" [design_utilization]]
    puts $channel [format "slvt %.1f%% of cells" [slvt_share]]
    close $channel
}

# Fill, decap and tap cells, which the netlist leaves out
proc physical_only_masters {} {
    set names {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}
                || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
                lappend names [$master getName]
            }
        }
    }
    return $names
}

# Parasitics of a routed database, one SPEF a corner from the platform's rules
proc extract_corners {spef_pattern corners} {
    global kit_dir
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    set first [string map [list CORNER [lindex $corners 0]] $spef_pattern]
    write_spef $first
    foreach corner $corners {
        set spef [string map [list CORNER $corner] $spef_pattern]
        if {$spef ne $first} {
            file copy -force $first $spef
        }
    }
}

proc read_corner_spefs {spef_pattern corners} {
    foreach corner $corners {
        read_spef -corner $corner [string map [list CORNER $corner] $spef_pattern]
    }
}
