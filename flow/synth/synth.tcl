# Flat synthesis of one level
yosys -import

set design $::env(FLOW_DESIGN)
set out_dir $::env(FLOW_OUT)
set abc_target_ps $::env(FLOW_ABC_TARGET_PS)
set blackboxes $::env(FLOW_BLACKBOXES)
set rtl_files $::env(FLOW_RTL)
source $::env(FLOW_ROOT)/flow/common/kit_asap7.tcl

# Slow-corner RVT and LVT only
# SLVT cells are left to timing repair. LVT is named first, so the flops are LVT.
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
set slang_args [list --top $design -I $::env(FLOW_ROOT)/rtl --ignore-assertions]
foreach module $blackboxes {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Generic synthesis
synth -flatten -top $design -run :fine
synth -top $design -run fine:check
chformal -remove
opt -purge

# Register names
# Each register bit keeps the name of the RTL bit it drives, for equivalence.
splitnets
yosys rename -wire {t:$_*DFF*} {t:$_DLATCH*}
opt_clean -purge

# Flops
dfflibmap -liberty [lindex [kit_libs ss lvt] end] {*}$dont_use_args
opt
setundef -zero

# Logic
# ABC sees every output load as four BUFx2 inputs.
set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell [lindex $buffer_cell 0]"
puts $channel "set_load 3.898"
close $channel
abc -D $abc_target_ps -constr $constraint_file {*}$liberty_args {*}$dont_use_args

# Netlist cleanup
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell
check -assert -mapped

# Black box instances keep the RTL's parameters, which no netlist reader takes.
foreach module $blackboxes {
    set cells [tee -q -s result.string dump t:$module]
    foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
        setparam -unset $name t:$module
    }
}

# Netlist and statistics
tee -o $out_dir/synth_yosys_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
