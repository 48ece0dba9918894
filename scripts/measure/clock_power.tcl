# Instance power at TT with the workload's activity, then with the clock network alone switching

# Settings come from the environment (POWER_*). The activity file is the one
# the sign-off power run annotates.
proc fail {message} {
    puts "clock power: FAIL, $message"
    exit 1
}
proc input_file {name} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        fail "$name is not set or not found"
    }
    return $::env($name)
}

set view [expr {[info exists env(POWER_VIEW)] ? $env(POWER_VIEW) : ""}]
if {$view ni {bank top}} {
    fail "unknown view $view"
}

if {![info exists env(FLOW_ROOT)]} {
    fail "FLOW_ROOT is not set"
}
source $env(FLOW_ROOT)/flow/common/kit_asap7.tcl
dict set kit_corner_tag tt TT
suppress_msg 1212
foreach vt {rvt lvt slvt} {
    foreach lib [kit_libs tt $vt] {
        read_liberty $lib
    }
}
foreach master $macro_masters {
    read_liberty [macro_lib $master]
}
if {$view eq "top"} {
    read_liberty [input_file POWER_BANK_VIEW]
}
read_verilog [input_file POWER_NETLIST]
link_design [expr {$view eq "bank" ? "dir_bank" : "dir_slice"}]
read_spef [input_file POWER_SPEF]

# Every output drives a spine repeater, as in the constraints.
set_load 4 [all_outputs]

# The activity file keeps its table in the namespace of the run that wrote it.
namespace eval ::so {}
source [input_file POWER_ACTIVITY]

proc instance_powers {} {
    set powers [dict create]
    foreach inst [sta::network_leaf_instances] {
        dict set powers [get_full_name $inst] [sta::instance_power $inst [sta::cmd_scene]]
    }
    return $powers
}
set workload [instance_powers]

# Clock network, traced from the clock port through buffers, inverters and
# clock gates. It is traced rather than taken from a clock definition, so
# that the annotated activity of the gated branches stays as simulated.
proc cell_kind {cell} {
    switch -glob [get_property $cell ref_name] {
        ICG* { return gate }
        SDF* - DFF* - DHL* - DLL* { return register }
        fakeram* { return sram }
        dir_bank { return bank }
    }
    set library_cell [get_lib_cells -quiet -of_objects $cell]
    if {$library_cell ne "" && ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])} {
        return buffer
    }
    return logic
}

set network [dict create]
set sinks [dict create]
# The netlists name the clock port's net after the port.
set waiting [get_nets -quiet clk]
if {[llength $waiting] != 1} {
    fail "no net clk at the clock port"
}
while {[llength $waiting] > 0} {
    set waiting [lassign $waiting net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[dict exists $network [get_full_name $pin]]} continue
        dict set network [get_full_name $pin] 1
        set cell [get_cells -of_objects $pin]
        switch [cell_kind $cell] {
            buffer {
                set output [get_pins -of_objects $cell -filter "direction == output"]
            }
            gate {
                set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
                if {[get_property $pin lib_pin_name] ne "CLK"} continue
            }
            logic {
                fail "clock net [get_full_name $net] reaches logic at [get_full_name $pin]"
            }
            default {
                dict set sinks [get_full_name $pin] 1
                continue
            }
        }
        foreach out $output {
            dict set network [get_full_name $out] 1
            set next [$out net]
            if {$next ne "NULL"} {
                lappend waiting $next
            }
        }
    }
}
if {[dict size $sinks] == 0} {
    fail "the clock port reaches no register"
}

# Clock alone
# Every pin off the network, and every input port but the clock, stops switching.
foreach pin [get_pins -hierarchical *] {
    if {[dict exists $network [get_full_name $pin]]} continue
    sta::set_power_pin_activity $pin 0 0
}
foreach port [get_ports -quiet * -filter "direction == input"] {
    if {[get_full_name $port] ne "clk"} {
        sta::set_power_input_port_activity $port 0 0
    }
}
set clock_only [instance_powers]

set channel [open $env(POWER_OUT) w]
puts $channel [join {instance cell kind on_clock internal_w switching_w leakage_w clock_internal_w clock_switching_w
    clock_leakage_w clock_pin_ff clock_pin_toggles} \t]
foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    set on_clock 0
    set clock_pin_ff 0.0
    set clock_pin_toggles 0.0
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {![dict exists $network [get_full_name $pin]]} continue
        set on_clock 1
        if {[dict exists $sinks [get_full_name $pin]] && [$pin liberty_port] ne "NULL"} {
            set clock_pin_ff [get_property [$pin liberty_port] capacitance]
            set clock_pin_toggles [lindex [get_property $pin activity] 0]
        }
    }
    puts $channel [join [list $name [get_property $inst ref_name] [cell_kind $inst] $on_clock \
        {*}[lrange [dict get $workload $name] 0 2] {*}[lrange [dict get $clock_only $name] 0 2] \
        $clock_pin_ff $clock_pin_toggles] \t]
}
close $channel
puts "clock power: [dict size $network] clock network pins, [dict size $sinks] sinks, $view"
