# Cells and flops of every unit instance, synthesized as the flow does but with the hierarchy kept
yosys -import

set design $::env(FLOW_DESIGN)
set out_dir $::env(FLOW_OUT)
set abc_target_ps $::env(FLOW_ABC_TARGET_PS)
set blackboxes $::env(FLOW_BLACKBOXES)
set rtl_files $::env(FLOW_RTL)
source $::env(FLOW_ROOT)/flow/common/kit_asap7.tcl
file mkdir $out_dir

# Libraries and dont-use list of the flow's synthesis
set map_libs [concat [kit_libs ss lvt] [kit_libs ss rvt]]
set liberty_args {}
foreach lib $map_libs {
    lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $synth_dont_use {
    lappend dont_use_args -dont_use $pattern
}

# Read
foreach lib $map_libs {
    read_liberty -lib -ignore_miss_dir -setattr blackbox $lib
}
foreach master $macro_masters {
    read_liberty -lib -ignore_miss_dir -setattr blackbox [macro_lib $master]
}
# With the hierarchy kept, slang makes each instance a module of its own,
# named module$path, so every count below is an instance count.
set slang_args [list --top $design -I $::env(FLOW_ROOT)/rtl --ignore-assertions --keep-hierarchy]
foreach module $blackboxes {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Generic synthesis without flattening
synth -top $design -run :fine
synth -top $design -run fine:check
chformal -remove
opt -purge

# Register names
splitnets
yosys rename -wire {t:$_*DFF*} {t:$_DLATCH*}
opt_clean -purge

# Flops
dfflibmap -liberty [lindex [kit_libs ss lvt] end] {*}$dont_use_args
opt
setundef -zero

# Logic
set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell [lindex $buffer_cell 0]"
puts $channel "set_load 3.898"
close $channel
abc -D $abc_target_ps -constr $constraint_file {*}$liberty_args {*}$dont_use_args

# Cleanup
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell
check -assert -mapped

# Statistics by module
tee -q -o $out_dir/unit_yosys_stat.txt stat {*}$liberty_args
