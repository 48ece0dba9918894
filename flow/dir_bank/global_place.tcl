# dir_bank global placement and scan stitch
source $::env(FLOW_ROOT)/flow/common/openroad.tcl
source $flow_root/flow/dir_bank/setup.tcl

open_stage $build_dir/2_floorplan.odb $::env(FLOW_SDC)
set_routing_layers -signal $min_route_layer-$max_route_layer

# SLVT cells come only from setup repair, so timing-driven placement's virtual
# repair must not use them either.
set_dont_use [get_lib_cells $slvt_cells]

global_placement -timing_driven -routability_driven -density $place_density
source $flow_root/flow/common/spares.tcl

# The legalizer treats partial blockages as hard ones and would push cells and
# taps out of the hold buffer strips, so the strips are released once global
# placement has thinned them. The macros' hard keep-outs stay.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0.0} {
        odb::dbBlockage_destroy $blockage
    }
}

# Scan chains
source $flow_root/flow/scan/stitch.tcl

# Buffers from timing-driven placement and the stitch arrive without supplies.
global_connect

# Checks
check_macros {R0 MY}
check_supply_connections
estimate_parasitics -placement
check_constrained $report_dir/3_gp_unconstrained.txt
report_timing_summary $report_dir/3_gp_timing.txt
save_stage 3_gp
