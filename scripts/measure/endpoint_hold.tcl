# Hold slack of every timing endpoint of one view, mode and corner, as a table

# Settings come from the environment (HOLD_*), so that the same file serves
# sta on routed netlists with SPEF and openroad on a placed database.
proc fail {message} {
    puts "endpoint hold: FAIL, $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}
proc input_file {name} {
    set path [setting $name]
    if {![file isfile $path]} {
        fail "$name $path not found"
    }
    return $path
}

set view [setting HOLD_VIEW]
set corner [setting HOLD_CORNER]
if {$view ni {bank flat top bank_placed top_placed}} {
    fail "unknown view $view"
}
set placed [string match *_placed $view]
if {$placed && [info commands estimate_parasitics] eq ""} {
    fail "view $view needs openroad"
}
set bank_instances {u_bank0 u_bank1 u_bank2 u_bank3}

# Liberty of every threshold flavour at this corner
# The project's kit file names the slow and fast corners only, and the kit's
# typical files sit beside them under the same pattern.
source [setting FLOW_ROOT]/flow/common/kit_asap7.tcl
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
if {$view in {top top_placed}} {
    read_liberty [input_file HOLD_BANK_VIEW]
}

# Netlists and parasitics
switch $view {
    bank {
        read_verilog [input_file HOLD_BANK_NETLIST]
        link_design dir_bank
        read_spef [input_file HOLD_BANK_SPEF]
    }
    flat {
        read_verilog [input_file HOLD_BANK_NETLIST]
        read_verilog [input_file HOLD_TOP_NETLIST]
        link_design dir_slice
        foreach instance $bank_instances {
            if {[llength [get_cells -quiet $instance/*]] == 0} {
                fail "$instance is empty, so the bank netlist is not linked"
            }
        }
        read_spef [input_file HOLD_TOP_SPEF]
        foreach instance $bank_instances {
            read_spef -path $instance [input_file HOLD_BANK_SPEF]
        }
    }
    top {
        read_verilog [input_file HOLD_TOP_NETLIST]
        link_design dir_slice
        read_spef [input_file HOLD_TOP_SPEF]
    }
    default {
        read_db [input_file HOLD_ODB]
        source $rc_script
        set_wire_rc -clock -layer M5
    }
}

# A stale or misplaced SPEF leaves nets without parasitics, which only makes
# them faster, so every driver with a load must be annotated.
if {!$placed} {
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
        fail "the SPEF files leave $unannotated drivers unannotated"
    }
}

# Constraints of the mode, with the tree marked as built so that the port
# budgets count from the propagated latency
set clock_tree_built 1
sta::redirect_string_begin
set status [catch {source [input_file HOLD_SDC]} message]
set sdc_text [sta::redirect_string_end]
puts $sdc_text
if {$status != 0} {
    fail "SDC: $message"
}
if {[regexp -nocase {warning|error} $sdc_text]} {
    fail "the SDC gave warnings"
}
set_propagated_clock [all_clocks]
if {$placed} {
    estimate_parasitics -placement
}

proc pin_owner {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    return [get_property [get_cells -of_objects $pin] ref_name]
}

# Worst hold path to every endpoint
set channel [open [setting HOLD_OUT] w]
puts $channel "kind\tendpoint\tend_cell\tcheck\tslack_ps\tstartpoint\tstart_cell"
set count 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1] {
    set end_pin [$path_end pin]
    set start_pin [get_property $path_end startpoint]
    puts $channel [join [list end [get_full_name $end_pin] [pin_owner $end_pin] [$path_end check_role] \
        [format %.3f [expr {[$path_end slack] * 1e12}]] [get_full_name $start_pin] [pin_owner $start_pin]] \t]
    incr count
}

# Bank pins in a flat view are no endpoints, so each gets the worst hold
# slack of the paths through it.
set through 0
if {$view eq "flat"} {
    foreach instance $bank_instances {
        foreach pin [get_pins $instance/*] {
            if {[get_full_name $pin] eq "$instance/clk"} continue
            set worst {}
            set start {}
            foreach path_end [find_timing_paths -path_delay min -through $pin -group_path_count 1] {
                if {$worst eq "" || [$path_end slack] < $worst} {
                    set worst [$path_end slack]
                    set start [get_property $path_end startpoint]
                    set end [$path_end pin]
                }
            }
            if {$worst eq ""} {
                puts $channel [join [list through [get_full_name $pin] dir_bank [get_property $pin direction] \
                    none none none] \t]
                continue
            }
            puts $channel [join [list through [get_full_name $pin] dir_bank [get_property $pin direction] \
                [format %.3f [expr {$worst * 1e12}]] [get_full_name $start] [pin_owner $start]] \t]
            incr through
        }
    }
}

# Hold cells present in this view, so that a later stage's own can be told apart
foreach cell [get_cells -quiet hold*] {
    if {[regexp {^hold\d+$} [get_full_name $cell]]} {
        puts $channel [join [list hold_cell [get_full_name $cell] [get_property $cell ref_name] none none none none] \t]
    }
}
close $channel
if {$count == 0} {
    fail "no hold path found"
}
puts "endpoint hold: $count endpoints, $through bank pins, $view [file tail $env(HOLD_SDC)] at $corner"
