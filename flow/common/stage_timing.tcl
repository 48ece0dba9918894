# Timing of one mode at each corner, on a database after the clock tree
source $::env(FLOW_ROOT)/flow/common/openroad.tcl
source $flow_root/flow/common/backend.tcl
source $flow_root/flow/$::env(FLOW_LEVEL)/setup.tcl

set mode $::env(FLOW_MODE)
set stage $::env(FLOW_STAGE)
if {[info exists ::env(FLOW_MODEL_LIBS)]} {
    set model_libs $::env(FLOW_MODEL_LIBS)
}

read_timing $model_libs
read_db $build_dir/$stage.odb
set_parasitic_rc
if {[info exists ::env(FLOW_SPEF)]} {
    read_corner_spefs $::env(FLOW_SPEF) {ss ff}
} else {
    estimate_parasitics -placement
}

# The modes are the sign-off configuration's own.
set channel [open $flow_root/signoff/$design.toml]
set config [read $channel]
close $channel
set mode_files {}
foreach {match name files} [regexp -all -inline {\[\[mode\]\]\s*name\s*=\s*"([^"]+)"\s*sdc\s*=\s*\[([^\]]*)\]} $config] {
    if {$name eq $mode} {
        set mode_files [regexp -all -inline {[^",\s]+} $files]
    }
}
if {[llength $mode_files] == 0} {
    error "signoff/$design.toml has no mode $mode"
}
set mode_sdc $build_dir/$stage.$mode.sdc
set channel [open $mode_sdc w]
foreach file $mode_files {
    puts $channel "source $flow_root/$file"
}
close $channel
set ::clock_tree_built 1
read_constraints $mode_sdc
set_propagated_clock [all_clocks]

set channel [open $report_dir/${stage}_${mode}_timing.txt w]
foreach corner {ss ff} {
    foreach side {max min} check {setup hold} {
        set wns [expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e12}]
        set tns [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side] * 1e12}]
        puts $channel [format "%-3s %-5s wns %8.1f ps  tns %10.1f ps" $corner $check $wns $tns]
    }
}
close $channel
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
    > $report_dir/${stage}_${mode}_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} \
    > $report_dir/${stage}_${mode}_hold_paths.txt
