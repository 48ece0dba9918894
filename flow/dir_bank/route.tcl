# dir_bank global route, repair on routed parasitics, fill and detailed route
source $::env(FLOW_ROOT)/flow/common/openroad.tcl
source $flow_root/flow/common/backend.tcl
source $flow_root/flow/dir_bank/setup.tcl

open_built_stage $build_dir/4_cts.odb $::env(FLOW_SDC)
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25

# Global route
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $report_dir/5_global_route_congestion.rpt
estimate_parasitics -global_routing
reread_constraints
report_stage_timing 5_global_route

# Repair on global route parasitics
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_repair_design_congestion.rpt

# Detailed routing took 19 ps of setup back from global route parasitics in
# run 45 (2 ps in release 1.1, whose tree was balanced by delay chains), so
# setup is repaired here to 25 ps. Hold at FF lost 7.5 ps from global route
# to the extracted layout, so internal endpoints keep 8 ps, and paths from
# the bank's inputs 7 ps more for what they lose in flat timing.
estimate_parasitics -global_routing
reread_constraints
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 25 -max_utilization $max_repair_utilization
unset_case_analysis [get_ports scan_en]
set_dont_use [get_lib_cells $slvt_cells]
repair_hold_by_class 8 15 -setup_margin 25 -max_utilization $max_repair_utilization
unset_dont_use [get_lib_cells $slvt_cells]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_repair_timing_congestion.rpt
estimate_parasitics -global_routing
reread_constraints
report_stage_timing 5_global_route_repaired

# Fill
# Fill and decap go in ahead of detailed routing, so that the router sees the
# decaps' M1 and keeps its spacing to them. Each gap takes the Vt of its
# neighbours, so every flavour is offered.
set fill_cells {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
fill_rows

# Detailed route
detailed_route -output_drc $report_dir/5_route_drc.rpt -drc_report_iter_step 10 -verbose 1
set violations [detailed_route_num_drvs]
puts "detailed route violations: $violations"
if {$violations > 0} {
    save_stage 5_route_failed
    error "$violations routing violations left, see $report_dir/5_route_drc.rpt"
}
check_supply_connections
save_stage 5_route
