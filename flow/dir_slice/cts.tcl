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

# Mean SS arrival of the given clock pins less the register mean, in ps
proc remote_mean_error {pins clock_name} {
    estimate_parasitics -placement
    lassign [::clock_arrival::measure $clock_name] name all_pins means
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [clock_arrival_at $pin $clock_name ss] * 1e12}]
    }
    return [expr {$total / [llength $pins] - [dict get $means ss] * 1e12}]
}

# Registers far from the tree hang on the free-running tree through two
# repeaters at most, on the line from a net's driver to them. Every net of the
# tree within 150 um is tried in place, and the one that brings their mean
# nearest the register mean at SS is kept.
proc hang_remote_branch {detached clock_name port_name prefix} {
    set block [ord::get_db_block]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set x 0
    set y 0
    set pins {}
    foreach pair $detached {
        set iterm [lindex $pair 0]
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set x [expr {$x / [llength $detached]}]
    set y [expr {$y / [llength $detached]}]

    # Repeaters, placed for each trial
    set repeaters {}
    set feed ""
    for {set index 0} {$index < 2} {incr index} {
        set repeater [new_buffer BUFx4_ASAP7_75t_L ${prefix}_repeater_$index $x $y]
        set output [odb::dbNet_create $block ${prefix}_repeater_net_$index]
        $output setSigType CLOCK
        if {$feed ne ""} {
            [$repeater findITerm A] connect $feed
        }
        [$repeater findITerm Y] connect $output
        lappend repeaters $repeater
        set feed $output
    }
    foreach pair $detached {
        [lindex $pair 0] connect $feed
    }

    set first [lindex $repeaters 0]
    set best ""
    set best_error 1e30
    foreach net [free_running_nets $port_name] {
        if {[string match ${prefix}_* [$net getName]]} continue
        lassign [[[$net getFirstOutput] getInst] getLocation] source_x source_y
        if {abs($source_x - $x) + abs($source_y - $y) > 150 * $dbu} continue
        foreach repeater $repeaters fraction {0.33 0.67} {
            $repeater setLocation [expr {round($source_x + $fraction * ($x - $source_x))}] \
                [expr {round($source_y + $fraction * ($y - $source_y))}]
        }
        [$first findITerm A] disconnect
        [$first findITerm A] connect $net
        set error_ps [remote_mean_error $pins $clock_name]
        if {abs($error_ps) < abs($best_error)} {
            set best $net
            set best_error $error_ps
        }
    }
    if {$best eq ""} {
        error "no net of the free-running tree within 150 um of the remote registers"
    }
    lassign [[[$best getFirstOutput] getInst] getLocation] source_x source_y
    foreach repeater $repeaters fraction {0.33 0.67} {
        $repeater setLocation [expr {round($source_x + $fraction * ($x - $source_x))}] \
            [expr {round($source_y + $fraction * ($y - $source_y))}]
    }
    [$first findITerm A] disconnect
    [$first findITerm A] connect $best
    set error_ps [remote_mean_error $pins $clock_name]
    puts [format "%s: %d registers on 2 repeaters from %s, %.1f ps from the register mean at ss" \
        $prefix [llength $detached] [$best getName] $error_ps]
    return $error_ps
}

# Registers away from the spine channel
# The reset synchronizer and the spine reset register sit by the rst_n pin,
# about 100 um below every other register. Left in the build, they pulled the
# tree's H-tree down the vertical channel and left 120 ps of slew on its
# branches, so they get a branch of their own after the tree is built.
set box_north [[$block findInst u_bank0] getBBox]
set box_south [[$block findInst u_bank1] getBBox]
set remote {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set y [lindex [$inst getLocation] 1]
    if {$y < [$box_south yMax] - 20 * $dbu || $y > [$box_north yMin] + 20 * $dbu} {
        lappend remote [$inst getName]
    }
}
set remote_pins [detach_register_clocks $remote]
puts "[llength $remote_pins] registers away from the spine channel: $remote"

# Port buffers
buffer_bare_inputs BUFx4_ASAP7_75t_R clk
buffer_bare_outputs BUFx4_ASAP7_75t_R

# Spine register tree
# In the 12 um channel, clusters of 30 within 60 um gave one leaf that spanned
# 192 um and a spread of 53 ps at SS; 20 within 30 um give 30 ps. As in the
# bank, the free-running registers hang from buffers of their own, branches
# beside the clock gates', and the builder's latency balancing is left off.
# The spine's gates clock 59 to 72 registers each, two levels of tree, and
# the free-running registers are split into groups of that size along the
# channel, so that they get two levels too. As one branch of 479 they sat a
# level deeper, and the request port registers 67 ps after the mean (run 50).
proc buffer_free_groups {port_name master_name name group_size} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $port_name] getNet]
    set registers {}
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || ![sequential_inst $inst]
            || [string match ICG* [[$inst getMaster] getName]]} continue
        lappend registers [list $iterm {*}[$inst getLocation]]
    }
    set registers [lsort -integer -index 1 $registers]
    set groups [expr {max(1, int(ceil([llength $registers] / double($group_size))))}]
    set size [expr {int(ceil([llength $registers] / double($groups)))}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $registers [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set x 0
        set y 0
        foreach member $members {
            incr x [lindex $member 1]
            incr y [lindex $member 2]
        }
        set net [odb::dbNet_create $block ${name}_$group]
        $net setSigType CLOCK
        foreach member $members {
            [lindex $member 0] disconnect
            [lindex $member 0] connect $net
        }
        set buffer [new_buffer $master_name ${name}_root_$group \
            [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $net
    }
    puts "[llength $registers] free-running registers in $groups groups behind ${name}_root_*"
}
buffer_free_groups clk BUFx8_ASAP7_75t_L clk_free 64
detailed_placement
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
    -no_insertion_delay -repair_clock_nets -apply_ndr root_only
set_propagated_clock [all_clocks]

# Trunk to the banks
# A root buffer at the clk pin drives the delay chain and a riser halfway up
# the vertical channel. The riser drives one buffer at the spine centre, which
# drives a buffer beside each bank's clock pin in the spine channel. Without
# the riser, the root's 108 um net read 70 ps of slew at SS.
set port_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root [insert_clock_chain $port_net BUFx16f_ASAP7_75t_L 1 clkbuf_root \
    [list $port_x 0] [list $port_x [expr {4 * $dbu}]]]
set clock_net [[[lindex $root 0] findITerm Y] getNet]
set spine_y [expr {([$box_south yMax] + [$box_north yMin]) / 2}]
set spine_buffer [new_buffer BUFx12f_ASAP7_75t_L clkbuf_spine $port_x $spine_y]
set spine_net [odb::dbNet_create $block clknet_spine]
$spine_net setSigType CLOCK
set riser [new_buffer BUFx12f_ASAP7_75t_L clkbuf_riser $port_x [expr {$spine_y / 2}]]
set riser_net [odb::dbNet_create $block clknet_riser]
$riser_net setSigType CLOCK
[$riser findITerm A] connect $clock_net
[$riser findITerm Y] connect $riser_net
[$spine_buffer findITerm A] connect $riser_net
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

# Clock-path slew
# In the 12 um channel the placement estimate reads the long nets of the
# spine's tree at up to 80 ps where global route reads 56 ps (run 45's top
# trial). Repaired to the limit here, their new branches made the spine's
# registers 56 ps later than the banks' at the earliest tap (run 48), so the
# tree is only kept under 20 ps over the limit, once it hangs on the trunk,
# and the clock trim on global route repairs it to 5 ps under. A branch made
# on the root net before the balance put three buffers in series once the
# tree moved behind the delay buffer (run 51).
set tree_slew_ps [expr {$clock_path_slew_ps + 20}]

# Balance to the banks
# A bank's registers see its clock pin arrival plus its own insertion delay,
# measured on the routed bank at SS. The spine's registers are delayed until
# their mean arrival meets that sum, so that paths across the partition pins
# see little skew.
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

# The spine's tree hangs on the trunk at the root or at the riser, through
# one delay buffer at most, so that with the tree's own root buffer no clock
# path runs through more than two buffers in series without a branch. The
# tap and the delay buffer set the delay in steps of about 35 ps, and the
# sizes of the delay buffer and of the trunk buffer trim the rest.
set tree_loads {}
set tree_x 0
set tree_y 0
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $riser} {
        lappend tree_loads $iterm
        lassign [[$iterm getInst] getLocation] x y
        incr tree_x $x
        incr tree_y $y
    }
}
if {[llength $tree_loads] == 0} {
    error "no tree root on the clock root net"
}
set tree_x [expr {$tree_x / [llength $tree_loads]}]
set tree_y [expr {$tree_y / [llength $tree_loads]}]

proc attach_tree {tap count} {
    global chain tree_loads tree_x tree_y block
    foreach iterm $tree_loads {
        $iterm disconnect
    }
    foreach buffer $chain {
        set net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
    set chain {}
    set feed $tap
    if {$count > 0} {
        lassign [[[$tap getFirstOutput] getInst] getLocation] tap_x tap_y
        set buffer [new_buffer BUFx4_ASAP7_75t_L clkbuf_spine_delay \
            [expr {($tap_x + $tree_x) / 2}] [expr {($tap_y + $tree_y) / 2}]]
        set net [odb::dbNet_create $block clkbuf_spine_delay_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $tap
        [$buffer findITerm Y] connect $net
        set chain [list $buffer]
        set feed $net
    }
    foreach iterm $tree_loads {
        $iterm connect $feed
    }
    estimate_parasitics -placement
    return [balance_error]
}
set chain {}
set best {}
foreach tap [list $clock_net $riser_net] {
    foreach count {0 1} {
        set error_ps [attach_tree $tap $count]
        puts [format "spine tree on %s through %d delay buffers: spine registers %.1f ps from the bank registers" \
            [$tap getName] $count $error_ps]
        if {[llength $best] == 0 || abs($error_ps) < abs([lindex $best 2])} {
            set best [list $tap $count $error_ps]
        }
    }
}
lassign $best tap count error_ps
set error_ps [attach_tree $tap $count]

# Trims: the delay buffer's size and the trunk buffer's, which moves the banks
# alone. Smaller trunks balanced as well in release 1.1, but left 150 ps of
# slew on the trunk.
set trims [expr {[llength $chain] > 0 ? {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} : {{}}}]
set trunks {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set best [list [lindex $trims 0] BUFx12f_ASAP7_75t_L $error_ps]
foreach trim $trims {
    foreach trunk $trunks {
        if {$trim ne ""} {
            [lindex $chain end] swapMaster [[ord::get_db] findMaster $trim]
        }
        $spine_buffer swapMaster [[ord::get_db] findMaster $trunk]
        estimate_parasitics -placement
        set trial [balance_error]
        if {abs($trial) < abs([lindex $best 2])} {
            set best [list $trim $trunk $trial]
        }
    }
}
lassign $best trim trunk error_ps
if {$trim ne ""} {
    [lindex $chain end] swapMaster [[ord::get_db] findMaster $trim]
}
$spine_buffer swapMaster [[ord::get_db] findMaster $trunk]
estimate_parasitics -placement
puts [format "spine tree on %s through %d delay buffers%s, trunk %s: spine registers %.1f ps from the bank registers" \
    [$tap getName] [llength $chain] [expr {$trim ne "" ? " ($trim)" : ""}] $trunk $error_ps]
if {abs($error_ps) > 15.0} {
    error [format "spine registers are %.1f ps from the bank registers after balancing" $error_ps]
}
detailed_placement
global_connect
repair_clock_slew $tree_slew_ps {estimate_parasitics -placement}
detailed_placement
estimate_parasitics -placement

# Branch to the registers away from the channel
if {[llength $remote_pins] > 0} {
    hang_remote_branch $remote_pins clk clk clkbranch_remote
    detailed_placement
}

# Port registers
# The tree's leaves spread over about 60 ps, and sign-off holds every port
# register within 50 ps of the mean, so the port registers are trimmed to
# 15 ps here, before the routed wires widen the spread.
set port_registers [port_registers {clk scan_en}]
trim_port_clocks $port_registers clk 15 30 {estimate_parasitics -placement}
detailed_placement
global_connect
estimate_parasitics -placement

# Constraints against the built tree
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Scan chains in leaf order
source $flow_root/flow/scan/reorder.tcl
global_connect
estimate_parasitics -placement
report_stage_timing 4_cts_before_repair
report_checks -path_delay min -from [get_ports {req_flit[17]}] -corner ff -format full_clock_expanded \
    -fields {slew cap} > $report_dir/4_cts_input_hold_before_repair.txt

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
report_checks -path_delay min -from [get_ports {req_flit[17]}] -corner ff -format full_clock_expanded \
    -fields {slew cap} > $report_dir/4_cts_input_hold.txt
save_stage 4_cts
