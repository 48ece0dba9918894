# Slew at every pin of the clock tree against the SDC's clock-path limit

set bank_instances {u_bank0 u_bank1 u_bank2 u_bank3}

# Driver, run from tclsh
# It starts this script in sta once for each level, mode and corner, with the
# settings in the environment. dir_slice is read flat, with its banks' netlists.
if {[info commands ::sta::worst_slack_cmd] eq ""} {

    set usage "clock_slew.tcl -work DIR -bank_netlist FILE -bank_spef FILE \\
    \[-top_netlist FILE -top_spef FILE\] \[-levels LIST\] \[-bank_config FILE\] \[-top_config FILE\] \[-extra_sdc FILES\]"
    set options [dict create -levels {dir_bank dir_slice} -top_netlist {} -top_spef {} \
        -bank_config signoff/dir_bank.toml -top_config signoff/dir_slice.toml -extra_sdc {}]
    if {[llength $argv] % 2 != 0} {
        puts "clock slew: FAIL, usage: $usage"
        exit 2
    }
    dict for {key value} $argv {
        if {![dict exists $options $key] && $key ni {-work -bank_netlist -bank_spef}} {
            puts "clock slew: FAIL, unknown option $key, usage: $usage"
            exit 2
        }
        dict set options $key $value
    }

    proc fail {message} {
        puts "clock slew: FAIL, $message"
        exit 1
    }

    foreach key {-work -bank_netlist -bank_spef} {
        if {![dict exists $options $key]} {
            fail "option $key is missing"
        }
    }
    set required {-bank_netlist -bank_spef -bank_config}
    foreach level [dict get $options -levels] {
        switch $level {
            dir_bank {}
            dir_slice {
                lappend required -top_netlist -top_spef -top_config
            }
            default {
                fail "unknown level $level"
            }
        }
    }
    # A SPEF path may hold CORNER, which each session replaces by its corner.
    set corners {ss tt ff}
    foreach key $required {
        foreach corner $corners {
            if {![file isfile [string map [list CORNER $corner] [dict get $options $key]]]} {
                fail "[string range $key 1 end] [dict get $options $key] not found at $corner"
            }
        }
    }
    foreach file [dict get $options -extra_sdc] {
        if {![file isfile $file]} {
            fail "extra SDC $file not found"
        }
    }

    # Modes of a sign-off configuration, as a dict of mode and SDC files
    proc read_modes {config} {
        set channel [open $config]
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
                dict set modes $mode_name [lmap file [regexp -all -inline {"[^"]+"} $list] {string trim $file {"}}]
            } else {
                close $channel
                fail "$config line $number not understood in a mode: $line"
            }
        }
        close $channel
        if {[dict size $modes] == 0} {
            fail "$config names no mode"
        }
        dict for {mode files} $modes {
            if {[llength $files] == 0} {
                fail "mode $mode of $config has no SDC"
            }
            foreach file $files {
                if {![file isfile $file]} {
                    fail "$file of mode $mode not found"
                }
            }
        }
        return $modes
    }

    # Sessions
    set work [dict get $options -work]
    file mkdir $work
    set rows {}
    set misses {}
    set unlimited {}
    set pin_classes [dict create]
    foreach level [dict get $options -levels] {
        set config [dict get $options [expr {$level eq "dir_bank" ? "-bank_config" : "-top_config"}]]
        set modes [read_modes $config]
        foreach corner $corners {
            dict for {mode files} $modes {
                set log $work/${level}_${mode}_$corner.log
                set env(SLEW_LEVEL) $level
                set env(SLEW_MODE) $mode
                set env(SLEW_CORNER) $corner
                set env(SLEW_SDC) [concat $files [dict get $options -extra_sdc]]
                set env(SLEW_BANK_NETLIST) [dict get $options -bank_netlist]
                set env(SLEW_BANK_SPEF) [string map [list CORNER $corner] [dict get $options -bank_spef]]
                set env(SLEW_TOP_NETLIST) [dict get $options -top_netlist]
                set env(SLEW_TOP_SPEF) [string map [list CORNER $corner] [dict get $options -top_spef]]
                set env(SLEW_BANKS) $bank_instances
                set status [catch {exec timeout 1800 sta -no_init -no_splash -threads 2 -exit [info script] > $log 2>@1}]
                set channel [open $log]
                set text [read $channel]
                close $channel
                if {[regexp -line {^slew error: (.*)$} $text -> reason]} {
                    fail "$level $mode $corner: $reason, see $log"
                }
                if {![regexp -line {^slew result (\S+) (\S+) (\S+) (\d+) (\d+) (\d+)$} $text -> limit worst worst_pin pins over tree]
                    || ![regexp -line {^slew pins (\d+) tree, (\d+) gate, (\d+) register, (\d+) macro, (\d+) other$} $text classes]} {
                    puts [exec tail -n 20 $log]
                    fail "the $level $mode session at $corner did not finish, see $log"
                }
                if {$status != 0} {
                    puts [exec tail -n 20 $log]
                    fail "the $level $mode session at $corner stopped with an error, see $log"
                }
                lappend rows [format "%-9s %-6s %-6s %8s %8.1f %7d %7d  %s" $level $mode $corner $limit $worst $pins $over $worst_pin]
                if {![dict exists $pin_classes $level]} {
                    dict set pin_classes $level [string range $classes 10 end]
                }
                if {[regexp { 0 (tree|gate|register|macro)} $classes -> class]} {
                    fail "$level $mode $corner: no $class pin is on the clock network, see $log"
                }
                if {$limit eq "none" && "$level $mode" ni $unlimited} {
                    lappend unlimited "$level $mode"
                }
                if {$over > 0} {
                    lappend misses "$level $mode $corner: $over pins over $limit ps, worst $worst ps at $worst_pin"
                }
            }
        }
    }

    puts [format "%-9s %-6s %-6s %8s %8s %7s %7s  %s" level mode corner limit worst pins over "worst pin"]
    puts [join $rows "\n"]
    dict for {level classes} $pin_classes {
        puts [format "%-9s clock network pins: %s" $level $classes]
    }

    # Verdict
    # A mode without a clock-path limit leaves its tree unchecked, which fails.
    set problems {}
    if {[llength $unlimited] > 0} {
        lappend problems "no SDC sets set_max_transition -clock_path in [join $unlimited {, }]"
    }
    if {[llength $misses] > 0} {
        lappend problems "[llength $misses] sessions over the limit: [join [lrange $misses 0 2] {, }]"
    }
    if {[llength $problems] > 0} {
        fail [join $problems "; "]
    }
    puts "clock slew: PASS, every clock network pin within its mode's clock-path limit at [join $corners {, }]"
    exit 0
}

# One session
# Any error ends the session without a result line, which the driver takes as a failure.
set corner $env(SLEW_CORNER)
puts "clock slew of $env(SLEW_LEVEL) in mode $env(SLEW_MODE) at $corner"

# Liberty of every threshold flavour at this corner
# The kit's libraries give timing groups on output ports, which the reader
# reports some thirty times a corner.
set kit_lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_tag [string toupper $corner]
suppress_msg 1212
foreach flavour {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $kit_lib_dir/asap7sc7p5t_[format $group $flavour $corner_tag]
    }
}
# The fakeram views are typical-only, so the same file serves every corner.
foreach macro {fakeram_256x128 fakeram7_64x256} {
    read_liberty $kit_lib_dir/$macro.lib
}

# Netlists and parasitics
read_verilog $env(SLEW_BANK_NETLIST)
if {$env(SLEW_LEVEL) eq "dir_bank"} {
    link_design dir_bank
    read_spef $env(SLEW_BANK_SPEF)
} else {
    read_verilog $env(SLEW_TOP_NETLIST)
    link_design dir_slice
    read_spef $env(SLEW_TOP_SPEF)
    foreach instance $env(SLEW_BANKS) {
        read_spef -path $instance $env(SLEW_BANK_SPEF)
    }
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
# The dummy loads of a clock tree drive nothing, and need no parasitics.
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
    puts "slew error: the SPEF files leave [llength $unannotated] drivers unannotated"
    exit 1
}

# Constraints
# set_max_transition is wrapped while the SDC is read, so that the clock-path
# limits it sets can be read back.
set clock_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    global clock_limits
    if {"-clock_path" in $args} {
        set values [lsearch -all -inline -not -glob $args -*]
        if {[llength $values] != 2} {
            error "set_max_transition $args: expected a limit and clocks"
        }
        lassign $values limit clocks
        foreach clock $clocks {
            lappend clock_limits [get_name $clock] $limit
        }
    }
    sdc_set_max_transition {*}$args
}

set clock_tree_built 1
sta::redirect_string_begin
set status [catch {
    foreach file $env(SLEW_SDC) {
        source $file
    }
} message]
set sdc_text [sta::redirect_string_end]
puts $sdc_text
if {$status != 0} {
    puts "slew error: $message"
    exit 1
}
if {[regexp -nocase {warning|error} $sdc_text]} {
    puts "slew error: the constraints gave warnings"
    exit 1
}
if {[llength [all_clocks]] != 1} {
    puts "slew error: mode $env(SLEW_MODE) has [llength [all_clocks]] clocks, and the limit is taken for one"
    exit 1
}
set_propagated_clock [all_clocks]

# Clock network
# Every cell pin that the timer counts to a clock network: buffers and
# inverters of the tree, clock gates, muxes, and the clock pins of registers,
# macros and banks.
# The banks' own trees do not count as a tree of the top.
set bank_prefix [expr {$env(SLEW_LEVEL) eq "dir_slice" ? "^([join $env(SLEW_BANKS) |])/" : "^$"}]
set network_pins {}
set tree_cells 0
set classes [dict create tree 0 gate 0 register 0 macro 0 other 0]
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} continue
    lappend network_pins $pin
    set library_cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
    if {$library_cell eq ""} {
        dict incr classes other
    } elseif {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
        dict incr classes tree
        if {[get_property $pin direction] eq "output" && ![regexp $bank_prefix [get_full_name $pin]]} {
            incr tree_cells
        }
    } elseif {[string match ICG* [get_name $library_cell]]} {
        dict incr classes gate
    } elseif {[get_property $library_cell is_memory]} {
        dict incr classes macro
    } elseif {[get_property $pin is_register_clock]} {
        dict incr classes register
    } else {
        dict incr classes other
    }
}
puts [format "slew pins %d tree, %d gate, %d register, %d macro, %d other" {*}[dict values $classes]]
if {[llength $network_pins] == 0} {
    puts "slew error: no pin is on a clock network"
    exit 1
}
if {$tree_cells == 0} {
    puts "slew error: no clock tree is built, the clock nets hold no buffer or inverter"
    exit 1
}

# Every mode has the one clock clk, so the tightest clock-path limit holds for
# the whole network.
set limit none
foreach {clock value} $clock_limits {
    set limit [expr {$limit eq "none" ? $value : min($limit, $value)}]
}

set worst 0.0
set worst_pin none
set over {}
foreach pin $network_pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$limit ne "none" && $slew > $limit} {
        lappend over [list [get_full_name $pin] $slew]
    }
}
foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 19] {
    puts [format "over %8.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
}
puts [format "slew result %s %.1f %s %d %d %d" $limit $worst $worst_pin [llength $network_pins] [llength $over] $tree_cells]
