# Release 1.2 ECO, second round: hold on the new paths, on the routed database
# Only endpoints on the ECO's own cells are repaired, and only the nets that
# the ECO added or touched may take a buffer, so the kept design stays as
# the first round left it.
source $::env(FLOW_ROOT)/flow/common/openroad.tcl
source $flow_root/flow/common/backend.tcl
source $flow_root/flow/dir_slice/setup.tcl

set extra_libs [dict create ss $bank_build/views/dir_bank_slow.lib ff $bank_build/views/dir_bank_fast.lib]
open_built_stage $build_dir/5_0_eco.odb $::env(FLOW_SDC) $extra_libs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
read_corner_spefs $build_dir/5_0_eco_CORNER.spef {ss ff}
reread_constraints
set ss [sta::find_scene ss]
set ff [sta::find_scene ff]
puts [format "first round: setup %.1f ps at ss, hold %.1f ps at ff" \
    [expr {[sta::worst_slack_scene $ss max] * 1e12}] [expr {[sta::worst_slack_scene $ff min] * 1e12}]]

# The ECO's cells, from the first round's record
set added [dict create]
set channel [open $report_dir/eco_changes.txt]
foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] eq "added"} {
        dict set added [lindex $line 1] 1
    }
}
close $channel
if {[dict size $added] == 0} {
    error "eco fix: the first round's record lists no added cell"
}

# Hold endpoints on the ECO's nets under the margin
# Kept endpoints on kept nets are left alone: the tightest stood at +5.9 ps
# after the first round, so the margin stays under it.
set hold_margin_ps 5.0
proc on_eco_net {iterm} {
    global added
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach other [$net getITerms] {
        if {[dict exists $added [[$other getInst] getName]]} {
            return 1
        }
    }
    return 0
}
set endpoints {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    foreach pin_name {D SI} {
        set iterm [$inst findITerm $pin_name]
        if {![dict exists $added [$inst getName]] && ![on_eco_net $iterm]} continue
        set pin [get_pins "[$inst getName]/$pin_name"]
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $hold_margin_ps} {
            lappend endpoints [list $pin $slack]
        }
    }
}
puts "eco fix: [llength $endpoints] endpoints on the ECO's nets under $hold_margin_ps ps"

set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_layer_adjustment
global_route -start_incremental
set before [eco_snapshot]

# Delay cells ahead of each such endpoint, as many as the miss needs at
# about 12 ps each at FF
set delay_cell HB1xp67_ASAP7_75t_L
set inserted {}
foreach entry $endpoints {
    lassign $entry pin slack
    set count [expr {max(1, int(ceil(($hold_margin_ps - $slack) / 12.0)))}]
    puts "eco fix: [sta::get_full_name $pin] at [format %.1f $slack] ps takes $count delay cells"
    for {set index 0} {$index < $count} {incr index} {
        set name eco_hold_[llength $inserted]
        insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name $name -net_name ${name}_net
        lappend inserted $name
    }
}
# insert_buffer may extend the names it is given, so the new cells are
# found against the snapshot.
set inserted {}
foreach inst [$block getInsts] {
    if {![dict exists [lindex $before 0] [$inst getName]]} {
        lappend inserted [$inst getName]
    }
}
puts "eco fix: [llength $inserted] delay cells inserted: $inserted"

if {[llength $inserted] > 0} {
    # Legal places next to their loads, with fill giving way
    eco_lock_cells
    foreach name $inserted {
        set inst [$block findInst $name]
        $inst setPlacementStatus PLACED
        lassign [$inst getLocation] x y
        set clear [expr {round(3.0 * $dbu)}]
        foreach other [$block getInsts] {
            if {![regexp {^(FILLER|DECAP)} [[$other getMaster] getName]]} continue
            lassign [$other getLocation] other_x other_y
            if {abs($other_x - $x) < $clear && abs($other_y - $y) < $clear} {
                odb::dbInst_destroy $other
            }
        }
    }
    detailed_placement
    eco_unlock_cells

    global_route -end_incremental -congestion_iterations 50
    set touched [eco_touched_nets $before]
    foreach name $touched {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco fix: [llength $touched] nets touched and routed again"
    set fill_cells {}
    foreach vt {R L SL} {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fill_cells ${cell}_ASAP7_75t_$vt
        }
    }
    fill_rows
    detailed_route -output_drc $report_dir/eco_fix_drc.rpt -verbose 1
    set violations [detailed_route_num_drvs]
    puts "eco fix detailed route violations: $violations"
    if {$violations > 0} {
        error "$violations routing violations left after the hold fix, see $report_dir/eco_fix_drc.rpt"
    }
    check_supply_connections
}
save_stage 5_eco

# Record
set channel [open $report_dir/eco_fix_changes.txt w]
puts $channel "# Cells that the ECO's hold round added, written by eco/bist_diag_fix.tcl"
foreach name $inserted {
    set inst [$block findInst $name]
    puts $channel "added $name [[$inst getMaster] getName] [lmap value [$inst getLocation] {expr {$value / double($dbu)}}]"
}
close $channel

# Extracted timing after both rounds
set spef_pattern $build_dir/5_eco_CORNER.spef
extract_corners $spef_pattern {ss ff}
read_corner_spefs $spef_pattern {ss ff}
reread_constraints
report_stage_timing 5_eco
report_clock_tree $report_dir/5_eco_clock.txt clk
set setup_ps [expr {[sta::worst_slack_scene $ss max] * 1e12}]
set hold_ps [expr {[sta::worst_slack_scene $ff min] * 1e12}]
puts [format "after eco: setup %.1f ps at ss, hold %.1f ps at ff" $setup_ps $hold_ps]
if {$setup_ps < 0.0 || $hold_ps < 0.0} {
    error "eco: timing is not met after the route"
}
