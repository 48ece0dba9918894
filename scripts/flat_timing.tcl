# Flat timing of dir_slice with its four banks, one sta session for each mode and corner

set bank_instances {u_bank0 u_bank1 u_bank2 u_bank3}

# Driver, run from tclsh
# It starts this script in sta once for each mode of the top's sign-off
# configuration at each corner, with the settings in the environment.
if {[info commands ::sta::worst_slack_cmd] eq ""} {

    set usage "flat_timing.tcl -work DIR -top_netlist FILE -bank_netlist FILE \\
    \[-top_spef FILE -bank_spef FILE\] \[-parasitics NOTE\] \[-clocks ideal|propagated\] \[-config FILE\]"
    set options [dict create -top_spef {} -bank_spef {} -parasitics {} -clocks propagated \
        -config signoff/dir_slice.toml]
    if {[llength $argv] % 2 != 0} {
        puts "flat timing: FAIL, usage: $usage"
        exit 2
    }
    dict for {key value} $argv {
        if {![dict exists $options $key] && $key ni {-work -top_netlist -bank_netlist}} {
            puts "flat timing: FAIL, unknown option $key, usage: $usage"
            exit 2
        }
        dict set options $key $value
    }

    proc fail {message} {
        puts "flat timing: FAIL, $message"
        exit 1
    }

    foreach key {-work -top_netlist -bank_netlist} {
        if {![dict exists $options $key]} {
            fail "option $key is missing"
        }
    }
    foreach key {-top_netlist -bank_netlist -config} {
        if {![file isfile [dict get $options $key]]} {
            fail "[dict get $options $key] not found"
        }
    }
    if {[dict get $options -clocks] ni {ideal propagated}} {
        fail "clocks are ideal or propagated, not [dict get $options -clocks]"
    }

    # Parasitics
    # Both SPEF files or neither. A path may hold CORNER, which each session
    # replaces by its corner.
    set top_spef [dict get $options -top_spef]
    set bank_spef [dict get $options -bank_spef]
    if {($top_spef eq "") != ($bank_spef eq "")} {
        fail "give the SPEF of both levels or of neither"
    }
    foreach corner {ss ff} {
        foreach spef [list $top_spef $bank_spef] {
            set path [string map [list CORNER $corner] $spef]
            if {$spef ne "" && ![file isfile $path]} {
                fail "$path not found"
            }
        }
    }
    set parasitics [dict get $options -parasitics]
    if {$parasitics eq ""} {
        set parasitics [expr {$top_spef eq "" ? "none, wires have no load" : "extracted"}]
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
    if {[dict size $modes] == 0} {
        fail "[dict get $options -config] names no mode"
    }
    dict for {mode files} $modes {
        if {[llength $files] == 0} {
            fail "mode $mode has no SDC"
        }
        foreach file $files {
            if {![file isfile $file]} {
                fail "$file of mode $mode not found"
            }
        }
    }

    # Sessions
    set work [dict get $options -work]
    file mkdir $work
    set rows {}
    set endpoints {}
    set misses {}
    foreach corner {ss ff} {
        dict for {mode files} $modes {
            set log $work/${mode}_$corner.log
            set env(FLAT_MODE) $mode
            set env(FLAT_CORNER) $corner
            set env(FLAT_SDC) $files
            set env(FLAT_TOP_NETLIST) [dict get $options -top_netlist]
            set env(FLAT_BANK_NETLIST) [dict get $options -bank_netlist]
            set env(FLAT_TOP_SPEF) [string map [list CORNER $corner] $top_spef]
            set env(FLAT_BANK_SPEF) [string map [list CORNER $corner] $bank_spef]
            set env(FLAT_CLOCKS) [dict get $options -clocks]
            set env(FLAT_BANKS) $bank_instances
            set status [catch {exec timeout 1800 sta -no_init -no_splash -threads 2 -exit [info script] > $log 2>@1}]
            set channel [open $log]
            set text [read $channel]
            close $channel
            if {[regexp -line {^flat error: (.*)$} $text -> reason]} {
                fail "$mode $corner: $reason, see $log"
            }
            if {![regexp -line {^flat result (\S+) (\S+) (\S+) (\S+) (\d+) (\S+) (\S+)$} $text -> \
                    setup_wns setup_tns hold_wns hold_tns unconstrained setup_end hold_end]} {
                puts [exec tail -n 20 $log]
                fail "the $mode session at $corner did not finish, see $log"
            }
            if {$status != 0} {
                puts [exec tail -n 20 $log]
                fail "the $mode session at $corner stopped with an error, see $log"
            }
            lappend rows [format "%-6s %-6s %10.1f %12.1f %10.1f %12.1f %13d" \
                $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $unconstrained]
            lappend endpoints "$mode $corner worst setup at $setup_end, worst hold at $hold_end"
            if {$setup_wns < 0} {
                lappend misses "$mode $corner setup $setup_wns ps"
            }
            if {$hold_wns < 0} {
                lappend misses "$mode $corner hold $hold_wns ps"
            }
            if {$unconstrained > 0} {
                set names [regexp -all -inline -line {^flat unconstrained \S+$} $text]
                lappend endpoints "$mode $corner unconstrained: [join [lmap name [lrange $names 0 4] {lindex $name 2}] {, }]"
                lappend misses "$mode $corner $unconstrained unconstrained endpoints"
            }
        }
    }

    puts "parasitics: $parasitics, clocks: [dict get $options -clocks]"
    puts [format "%-6s %-6s %10s %12s %10s %12s %13s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" unconstrained]
    puts [join $rows "\n"]
    puts [join $endpoints "\n"]
    if {[llength $misses] > 0} {
        fail "[join $misses {, }] (parasitics: $parasitics, clocks: [dict get $options -clocks])"
    }
    puts "flat timing: PASS, no negative setup or hold slack and no unconstrained endpoint in [dict size $modes] modes at ss and ff\
        (parasitics: $parasitics, clocks: [dict get $options -clocks])"
    exit 0
}

# One session
# Any error ends the session without a result line, which the driver takes as a failure.
set corner $env(FLAT_CORNER)
puts "flat timing of mode $env(FLAT_MODE) at $corner"

# Liberty of every threshold flavour at this corner
# The fakeram views are typical-only, so the same file serves both corners.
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
foreach macro {fakeram_256x128 fakeram7_64x256} {
    read_liberty $kit_lib_dir/$macro.lib
}

# Netlists
read_verilog $env(FLAT_BANK_NETLIST)
read_verilog $env(FLAT_TOP_NETLIST)
link_design dir_slice

foreach instance $env(FLAT_BANKS) {
    if {[llength [get_cells -quiet $instance/*]] == 0} {
        puts "flat error: $instance is empty, so the bank netlist is not linked"
        exit 1
    }
}

# A stale or misplaced SPEF leaves nets without parasitics, which only makes
# them faster, so every driver must be annotated.
if {$env(FLAT_TOP_SPEF) ne ""} {
    read_spef $env(FLAT_TOP_SPEF)
    foreach instance $env(FLAT_BANKS) {
        read_spef -path $instance $env(FLAT_BANK_SPEF)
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
        puts "flat error: the SPEF files leave [llength $unannotated] drivers unannotated"
        exit 1
    }
}

# Constraints of the mode
# The port budgets follow the mean clock arrival once a tree is built, and
# the SDC then propagates the clock. A warning while the SDC is read is
# mostly a name that matches nothing in the flat view, so it stops the session.
if {$env(FLAT_CLOCKS) eq "propagated"} {
    set clock_tree_built 1
}
sta::redirect_string_begin
set status [catch {
    foreach file $env(FLAT_SDC) {
        source $file
    }
} message]
set sdc_text [sta::redirect_string_end]
puts $sdc_text
if {$status != 0} {
    puts "flat error: $message"
    exit 1
}
if {[regexp -nocase {warning|error} $sdc_text]} {
    puts "flat error: the constraints gave warnings"
    exit 1
}

# Results
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained_names [lmap name [regexp -all -inline -line {^\s+\S+$} [sta::redirect_string_end]] {string trim $name}]
set unconstrained [llength $unconstrained_names]
foreach name [lrange $unconstrained_names 0 49] {
    puts "flat unconstrained $name"
}

foreach side {max min} {
    set worst($side) [expr {[sta::worst_slack_cmd $side] * 1e12}]
    set total($side) [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
    set endpoint($side) none
    set lowest {}
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 1] {
        if {$lowest eq "" || [$path_end slack] < $lowest} {
            set lowest [$path_end slack]
            set endpoint($side) [get_full_name [$path_end pin]]
        }
    }
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
puts [format "flat result %.1f %.1f %.1f %.1f %d %s %s" $worst(max) $total(max) $worst(min) $total(min) \
    $unconstrained $endpoint(max) $endpoint(min)]
