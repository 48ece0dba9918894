# Timing of one mode on a placed database
source $::env(FLOW_ROOT)/flow/common/openroad.tcl
source $flow_root/flow/$::env(FLOW_LEVEL)/setup.tcl

set mode $::env(FLOW_MODE)
set stage $::env(FLOW_STAGE)

read_timing $model_libs
read_db $build_dir/$stage.odb

# The modes are the sign-off configuration's own, so the files are taken from it.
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
read_constraints $mode_sdc
set_parasitic_rc
estimate_parasitics -placement

report_timing_summary $report_dir/${stage}_${mode}_timing.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
    > $report_dir/${stage}_${mode}_setup_paths.txt
