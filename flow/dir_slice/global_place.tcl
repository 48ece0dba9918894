# dir_slice global placement and scan stitch
source $::env(FLOW_ROOT)/flow/common/openroad.tcl
source $flow_root/flow/dir_slice/setup.tcl

open_stage $build_dir/2_floorplan.odb $::env(FLOW_SDC) $model_libs
set_routing_layers -signal $min_route_layer-$max_route_layer

# SLVT cells come only from setup repair, so timing-driven placement's virtual
# repair must not use them either.
set_dont_use [get_lib_cells $slvt_cells]

global_placement -timing_driven -routability_driven -density $place_density
source $flow_root/flow/common/spares.tcl

# Scan chains
source $flow_root/flow/scan/stitch.tcl

# Buffers from timing-driven placement and the stitch arrive without supplies.
global_connect

# Checks
check_macros {R0 MX}
check_supply_connections
estimate_parasitics -placement
check_constrained $report_dir/3_gp_unconstrained.txt
report_timing_summary $report_dir/3_gp_timing.txt
save_stage 3_gp
