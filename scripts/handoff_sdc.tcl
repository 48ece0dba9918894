#!/usr/bin/env tclsh
# Self-contained hand-off SDC per mode, from a routed database, checked against its source constraints
set root [file dirname [file dirname [file normalize [info script]]]]
cd $root

set usage "usage: tclsh scripts/handoff_sdc.tcl -level LEVEL -db ODB -netlist V -spef PATTERN -out DIR
    \[-modes {func mbist shift}\] \[-config TOML\] \[-libs {CORNER LIB ...}\] \[-corners {ss ff tt}\]
    \[-work DIR\] \[-threads N\] \[-check\]
Paths are taken from the project's root, and PATTERN holds CORNER in place of the corner.
With -check, the SDC files already in DIR are timed against the source constraints and
nothing is written."

set options [dict create -modes {func mbist shift} -libs {} -corners {ss ff tt} -threads 2 -check 0]
for {set index 0} {$index < [llength $argv]} {incr index} {
    set key [lindex $argv $index]
    if {$key eq "-check"} {
        dict set options -check 1
    } elseif {$key in {-level -db -netlist -spef -out -modes -config -libs -corners -work -threads}} {
        dict set options $key [lindex $argv [incr index]]
    } else {
        puts stderr $usage
        exit 2
    }
}
foreach key {-level -db -netlist -spef -out} {
    if {![dict exists $options $key] || [dict get $options $key] eq ""} {
        puts stderr "$key is missing\n$usage"
        exit 2
    }
}
set level [dict get $options -level]
set corners [dict get $options -corners]
set out_dir [dict get $options -out]
set check_only [dict get $options -check]
set config [expr {[dict exists $options -config] ? [dict get $options -config] : "signoff/$level.toml"}]
set work_dir [expr {[dict exists $options -work] ? [dict get $options -work] : "build/handoff_sdc/$level"}]
set threads [dict get $options -threads]

set inputs [list [dict get $options -db] [dict get $options -netlist] $config]
foreach corner $corners {
    lappend inputs [string map [list CORNER $corner] [dict get $options -spef]]
}
dict for {corner libs} [dict get $options -libs] {
    lappend inputs {*}$libs
}
foreach file $inputs {
    if {![file isfile $file]} {
        puts stderr "handoff_sdc: $file not found"
        exit 1
    }
}
file mkdir $out_dir $work_dir

# SDC files of every mode, from the sign-off configuration
set channel [open $config]
set text [read $channel]
close $channel
set mode_files [dict create]
foreach {match name files} [regexp -all -inline {\[\[mode\]\]\s*name\s*=\s*"([^"]+)"\s*sdc\s*=\s*\[([^\]]*)\]} $text] {
    dict set mode_files $name [regexp -all -inline {[^",\s]+} $files]
}

proc run_session {log command} {
    if {[catch {exec {*}$command > $log 2>@1}]} {
        set channel [open $log]
        set lines [split [string trimright [read $channel]] \n]
        close $channel
        puts [join [lrange $lines end-30 end] \n]
        puts "handoff_sdc: [lindex $command 0] failed, see $log"
        return 0
    }
    return 1
}

proc read_table {file} {
    set table [dict create]
    if {![file exists $file]} {
        return $table
    }
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[llength $line] == 3} {
            lassign $line corner check value
            dict set table $corner $check $value
        }
    }
    close $channel
    return $table
}

proc read_lines {file} {
    if {![file exists $file]} {
        return {}
    }
    set channel [open $file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    return $lines
}

set env(FLOW_ROOT) $root
set env(FLOW_BUILD) $work_dir
set env(HANDOFF_LEVEL) $level
set env(HANDOFF_CORNERS) $corners
set env(HANDOFF_LIBS) [dict get $options -libs]
set env(HANDOFF_SPEF) [dict get $options -spef]
set rows {}
set failures 0

foreach mode [dict get $options -modes] {
    if {![dict exists $mode_files $mode]} {
        puts "handoff_sdc: $config has no mode $mode"
        incr failures
        continue
    }
    # A new file stays in the work folder until every mode has passed.
    set stem $work_dir/${level}_$mode
    set sdc [expr {$check_only ? "$out_dir/${level}_$mode.sdc" : "$stem.sdc"}]
    file delete $stem.sdc $stem.source.txt $stem.handoff.txt $stem.source.sdc_lines $stem.handoff.sdc_lines
    if {$check_only && ![file exists $sdc]} {
        puts "handoff_sdc: $sdc not found"
        incr failures
        continue
    }

    # Source constraints on the database, with the sign-off's procedures
    set env(HANDOFF_MODE) $mode
    set env(HANDOFF_FILES) [dict get $mode_files $mode]
    set env(HANDOFF_DB) [dict get $options -db]
    set env(HANDOFF_ORIGIN) [dict get $options -db]
    set env(HANDOFF_SDC) [expr {$check_only ? "" : $sdc}]
    set env(HANDOFF_TIMING) $stem.source.txt
    set env(HANDOFF_CONSTRAINTS) $stem.source.sdc_lines
    set source_ok [run_session $stem.source.log \
        [list openroad -exit -no_init -no_splash -threads $threads scripts/handoff_sdc_source.tcl]]

    # Hand-off SDC on the netlist, in plain OpenSTA
    set handoff_ok 0
    if {$source_ok} {
        set env(HANDOFF_SDC) $sdc
        set env(HANDOFF_NETLIST) [dict get $options -netlist]
        set env(HANDOFF_TIMING) $stem.handoff.txt
        set env(HANDOFF_CONSTRAINTS) $stem.handoff.sdc_lines
        set handoff_ok [run_session $stem.handoff.log \
            [list sta -no_init -no_splash -exit -threads $threads scripts/handoff_sdc_read.tcl]]
    }

    # Worst slack, corner by corner
    set source [read_table $stem.source.txt]
    set handoff [read_table $stem.handoff.txt]
    foreach corner $corners {
        foreach check {setup hold} {
            set verdict FAIL
            set expected -
            set measured -
            set difference -
            if {[dict exists $source $corner $check] && [dict exists $handoff $corner $check]} {
                set expected [dict get $source $corner $check]
                set measured [dict get $handoff $corner $check]
                set difference [format %.3f [expr {$measured - $expected}]]
                if {abs($difference) <= 1.0} {
                    set verdict ok
                }
            }
            if {$verdict ne "ok"} {
                incr failures
            }
            lappend rows [list $mode $corner $check $expected $measured $difference $verdict]
        }
    }

    # Constraints as the timer holds them
    set source_lines [read_lines $stem.source.sdc_lines]
    set handoff_lines [read_lines $stem.handoff.sdc_lines]
    set missing 0
    set extra 0
    foreach line $source_lines {
        if {[lsearch -exact $handoff_lines $line] < 0} {
            puts "$mode: missing from the hand-off SDC: $line"
            incr missing
        }
    }
    foreach line $handoff_lines {
        if {[lsearch -exact $source_lines $line] < 0} {
            puts "$mode: only in the hand-off SDC: $line"
            incr extra
        }
    }
    set verdict [expr {$source_lines ne {} && $missing == 0 && $extra == 0 ? "ok" : "FAIL"}]
    if {$verdict ne "ok"} {
        incr failures
    }
    lappend rows [list $mode constraints [llength $source_lines] [llength $handoff_lines] \
        "$missing missing, $extra extra" $verdict]
}

# Report
set report $work_dir/${level}_check.txt
set channel [open $report w]
puts $channel [format "%-6s %-6s %-6s %12s %12s %12s  %s" mode corner check source_ps handoff_ps diff_ps verdict]
foreach row $rows {
    if {[lindex $row 1] eq "constraints"} {
        lassign $row mode - count_source count_handoff summary verdict
        puts $channel [format "%-6s constraints: %d from the sources, %d from the hand-off SDC, %s  %s" \
            $mode $count_source $count_handoff $summary $verdict]
    } else {
        puts $channel [format "%-6s %-6s %-6s %12s %12s %12s  %s" {*}$row]
    }
}
close $channel
puts [string trimright [join [read_lines $report] \n]]
if {$failures > 0} {
    puts "handoff_sdc: $level FAIL, $failures differences or failed sessions (logs in $work_dir)"
    exit 1
}
if {!$check_only} {
    foreach mode [dict get $options -modes] {
        file copy -force $work_dir/${level}_$mode.sdc $out_dir/${level}_$mode.sdc
        puts "wrote $out_dir/${level}_$mode.sdc"
    }
}
puts "handoff_sdc: $level PASS, every mode times as its source constraints within 1 ps"
