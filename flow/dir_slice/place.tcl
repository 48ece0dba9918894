# dir_slice electrical repair, setup repair and legal placement
source $::env(FLOW_ROOT)/flow/common/openroad.tcl
source $flow_root/flow/dir_slice/setup.tcl

open_stage $build_dir/3_gp.odb $::env(FLOW_SDC) $model_libs
set_routing_layers -signal $min_route_layer-$max_route_layer
estimate_parasitics -placement

# Scan enable tree
build_fanout_tree scan_en $fanout_buffer 24 6
estimate_parasitics -placement

# Repair
set_dont_use [get_lib_cells $slvt_cells]
repair_design
unset_dont_use [get_lib_cells $slvt_cells]
repair_timing -setup -setup_margin 0 -max_utilization $max_repair_utilization
global_connect
detailed_placement
check_placement -verbose
check_supply_connections
check_supply_grid
estimate_parasitics -placement

# Reports
report_timing_summary $report_dir/3_place_timing.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
    -format full > $report_dir/3_place_setup_paths.txt
report_checks -path_delay max -group_path_count 200 -format end > $report_dir/3_place_setup_ends.txt
set channel [open $report_dir/3_place_area.txt w]
puts $channel [format "utilization %.1f%%" [design_utilization]]
puts $channel [format "slvt %.1f%% of cells" [slvt_share]]
close $channel
report_design_area
save_stage 3_place
write_picture 3_place

# Congestion estimate
# A global route on the saved placement, kept out of the database.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
utl::teeFileBegin $report_dir/3_place_congestion.txt
global_route -allow_congestion -verbose -congestion_report_file $report_dir/3_place_congestion.rpt
utl::teeFileEnd
