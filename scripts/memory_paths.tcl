# Worst setup paths at the pins of the twelve SRAM macros, flat at SS in modes func and mbist

set bank_instances {u_bank0 u_bank1 u_bank2 u_bank3}
set macro_names {p0 p1 s}
set pin_groups {ce ce_in we we_in addr addr_in* wd wd_in* rd rd_out*}

# Driver, run from tclsh
# It starts this script in sta once for each mode, with the settings in the environment.
if {[info commands ::sta::worst_slack_cmd] eq ""} {

    set usage "memory_paths.tcl -work DIR -top_netlist FILE -bank_netlist FILE -top_spef FILE -bank_spef FILE \\
    \[-config FILE\] \[-modes LIST\]"
    set options [dict create -config signoff/dir_slice.toml -modes {func mbist}]
    if {[llength $argv] % 2 != 0} {
        puts "memory paths: FAIL, usage: $usage"
        exit 2
    }
    dict for {key value} $argv {
        if {![dict exists $options $key] && $key ni {-work -top_netlist -bank_netlist -top_spef -bank_spef}} {
            puts "memory paths: FAIL, unknown option $key, usage: $usage"
            exit 2
        }
        dict set options $key $value
    }

    proc fail {message} {
        puts "memory paths: FAIL, $message"
        exit 1
    }

    foreach key {-work -top_netlist -bank_netlist -top_spef -bank_spef} {
        if {![dict exists $options $key] || [dict get $options $key] eq ""} {
            fail "option $key is missing"
        }
    }

    # A SPEF path may hold CORNER, as for the flat timing.
    dict set options -top_spef [string map {CORNER ss} [dict get $options -top_spef]]
    dict set options -bank_spef [string map {CORNER ss} [dict get $options -bank_spef]]
    foreach key {-top_netlist -bank_netlist -top_spef -bank_spef -config} {
        if {![file isfile [dict get $options $key]]} {
            fail "[dict get $options $key] not found"
        }
    }

    # Modes from the sign-off configuration
    set channel [open [dict get $options -config]]
    set modes [dict create]
    set section {}
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        set line [string trim $line]
        if {[regexp {^\[\[?([^\]]+)\]\]?$} $line -> section]} {
            set mode_name {}
            continue
        }
        if {$section ne "mode" || $line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[regexp {^name\s*=\s*"([^"]+)"$} $line -> mode_name]} {
            dict set modes $mode_name {}
        } elseif {[regexp {^sdc\s*=\s*\[(.*)\]$} $line -> list] && $mode_name ne ""} {
            set files [regexp -all -inline {"[^"]+"} $list]
            dict set modes $mode_name [lmap file $files {string trim $file {"}}]
        } else {
            close $channel
            fail "[dict get $options -config] line $number not understood in a mode: $line"
        }
    }
    close $channel
    if {[llength [dict get $options -modes]] == 0} {
        fail "no mode to time"
    }
    foreach mode [dict get $options -modes] {
        if {![dict exists $modes $mode]} {
            fail "[dict get $options -config] has no mode $mode"
        }
        if {[llength [dict get $modes $mode]] == 0} {
            fail "mode $mode has no SDC"
        }
        foreach file [dict get $modes $mode] {
            if {![file isfile $file]} {
                fail "$file of mode $mode not found"
            }
        }
    }

    # Sessions
    set work [dict get $options -work]
    file mkdir $work
    set rows {}
    set misses {}
    foreach mode [dict get $options -modes] {
        set log $work/$mode.log
        set env(MEMORY_MODE) $mode
        set env(MEMORY_SDC) [dict get $modes $mode]
        set env(MEMORY_TOP_NETLIST) [dict get $options -top_netlist]
        set env(MEMORY_BANK_NETLIST) [dict get $options -bank_netlist]
        set env(MEMORY_TOP_SPEF) [dict get $options -top_spef]
        set env(MEMORY_BANK_SPEF) [dict get $options -bank_spef]
        set env(MEMORY_BANKS) $bank_instances
        set status [catch {exec timeout 1800 sta -no_init -no_splash -threads 2 -exit [info script] > $log 2>@1}]
        set channel [open $log]
        set text [read $channel]
        close $channel
        if {[regexp -line {^memory error: (.*)$} $text -> reason]} {
            fail "$mode: $reason, see $log"
        }
        if {$status != 0 || ![regexp -line {^memory session done$} $text]} {
            puts [exec tail -n 20 $log]
            fail "the $mode session stopped early, see $log"
        }

        # Every macro and pin group must give exactly one row.
        foreach bank $bank_instances {
            foreach macro $macro_names {
                foreach {group pattern} $pin_groups {
                    set name $bank/u_sram_$macro
                    set found [regexp -all -inline -line "^memory row $name $group \\S+ .*\$" $text]
                    if {[llength $found] != 1} {
                        fail "$mode: [llength $found] results for $name $group, see $log"
                    }
                    if {![regexp {^memory row \S+ \S+ (\S+) (\S+) (\S+) (\S+) (\S+)$} [lindex $found 0] -> \
                            slack mux_delay mux_cell startpoint endpoint]} {
                        fail "$mode: result line not understood: [lindex $found 0]"
                    }
                    set mux_text [expr {$mux_cell eq "-" ? "-" : [format "%.1f %s" $mux_delay $mux_cell]}]
                    lappend rows [format "%-6s %-18s %-5s %8.1f  %-42s %s -> %s" \
                        $mode $name $group $slack $mux_text $startpoint $endpoint]
                    if {$slack < 0} {
                        lappend misses "$mode $name $group [format %.1f $slack] ps"
                    }
                }
            }
        }
    }

    set header [format "%-6s %-18s %-5s %8s  %-42s %s" mode macro group slack "collar mux" "startpoint -> endpoint"]
    set table [join [linsert $rows 0 $header] "\n"]
    set channel [open $work/memory_paths.txt w]
    puts $channel "Worst setup slack at the SRAM macro pins, ss, extracted parasitics, propagated clocks (ps)"
    puts $channel $table
    close $channel
    puts $table
    if {[llength $misses] > 0} {
        fail "[llength $misses] negative: [join [lrange $misses 0 9] {, }]"
    }
    puts "memory paths: PASS, no negative setup slack at the pins of 12 macros in [join [dict get $options -modes] { and }] at ss"
    exit 0
}

# One session
# Any error ends the session without its closing line, which the driver takes as a failure.
set mode $env(MEMORY_MODE)
puts "memory paths of mode $mode at ss"

proc session_error {message} {
    puts "memory error: $message"
    exit 1
}

# Liberty of every threshold flavour at SS
# The fakeram views are typical-only, so the macros take that file.
set kit_lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212
foreach flavour {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $kit_lib_dir/asap7sc7p5t_[format $group $flavour SS]
    }
}
foreach macro {fakeram_256x128 fakeram7_64x256} {
    read_liberty $kit_lib_dir/$macro.lib
}

# Netlists and parasitics
read_verilog $env(MEMORY_BANK_NETLIST)
read_verilog $env(MEMORY_TOP_NETLIST)
link_design dir_slice

foreach instance $env(MEMORY_BANKS) {
    if {[llength [get_cells -quiet $instance/*]] == 0} {
        session_error "$instance is empty, so the bank netlist is not linked"
    }
}

read_spef $env(MEMORY_TOP_SPEF)
foreach instance $env(MEMORY_BANKS) {
    read_spef -path $instance $env(MEMORY_BANK_SPEF)
}

# A missing SPEF only makes paths faster. The dummy loads of a clock tree
# drive nothing and need no parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach name [regexp -all -inline -line {^ \S+$} $annotation] {
    set name [string trim $name]
    set pin [sta::find_pin $name]
    if {$pin ne "NULL"} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] < 2} continue
    }
    lappend unannotated $name
}
if {![regexp {Found \d+ unannotated drivers} $annotation] || [llength $unannotated] > 0} {
    puts [join [lrange $unannotated 0 19] "\n"]
    session_error "the SPEF files leave [llength $unannotated] drivers unannotated"
}

# Constraints of the mode, with the clock tree built
set clock_tree_built 1
sta::redirect_string_begin
set status [catch {
    foreach file $env(MEMORY_SDC) {
        source $file
    }
} message]
set sdc_text [sta::redirect_string_end]
puts $sdc_text
if {$status != 0} {
    session_error $message
}
if {[regexp -nocase {warning|error} $sdc_text]} {
    session_error "the constraints gave warnings"
}

# Collar select cone
# Each bank's registered bist_sel feeds nothing but its three collars.
# Synthesis spreads each collar mux over two or three gates and merges the
# scan_en gate of the chip enable into them, so we collect every cell that
# the select reaches. On a macro path, the gates among them that are no
# repeater make up the collar mux.
set select_cone [dict create]
foreach bank $env(MEMORY_BANKS) {
    set register [get_cells -quiet -filter "ref_name =~ *DF*" $bank/bist_sel_q*]
    if {[llength $register] != 1} {
        session_error "$bank has [llength $register] collar-select registers, not one"
    }
    set frontier [get_pins -of_objects $register -filter "direction == output"]
    set count 0
    while {[llength $frontier] > 0} {
        set next {}
        foreach pin $frontier {
            foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
                set cell [get_cells -of_objects $load]
                set name [get_full_name $cell]
                set master [get_property $cell ref_name]
                if {[dict exists $select_cone $name] || [regexp {DF|DHL|DLL|ICG|fakeram} $master]} {
                    continue
                }
                dict set select_cone $name $master
                incr count
                lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
            }
        }
        set frontier $next
    }
    puts "$bank: $count cells in the collar-select cone"
    if {$count == 0} {
        session_error "the collar select of $bank reaches no gate"
    }
}

# Worst path of each pin group
# The report's data path lists each cell as its input pin and then its output
# pin, so a gate's delay is the step from one to the other.
foreach bank $env(MEMORY_BANKS) {
    foreach macro $macro_names {
        set name $bank/u_sram_$macro
        set instance [get_cells -quiet $name.u_macro]
        if {[llength $instance] != 1 || ![string match fakeram* [get_property $instance ref_name]]} {
            session_error "macro $name.u_macro not found"
        }
        foreach {group pattern} $pin_groups {
            set pins [get_pins -quiet $name.u_macro/$pattern]
            if {[llength $pins] == 0} {
                session_error "$name.u_macro has no pin $pattern"
            }
            set side [expr {$group eq "rd" ? "-through" : "-to"}]
            sta::redirect_string_begin
            report_checks $side $pins -path_delay max -group_path_count 1 -format json
            set report [sta::redirect_string_end]

            set checks [regexp -all -inline {"type": "check"} $report]
            if {[llength $checks] == 0} {
                session_error "no timed path at $name $group"
            }
            if {[llength $checks] != 1 || ![regexp {"startpoint": "([^"]+)",\s*"endpoint": "([^"]+)"} $report -> \
                    startpoint endpoint] || ![regexp {"slack": ([-0-9.e+]+)\s*\}} $report -> slack]} {
                session_error "report for $name $group not understood"
            }
            if {![regexp {"source_path": \[(.*?)\n  \],} $report -> data_path]} {
                session_error "no data path in the report for $name $group"
            }
            set steps [regexp -all -inline {\{\s*"instance": "([^"]+)",\s*"cell": "([^"]+)",\s*"verilog_src": "[^"]*",\s*"pin": "([^"]+)",(?:\s*"net": "[^"]*",)?\s*"arrival": ([-0-9.e+]+),} $data_path]
            if {[llength $steps] / 5 != [llength [regexp -all -inline {"pin":} $data_path]]} {
                session_error "data path of $name $group not understood"
            }

            set mux_delay 0.0
            set mux_cells {}
            set previous {}
            foreach {all cell master pin arrival} $steps {
                if {[dict exists $select_cone $cell] && ![regexp {^(BUF|INV|HB)} $master] &&
                        [lindex $previous 0] eq $cell} {
                    set mux_delay [expr {$mux_delay + ($arrival - [lindex $previous 1]) * 1e12}]
                    lappend mux_cells [string map {_ASAP7_75t_ _} $master]
                }
                set previous [list $cell $arrival]
            }
            if {[llength $mux_cells] == 0} {
                if {$group ne "rd"} {
                    session_error "no collar mux on the worst path at $name $group"
                }
                set mux_cells -
            }
            puts [format "memory row %s %s %.2f %.2f %s %s %s" $name $group [expr {$slack * 1e12}] $mux_delay \
                [join $mux_cells +] $startpoint $endpoint]
            report_checks $side $pins -path_delay max -group_path_count 1 -fields {input_pin slew cap} -digits 1
        }
    }
}
puts "memory session done"
