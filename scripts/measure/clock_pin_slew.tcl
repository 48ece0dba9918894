# Slew at every pin of the clock network of one level at one corner, as a table

# Settings come from the environment (SLEW_*).
proc fail {message} {
    puts "clock pin slew: FAIL, $message"
    exit 1
}
proc input_file {name} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        fail "$name is not set or not found"
    }
    return $::env($name)
}

set view [expr {[info exists env(SLEW_VIEW)] ? $env(SLEW_VIEW) : ""}]
set corner [expr {[info exists env(SLEW_CORNER)] ? $env(SLEW_CORNER) : ""}]
if {$corner ni {ss tt ff}} {
    fail "unknown corner $corner"
}
if {$view ni {bank top}} {
    fail "unknown view $view"
}

# Liberty of every threshold flavour at this corner
# The project's kit file names the slow and fast corners only, and the kit's
# typical files sit beside them under the same pattern.
if {![info exists env(FLOW_ROOT)]} {
    fail "FLOW_ROOT is not set"
}
source $env(FLOW_ROOT)/flow/common/kit_asap7.tcl
dict set kit_corner_tag tt TT
suppress_msg 1212
foreach vt {rvt lvt slvt} {
    foreach lib [kit_libs $corner $vt] {
        read_liberty $lib
    }
}
foreach master $macro_masters {
    read_liberty [macro_lib $master]
}
if {$view eq "top"} {
    read_liberty [input_file SLEW_BANK_VIEW]
}

# Netlist and parasitics
read_verilog [input_file SLEW_NETLIST]
link_design [expr {$view eq "bank" ? "dir_bank" : "dir_slice"}]
read_spef [input_file SLEW_SPEF]

# Every driver with a load must be annotated. The dummy loads of a clock tree
# drive nothing.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
foreach name [regexp -all -inline -line {^ \S+$} $annotation] {
    set pin [sta::find_pin [string trim $name]]
    if {$pin ne "NULL" && ([$pin net] eq "NULL" || [llength [get_pins -of_objects [$pin net]]] < 2)} continue
    incr unannotated
}
if {![regexp {Found \d+ unannotated drivers} $annotation] || $unannotated > 0} {
    fail "the SPEF leaves $unannotated drivers unannotated"
}

# Constraints
set clock_tree_built 1
sta::redirect_string_begin
set status [catch {source [input_file SLEW_SDC]} message]
set sdc_text [sta::redirect_string_end]
puts $sdc_text
if {$status != 0} {
    fail "SDC: $message"
}
if {[regexp -nocase {warning|error} $sdc_text]} {
    fail "the SDC gave warnings"
}
set_propagated_clock [all_clocks]

# Clock network
# Cell pins are sorted by what they belong to: tree buffers and inverters
# (dummy loads among them), clock gates, register and SRAM clock pins, and
# the banks' clock pins at the top.
proc pin_kind {pin} {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    switch -glob $cell {
        ICG* { return gate }
        SDF* - DFF* - DHL* - DLL* { return register }
        fakeram* { return sram }
        dir_bank { return bank }
    }
    set library_cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
    if {$library_cell ne "" && ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])} {
        return buffer
    }
    return other
}

sta::worst_slack_cmd max
set channel [open $env(SLEW_OUT) w]
puts $channel "pin\tcell\tdirection\tkind\tslew_ps"
set count 0
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} continue
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    puts $channel [join [list [get_full_name $pin] $cell [get_property $pin direction] [pin_kind $pin] \
        [format %.3f [get_property $pin slew_max]]] \t]
    incr count
}
close $channel
if {$count == 0} {
    fail "no pin is on a clock network"
}
puts "clock pin slew: $count pins, $view at $corner"
