# dir_slice clock tree balanced to the banks, then setup and hold repair
source $::env(FLOW_ROOT)/flow/common/openroad.tcl
source $flow_root/flow/common/backend.tcl
source $flow_root/flow/dir_slice/setup.tcl

# The routed bank's abstract and timing views replace those from its placement.
set bank_views $bank_build/views
set bank_lef $bank_views/dir_bank.lef
set model_libs [dict create ss $bank_views/dir_bank_slow.lib ff $bank_views/dir_bank_fast.lib]

export_def $build_dir/3_place.odb $build_dir/3_place.def
read_physical [list $bank_lef]
read_timing $model_libs
read_def $build_dir/3_place.def
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
read_constraints $::env(FLOW_SDC)
set_parasitic_rc
apply_dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Bank clock pins
# The banks leave the clock net while the spine's tree is built, so that the
# tree builder does not balance them as plain sinks.
set bank_pins [detach_clock_pins dir_bank clk]

# Input port buffers
buffer_bare_inputs BUFx4_ASAP7_75t_R clk

# Spine register tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
    -balance_levels -repair_clock_nets -apply_ndr root_only
set_propagated_clock [all_clocks]

# Trunk to the banks
# A root buffer at the clk pin drives the delay chain and one buffer at the
# spine centre, which drives a buffer beside each bank's clock pin in the
# spine channel. The pin's own driver is too weak for the 110 um to the centre.
set port_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root [insert_clock_chain $port_net BUFx16f_ASAP7_75t_L 1 clkbuf_root \
    [list $port_x 0] [list $port_x [expr {4 * $dbu}]]]
set clock_net [[[lindex $root 0] findITerm Y] getNet]
set box_north [[$block findInst u_bank0] getBBox]
set box_south [[$block findInst u_bank1] getBBox]
set spine_y [expr {([$box_south yMax] + [$box_north yMin]) / 2}]
set spine_buffer [new_buffer BUFx12f_ASAP7_75t_L clkbuf_spine $port_x $spine_y]
set spine_net [odb::dbNet_create $block clknet_spine]
$spine_net setSigType CLOCK
[$spine_buffer findITerm A] connect $clock_net
[$spine_buffer findITerm Y] connect $spine_net
foreach pair $bank_pins {
    lassign $pair iterm net
    set bank [$iterm getInst]
    lassign [iterm_center $iterm] x y
    set offset [expr {2 * $dbu}]
    set y [expr {$y <= [[$bank getBBox] yMin] ? $y - $offset - [[[ord::get_db] findMaster BUFx8_ASAP7_75t_L] getHeight] : $y + $offset}]
    set buffer [new_buffer BUFx8_ASAP7_75t_L [$bank getName]_clkbuf $x $y]
    set pin_net [odb::dbNet_create $block [$bank getName]_clk]
    $pin_net setSigType CLOCK
    [$buffer findITerm A] connect $spine_net
    [$buffer findITerm Y] connect $pin_net
    $iterm connect $pin_net
}
detailed_placement
global_connect
estimate_parasitics -placement

# Balance to the banks
# A bank's registers see its clock pin arrival plus its own insertion delay,
# measured on the routed bank at SS. The spine's registers are delayed by a
# chain of buffers up the vertical channel until their mean arrival meets
# that sum, so that paths across the partition pins see little skew.
set channel [open $bank_build/reports/6_final_clock_ss.txt]
regexp -line {^ss\s+\S+\s+(\S+)} [read $channel] -> bank_insertion_ps
close $channel
proc bank_pin_arrival {pairs} {
    set total 0.0
    foreach pair $pairs {
        set iterm [lindex $pair 0]
        set pin [get_pins "[[$iterm getInst] getName]/clk"]
        set total [expr {$total + [clock_arrival_at $pin clk ss]}]
    }
    return [expr {$total / [llength $pairs] * 1e12}]
}
proc spine_mean {} {
    lassign [::clock_arrival::measure clk] name pins means
    return [expr {[dict get $means ss] * 1e12}]
}
proc balance_error {} {
    global bank_pins bank_insertion_ps
    return [expr {[spine_mean] - [bank_pin_arrival $bank_pins] - $bank_insertion_ps}]
}

# The chain runs from the clk pin to the spine centre, between the pin and
# every load it had after the tree was built, the trunk buffer aside. The
# chain length sets the delay in steps of about 35 ps, and the sizes of its
# last buffer and of the trunk buffer trim the rest.
proc rebuild_chain {count} {
    global chain clock_net spine_buffer port_x spine_y dbu
    [$spine_buffer findITerm A] disconnect
    remove_clock_chain $clock_net $chain
    set chain [insert_clock_chain $clock_net BUFx4_ASAP7_75t_L $count clkbuf_spine_delay \
        [list $port_x [expr {4 * $dbu}]] [list $port_x $spine_y]]
    [$spine_buffer findITerm A] connect $clock_net
    estimate_parasitics -placement
    return [balance_error]
}
set chain {}
set guess [expr {max(0, round(-[balance_error] / 35.0))}]
set best_count 0
set best_error [balance_error]
foreach count [list [expr {$guess - 1}] $guess [expr {$guess + 1}]] {
    if {$count < 0} continue
    set error_ps [rebuild_chain $count]
    puts [format "delay chain of %d buffers: spine registers %.1f ps from the bank registers" $count $error_ps]
    if {abs($error_ps) < abs($best_error)} {
        set best_count $count
        set best_error $error_ps
    }
}
set error_ps [rebuild_chain $best_count]
if {[llength $chain] > 0} {
    set trims {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
    set trunks {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    set best [list BUFx4_ASAP7_75t_L BUFx12f_ASAP7_75t_L $error_ps]
    foreach trim $trims {
        foreach trunk $trunks {
            [lindex $chain end] swapMaster [[ord::get_db] findMaster $trim]
            $spine_buffer swapMaster [[ord::get_db] findMaster $trunk]
            estimate_parasitics -placement
            set trial [balance_error]
            if {abs($trial) < abs([lindex $best 2])} {
                set best [list $trim $trunk $trial]
            }
        }
    }
    lassign $best trim trunk error_ps
    [lindex $chain end] swapMaster [[ord::get_db] findMaster $trim]
    $spine_buffer swapMaster [[ord::get_db] findMaster $trunk]
    estimate_parasitics -placement
    puts [format "chain of %d ending in %s, trunk %s: spine registers %.1f ps from the bank registers" \
        [llength $chain] $trim $trunk $error_ps]
}
if {abs($error_ps) > 10.0} {
    error [format "spine registers are %.1f ps from the bank registers after balancing" $error_ps]
}
detailed_placement
global_connect
estimate_parasitics -placement

# Constraints against the built tree
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing 4_cts_before_repair

# Setup repair
# scan_en is held low while setup is repaired. The flow times the scan enable
# tree at 1.0 GHz only to get the shift paths their hold repair, and its setup
# there is no sign-off check (shift runs at 10 ns).
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0 -max_utilization $max_repair_utilization
unset_case_analysis [get_ports scan_en]

# Hold repair at both corners, with the HB delay cells freed as in the bank
set_dont_use [get_lib_cells $slvt_cells]
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 8 -max_buffer_percent 30 -max_utilization $max_repair_utilization
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use [get_lib_cells $slvt_cells]
global_connect
detailed_placement
check_placement -verbose
check_supply_connections
estimate_parasitics -placement

# Reports
set bank_clock_pins {}
foreach pair $bank_pins {
    lappend bank_clock_pins "[[[lindex $pair 0] getInst] getName]/clk"
}
report_clock_tree $report_dir/4_cts_clock.txt clk $bank_clock_pins
set channel [open $report_dir/4_cts_clock.txt a]
puts $channel [format "bank insertion at ss %.1f ps, spine registers %.1f ps from the bank registers" \
    $bank_insertion_ps [expr {[spine_mean] - [bank_pin_arrival $bank_pins] - $bank_insertion_ps}]]
close $channel
report_stage_timing 4_cts
save_stage 4_cts
