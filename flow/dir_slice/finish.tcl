# dir_slice final database, netlist and parasitics
source $::env(FLOW_ROOT)/flow/common/openroad.tcl
source $flow_root/flow/common/backend.tcl
source $flow_root/flow/common/timing_model.tcl
source $flow_root/flow/dir_slice/setup.tcl
set model_libs [dict create ss $bank_build/views/dir_bank_slow.lib ff $bank_build/views/dir_bank_fast.lib]

set views_dir $build_dir/views
file mkdir $views_dir
set spef_pattern $views_dir/${design}_CORNER.spef
set view [expr {[info exists ::env(FLOW_VIEW)] ? $::env(FLOW_VIEW) : "final"}]

# Abstract of the routed slice
if {$view eq "lef"} {
    read_db $build_dir/6_final.odb
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    exit
}

# Timing model of one corner
# One corner a session, as for the bank, with the bank views of the same
# corner. The view constraints have no driving cell.
if {$view eq "lib"} {
    set corner $::env(FLOW_CORNER)
    set names [dict create ss slow ff fast tt typical]
    set name [dict get $names $corner]
    dict set kit_corner_tag tt TT
    read_timing [dict create $corner $bank_build/views/dir_bank_$name.lib] [list $corner]
    read_db $build_dir/6_final.odb
    set_parasitic_rc
    read_spef [string map [list CORNER $corner] $spef_pattern]
    set ::clock_tree_built 1
    read_constraints $flow_root/constraints/$design/view.sdc
    set_propagated_clock [all_clocks]
    write_slew_model ${design}_$name $design $views_dir/${design}_$name.lib $view_input_slews $kit_max_transition_ps
    # The fast view serves hold, so its outputs take the earliest arrival,
    # for the early derate of 0.95 that a parent applies to the arc.
    if {$corner eq "ff"} {
        early_output_arcs $views_dir/${design}_$name.lib 0.95
    }
    report_clock_tree $report_dir/6_final_clock_$corner.txt clk
    exit
}

open_built_stage $build_dir/5_eco.odb $::env(FLOW_SDC) $model_libs

# Rows
# Fill went in before detailed routing. Any gap left now would be filled
# after the wires, where a decap can break spacing, so it is an error.
set cells_before [llength [[ord::get_db_block] getInsts]]
filler_placement {FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
set added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]
if {$added > 0} {
    error "$added row gaps were still open after routing"
}
check_placement -verbose
check_supply_connections

# Net names
# The scan enable tree gives a buffer and its output net one name, which a
# Verilog netlist cannot hold, so such nets take a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
        incr renamed
    }
}
puts "$renamed nets renamed apart from instances"

# Database, netlist and DEF for streaming
save_stage 6_final

# Spare cells for the next metal-only change, with their positions
source $flow_root/flow/common/spares.tcl
write_spare_list $build_dir/spares.txt
write_tree_picture 6_final_tree 0.3
write_def $build_dir/6_final.def
write_verilog -remove_cells [physical_only_masters] $build_dir/6_final.v

# Parasitics and timing
# The banks are timed by their views, so only the spine's own wires are extracted.
extract_corners $spef_pattern {ss ff tt}
read_corner_spefs $spef_pattern {ss ff}
reread_constraints
report_stage_timing 6_final
report_clock_tree $report_dir/6_final_clock.txt clk \
    {u_bank0/clk u_bank1/clk u_bank2/clk u_bank3/clk}
write_sdc -no_timestamp $views_dir/$design.sdc
