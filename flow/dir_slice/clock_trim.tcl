# dir_slice clock slew and port register trim on global route parasitics
source $::env(FLOW_ROOT)/flow/common/openroad.tcl
source $flow_root/flow/common/backend.tcl
source $flow_root/flow/common/clock_cleanup.tcl
source $flow_root/flow/dir_slice/setup.tcl
set model_libs [dict create ss $bank_build/views/dir_bank_slow.lib ff $bank_build/views/dir_bank_fast.lib]

open_built_stage $build_dir/4_cts.odb $::env(FLOW_SDC) $model_libs
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_layer_adjustment

# Global route for the estimate
global_route -congestion_iterations 50
estimate_parasitics -global_routing
report_clock_tree $report_dir/4_1_clock_before.txt clk

# Clock slew and port registers
# This is a session of its own, and its routes are not kept. After these
# edits in the routing session, the next repair stopped on an inconsistent
# estimate (EST-0104), with or without an incremental route around them.
set port_registers [port_registers {clk scan_en}]
repair_clock_slew [expr {$clock_path_slew_ps - 5}] {estimate_parasitics -global_routing}
trim_port_clocks $port_registers clk 15 30 {estimate_parasitics -global_routing}
remove_unloaded_clock_buffers
detailed_placement
global_connect
check_placement -verbose
save_stage 4_1_clock
