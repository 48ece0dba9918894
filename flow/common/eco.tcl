# Routed ECO of either level: clock trims and timing repair on extracted parasitics
source $::env(FLOW_ROOT)/flow/common/openroad.tcl
source $flow_root/flow/common/backend.tcl
source $flow_root/flow/common/clock_cleanup.tcl
source $flow_root/flow/$::env(FLOW_LEVEL)/setup.tcl

set extra_libs {}
if {$design eq "dir_slice"} {
    set extra_libs [dict create ss $bank_build/views/dir_bank_slow.lib ff $bank_build/views/dir_bank_fast.lib]
}
open_built_stage $build_dir/5_route.odb $::env(FLOW_SDC) $extra_libs
set clock_bottom [expr {$design eq "dir_bank" ? "M4" : $min_route_layer}]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_bottom-$max_route_layer
set spef_pattern $build_dir/5_eco_CORNER.spef

# Names and a clean copy
# Extraction rewrites the wires in memory, and a database saved after it
# lost half its wire data and broke min-area rules on the bank. So the stage
# saves before it extracts, and again only after a new route.
clean_clock_names
save_stage 5_eco
set ss [sta::find_scene ss]
set ff [sta::find_scene ff]

# Extracted timing of the routed database
extract_corners $spef_pattern {ss ff}
read_corner_spefs $spef_pattern {ss ff}
reread_constraints
report_stage_timing 5_eco_before
report_clock_tree $report_dir/5_eco_before_clock.txt clk
set setup_ps [expr {[sta::worst_slack_scene $ss max] * 1e12}]
set hold_ps [expr {[sta::worst_slack_scene $ff min] * 1e12}]
puts [format "routed: setup %.1f ps at ss, hold %.1f ps at ff" $setup_ps $hold_ps]

# Edits
# Port registers beyond 30 ps of the mean are trimmed, which leaves 20 ps
# under sign-off's bar for TT and the derates. Clock buffers are sized up
# where a pin of the tree is over the SDC's clock-path limit at SS, less
# 2 ps. Hold is repaired by endpoint class to 3 ps, and in the bank to
# 10 ps on paths from its inputs, which read up to 6.3 ps worse in flat
# timing. Setup is repaired under 25 ps to 25 ps, since the route that
# follows moves slack by a few picoseconds and the goal is 20 ps at SS.
# The global router takes up the routed database's guides before the edits,
# so that afterwards only the changed nets get new guides, at the capacity
# of the level's route stage (the bank's is 0.25).
if {![info exists route_layer_adjustment]} {
    set route_layer_adjustment 0.25
}
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_layer_adjustment
if {$design eq "dir_bank"} {
    set hold_margins {3 10}
} else {
    set hold_margins {3 3}
}
set fill_cells {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# Worst slew at a clock net's loads, and the number of loads over the limit,
# on the parasitics that the session holds
proc clock_load_slew {limit_ps} {
    set worst 0.0
    set over 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
            set worst [expr {max($worst, $slew)}]
            if {$slew > $limit_ps} {
                incr over
            }
        }
    }
    return [list $worst $over]
}

# One round: the edits on the session's extracted parasitics, legalization,
# a route of every net along its guides, and extraction. The first round
# makes every edit. A later round only repairs clock slew and hold again: a
# clock net that the first round split or resized has no extracted wire
# until it is routed, so its slew is known only after the route (run 53:
# 59.6 ps before the route, 79.5 after it, at four clock gates behind a
# new branch).
proc eco_round {round} {
    global design clock_path_slew_ps max_repair_utilization slvt_cells hold_margins spef_pattern report_dir ss ff
    global_route -start_incremental
    set before [eco_snapshot]
    eco_lock_cells
    if {$round == 1} {
        set port_registers [port_registers {clk scan_en}]
        lassign [trim_port_clocks $port_registers clk 30 30 {}] port_before port_after
        remove_unloaded_clock_buffers
        # Pad buffers take their names from the port registers, and an escaped
        # bus bit leaves backslashes that the SPEF reader refuses (STA-1670).
        clean_clock_names
    }
    repair_clock_slew [expr {$clock_path_slew_ps - 2}] {}
    # Slew and load on extracted parasitics, 10% inside the cells' limits.
    # Sign-off judges each driver against its cell's limit (320 ps at SS), and
    # after the route of run 17 four drivers of long top-level nets stood at 325
    # to 346 ps. The top design gets the cells' limit for its ports as well.
    # The banks' pins had no limit in their views until run 20, and long nets
    # into the banks reached 1.45 ns at a bank pin in run 17 and 1.10 ns in run
    # 18; the views now hold every data pin to 320 ps (timing_model.tcl).
    # Every round repairs them, since a route can lengthen a net that was
    # inside the margin (run 54: a scan-in port buffer at 325 ps after the
    # second round's route).
    if {$design eq "dir_slice"} {
        set_max_transition 320 [current_design]
    }
    set_dont_use [get_lib_cells $slvt_cells]
    repair_design -slew_margin 10 -cap_margin 10 -max_utilization $max_repair_utilization
    repair_hold_by_class {*}$hold_margins -setup_margin 20 -max_utilization $max_repair_utilization
    unset_dont_use [get_lib_cells $slvt_cells]
    # Setup is judged again after the other edits, and repaired under 25 ps.
    set setup_now [expr {[sta::worst_slack_scene $ss max] * 1e12}]
    puts [format "eco round %d: setup %.1f ps at ss after the slew and hold edits" $round $setup_now]
    if {$setup_now < 25.0} {
        set_case_analysis 0 [get_ports scan_en]
        repair_timing -setup -setup_margin 25 -max_utilization $max_repair_utilization
        unset_case_analysis [get_ports scan_en]
    }
    set freed [eco_free_changed $before]
    set touched [eco_touched_nets $before]
    puts "eco round $round: [llength $touched] nets touched, $freed cells new or resized"
    if {[llength $touched] == 0} {
        eco_unlock_cells
        global_route -end_incremental -congestion_iterations 50
        return 0
    }

    # Legalize and route the changes
    # Fill and decaps leave the rows before legalization and are put back after.
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    detailed_placement
    eco_unlock_cells

    global_route -end_incremental -congestion_iterations 50

    # Every wire is routed again along the guides: the old ones for the nets that
    # the edits left alone, new ones for the rest. A fresh global route of every
    # net (run 14) moved the top's hold by 15 ps, since the clock nets took other
    # tracks, and took back the repair's margin. The router's incremental mode,
    # with only the touched nets' wires taken out, left 390,000 violations on the
    # bank for three resized clock buffers.
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco round $round: [llength [eco_touched_nets $before]] nets touched, every net routed again along its guides"
    fill_rows
    detailed_route -output_drc $report_dir/5_eco_drc.rpt -verbose 1
    set violations [detailed_route_num_drvs]
    puts "eco round $round: detailed route violations: $violations"
    if {$violations > 0} {
        save_stage 5_eco_failed
        error "$violations routing violations left after round $round of the ECO, see $report_dir/5_eco_drc.rpt"
    }
    check_supply_connections
    save_stage 5_eco

    # Extracted timing after the round
    extract_corners $spef_pattern {ss ff}
    read_corner_spefs $spef_pattern {ss ff}
    reread_constraints
    return [llength $touched]
}

# Up to three rounds: another follows while a clock load is over the limit,
# a pin is over its slew or load limit, or hold is negative at FF after a
# round's route.
set rounds 0
for {set round 1} {$round <= 3} {incr round} {
    if {[eco_round $round] == 0} {
        break
    }
    set rounds $round
    lassign [clock_load_slew $clock_path_slew_ps] slew_worst slew_over
    set hold_now [expr {[sta::worst_slack_scene $ff min] * 1e12}]
    set setup_now [expr {[sta::worst_slack_scene $ss max] * 1e12}]
    if {$design eq "dir_slice"} {
        set_max_transition 320 [current_design]
    }
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    reread_constraints
    puts [format "eco round %d routed: setup %.1f ps at ss, hold %.1f ps at ff, worst clock load slew %.1f ps, %d loads over %.0f ps, %d slew or load violations" \
        $round $setup_now $hold_now $slew_worst $slew_over $clock_path_slew_ps $electrical]
    if {$slew_over == 0 && $hold_now >= 0 && $electrical == 0} {
        break
    }
}
if {$rounds == 0} {
    exit
}
report_stage_timing 5_eco
report_clock_tree $report_dir/5_eco_clock.txt clk
puts [format "after eco (%d rounds): setup %.1f ps at ss, hold %.1f ps at ff" $rounds \
    [expr {[sta::worst_slack_scene $ss max] * 1e12}] [expr {[sta::worst_slack_scene $ff min] * 1e12}]]
