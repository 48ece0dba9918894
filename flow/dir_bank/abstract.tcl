# dir_bank views for the top level: abstract LEF, or the timing model of one corner
source $::env(FLOW_ROOT)/flow/common/openroad.tcl
source $flow_root/flow/common/timing_model.tcl
source $flow_root/flow/dir_bank/setup.tcl

set view $::env(FLOW_VIEW)
set corner $::env(FLOW_CORNER)

if {$view eq "lef"} {
    read_db $build_dir/$abstract_stage.odb
    write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
    exit
}

# One corner a session, from the view constraints, which have no driving cell.
read_timing {} [list $corner]
read_db $build_dir/$abstract_stage.odb
read_constraints $flow_root/constraints/$design/view.sdc
set_parasitic_rc
estimate_parasitics -placement
write_slew_model ${design}_$corner $design $build_dir/${design}_$corner.lib $view_input_slews $kit_max_transition_ps
