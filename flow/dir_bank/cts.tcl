# dir_bank clock tree, then setup and hold repair against the built tree
source $::env(FLOW_ROOT)/flow/common/openroad.tcl
source $flow_root/flow/common/backend.tcl
source $flow_root/flow/dir_bank/setup.tcl

open_stage $build_dir/3_place.odb $::env(FLOW_SDC)
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer

# SRAM clock pins
# The tree builder would give the three macros a tree of their own, balanced
# apart from the registers. They leave the clock net for the build and hang
# on the register tree afterwards.
set sram_pins [detach_clock_pins $macro_masters clk]

# Input port buffers
buffer_bare_inputs BUFx6f_ASAP7_75t_R clk

# Clock tree
# The free-running registers hang from a buffer of their own, which the tree
# builder takes for one more branch beside the 17 clock gates. Gated and
# free-running registers then sit the same number of levels below the root,
# and the builder's latency balancing, which strung eight buffers in series
# in front of the free-running registers, is left off. The mean insertion
# came out at 210 ps at SS in the trial on release 1.1's placement, against
# 262 ps with the chain. All clock buffers are LVT, so that the tree's delay
# moves the same way across corners.
set insertion_target_ps 250
buffer_free_running clk BUFx8_ASAP7_75t_L clk_free
detailed_placement
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
    -no_insertion_delay -repair_clock_nets -apply_ndr root_only
set_propagated_clock [all_clocks]

# Clock-path slew
# Placement parasitics read long clock nets low (a leaf estimated at 50 ps at
# SS read 68 ps at TT once routed, run 36), so the tree is sized here to
# 12 ps under the SDC's limit, before and after the SRAM pins join it.
set tree_slew_ps [expr {$clock_path_slew_ps - 12}]
repair_clock_slew $tree_slew_ps {estimate_parasitics -placement}
detailed_placement

# SRAM clock pins
# The macros are clocked ahead of the registers' mean. Their write data,
# launched by the update stage, then needs less hold repair, and the
# functional paths into the macros keep most of their setup margin. Asked
# for 40 ps here, the macros came out 57 to 77 ps ahead once routed (run 45),
# so 25 ps are asked for.
set sram_advance_ps 25
hang_clock_pins $sram_pins clk clk BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L ss $sram_advance_ps
global_connect
detailed_placement
repair_clock_slew $tree_slew_ps {estimate_parasitics -placement}
detailed_placement

# Scan chains in leaf order
estimate_parasitics -placement
source $flow_root/flow/scan/reorder.tcl
global_connect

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

# Hold repair at both corners, by endpoint class
# Internal endpoints keep what routing took back from this estimate on
# release 1.1 (95% of them lost under 11 ps), since they read the same in
# flat timing. Paths from the bank's inputs read up to 6.3 ps worse flat, so
# they keep 7 ps more. The SRAM data inputs need about 50 ps of hold each, so
# the HB delay cells, which the kit's list bars, are freed here to keep the
# buffer count down. A hold buffer may not take a path under 20 ps of
# setup slack: in run 45 one on a read-data register's output took 119 ps
# from the bank's worst setup path after routing.
set_dont_use [get_lib_cells $slvt_cells]
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
repair_hold_by_class 11 18 -setup_margin 20 -max_buffer_percent 30 -max_utilization $max_repair_utilization
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use [get_lib_cells $slvt_cells]
global_connect
detailed_placement
check_placement -verbose
check_supply_connections
estimate_parasitics -placement

# Reports
set sram_clock_pins {}
foreach pair $sram_pins {
    lassign $pair iterm net
    lappend sram_clock_pins "[[$iterm getInst] getName]/clk"
}
set tree [report_clock_tree $report_dir/4_cts_clock.txt clk $sram_clock_pins]
report_stage_timing 4_cts
lassign [dict get $tree ss] earliest mean latest
puts [format "insertion at ss: mean %.1f ps, spread %.1f ps" $mean [expr {$latest - $earliest}]]
if {$mean > $insertion_target_ps} {
    error [format "mean insertion %.1f ps at ss is over the %d ps target" $mean $insertion_target_ps]
}
save_stage 4_cts
