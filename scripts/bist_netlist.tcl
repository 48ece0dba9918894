# Memory BIST on the dir_slice netlist, clean and with stuck cells in chosen macros

set usage "bist_netlist.tcl -work DIR -out DIR -cells FILE -netlist FILE -bank_netlist FILE -faults LIST \\
    \[-macros FILES\] \[-seed N\]"
set options [dict create -macros [lsort [glob -nocomplain tb/macros/*.v]] -seed 1]
if {[llength $argv] % 2 != 0} {
    puts "bist netlist: FAIL, usage: $usage"
    exit 2
}
dict for {key value} $argv {
    if {![dict exists $options $key] && $key ni {-work -out -cells -netlist -bank_netlist -faults}} {
        puts "bist netlist: FAIL, unknown option $key, usage: $usage"
        exit 2
    }
    dict set options $key $value
}

proc fail {message} {
    puts "bist netlist: FAIL, $message"
    exit 1
}

foreach key {-work -out -cells -netlist -bank_netlist -faults} {
    if {![dict exists $options $key] || [dict get $options $key] eq ""} {
        fail "option $key is missing"
    }
}
foreach key {-cells -netlist -bank_netlist} {
    if {![file isfile [dict get $options $key]]} {
        fail "[string range $key 1 end] file [dict get $options $key] not found"
    }
}
set macro_models [dict get $options -macros]
if {[llength $macro_models] == 0} {
    fail "no macro models"
}
foreach model $macro_models {
    if {![file isfile $model]} {
        fail "macro model $model not found"
    }
}
set seed [dict get $options -seed]
# Verilator takes seed 0 as a request for a new seed each run.
if {![string is digit -strict $seed] || $seed == 0} {
    fail "seed $seed is no number from 1 up"
}

# Faults and the BIST_FAIL bits they must set
# Bit 3b+m stands for macro m of bank b, with m = 0 for P0, 1 for P1 and 2
# for S. A model holds one stuck cell, so a macro may be named once.
set macro_names {p0 p1 s}
set faults [dict create]
foreach entry [split [dict get $options -faults] ,] {
    if {![regexp {^u_bank([0-3])\.u_sram_(p0|p1|s):(\d+):(\d+):([01])$} $entry -> bank macro row column value]} {
        fail "fault $entry is not u_bankB.u_sram_M:ROW:BIT:VALUE"
    }
    set rows [expr {$macro eq "s" ? 64 : 256}]
    set width [expr {$macro eq "s" ? 256 : 128}]
    if {$row >= $rows || $column >= $width} {
        fail "fault $entry lies outside its macro of $rows rows of $width bits"
    }
    set index [expr {3 * $bank + [lsearch $macro_names $macro]}]
    if {[dict exists $faults $index]} {
        fail "fault $entry names a macro that already holds a fault"
    }
    dict set faults $index "row $row bit $column at $value"
}
if {[dict size $faults] == 0} {
    fail "no fault to inject"
}

# Build
# Verilator, because the macro models read their faults with string methods
# that Icarus lacks. The kit models' specify blocks only hold zero delays.
set work [dict get $options -work]
set out [dict get $options -out]
file mkdir $work $out
set sources [list scripts/bist_netlist.sv [dict get $options -cells] {*}$macro_models \
    [dict get $options -bank_netlist] [dict get $options -netlist]]
set binary $work/obj/bist_netlist
set build_log $work/build.log

# A build of the same files that is newer than each of them is used again,
# since the netlist takes some ten minutes to compile.
set stamp $work/sources.txt
set fresh 0
if {[file isfile $binary] && [file isfile $stamp] && [file isfile $build_log]} {
    set channel [open $stamp]
    set built_from [read -nonewline $channel]
    close $channel
    set fresh [expr {$built_from eq [lmap file $sources {file normalize $file}]}]
    foreach file [list [info script] {*}$sources] {
        if {[file mtime $file] >= [file mtime $binary]} {
            set fresh 0
        }
    }
}
if {$fresh} {
    puts "using the build in $work, which is newer than its sources"
} else {
    file delete -force $work/obj $stamp
    puts "building the netlist with Verilator, see $build_log"
    if {[catch {exec timeout 3600 verilator --binary --timing -j 2 -Wno-fatal -Wno-SPECIFYIGN \
            --top-module bist_netlist -Mdir $work/obj -o bist_netlist {*}$sources > $build_log 2>@1}]} {
        puts [exec tail -n 20 $build_log]
        fail "the netlist does not build, see $build_log"
    }
    set channel [open $stamp w]
    puts $channel [lmap file $sources {file normalize $file}]
    close $channel
}

# A warning mostly means a port of the wrong width or a pin left open, so
# each one fails the check, except the clock tree's dummy loads, whose
# outputs are open by design.
set channel [open $build_log]
set text [read $channel]
close $channel
set warnings {}
foreach block [regexp -all -inline -line {^%Warning.*\n.*$} $text] {
    if {![regexp {^%Warning-PINMISSING: .*missing pin: 'Y'\n\s*\d+ \|\s+\S+ clkload\d+ } $block]} {
        lappend warnings [lindex [split $block "\n"] 0]
    }
}
if {[llength $warnings] > 0} {
    puts [join [lrange $warnings 0 19] "\n"]
    fail "[llength $warnings] compiler warnings, see $build_log"
}

# Runs
# Every variable starts at random, as after power-up, so that the reset and
# the reset sweep have to clear the state.
set fault_text [dict get $options -faults]
set results [dict create]
foreach run {clean faults} {
    set log $out/$run.log
    set arguments [list +verilator+rand+reset+2 +verilator+seed+$seed]
    if {$run eq "faults"} {
        lappend arguments +sram_fault=$fault_text
    }
    set status [catch {exec timeout 1800 $binary {*}$arguments > $log 2>@1}]
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {[regexp -line {^bist error: (.*)$} $text -> reason]} {
        fail "$run run: $reason, see $log"
    }
    if {$status != 0 || ![regexp -line {^bist driver done$} $text]} {
        puts [exec tail -n 20 $log]
        fail "the $run run stopped early, see $log"
    }
    set problems [regexp -all -inline -line {^%(Error|Warning).*$} $text]
    if {[llength $problems] > 0} {
        fail "$run run: [lindex $problems 0], see $log"
    }

    # Each fault must arm exactly one macro model.
    set armed [llength [regexp -all -inline -line {^\S+ row \d+ bit \d+ stuck at [01]$} $text]]
    set wanted [expr {$run eq "faults" ? [dict size $faults] : 0}]
    if {$armed != $wanted} {
        fail "$run run: $armed stuck cells armed in the macro models, $wanted expected, see $log"
    }

    if {![regexp -line {^bist result status ([0-9a-f]{8}) fail ([0-9a-f]{8}) cycles ([0-9a-f]{8})$} $text -> \
            status_word fail_word cycles_word]} {
        fail "$run run: no result in $log"
    }
    if {![regexp -line {^bist start in cycle \d+, done seen \d+ cycles later, (\d+) of \d+ polls running$} $text -> \
            running_polls]} {
        fail "$run run: no start line in $log"
    }
    dict set results $run [list [expr 0x$status_word] [expr 0x$fail_word] [expr 0x$cycles_word] $running_polls]
}

# Table and verdict
# BIST_CYCLES must lie in the window of the interface specification (Memory
# BIST). The sweep ends in cycle 10,496 at the earliest, and BIST ends within
# 10,520 cycles.
set cycles_low 10496
set cycles_high 10520
set rows {}
set misses {}
dict for {run result} $results {
    lassign $result status fail_bits cycles running_polls
    set pass_status [expr {$run eq "clean" ? 6 : 2}]
    if {$status != $pass_status} {
        lappend misses [format "%s run BIST_STATUS %d, %d expected" $run $status $pass_status]
    }
    if {$fail_bits >> 12 != 0 || $cycles >> 16 != 0} {
        lappend misses "$run run sets bits above the fields of BIST_FAIL or BIST_CYCLES"
    }
    if {$cycles < $cycles_low || $cycles > $cycles_high} {
        lappend misses "$run run BIST_CYCLES $cycles, outside $cycles_low to $cycles_high"
    }
    if {$running_polls == 0} {
        lappend misses "$run run never showed BIST running"
    }
    for {set index 0} {$index < 12} {incr index} {
        set name u_bank[expr {$index / 3}]/u_sram_[lindex $macro_names [expr {$index % 3}]]
        set injected [expr {$run eq "faults" && [dict exists $faults $index]}]
        set fault [expr {$injected ? [dict get $faults $index] : "-"}]
        set flagged [expr {($fail_bits >> $index) & 1}]
        set verdict [expr {$flagged == $injected ? "pass" : "FAIL"}]
        lappend rows [format "%-6s %-18s %-20s %4d %7d %8s %6s" $run $name $fault $index $cycles \
            [expr {$flagged ? "fail" : "pass"}] $verdict]
        if {$verdict ne "pass"} {
            lappend misses "$run run $name [expr {$flagged ? "flagged without a fault" : "not flagged"}]"
        }
    }
}

set header [format "%-6s %-18s %-20s %4s %7s %8s %6s" run macro fault bit cycles march result]
set table [join [linsert $rows 0 $header] "\n"]
set channel [open $out/bist_table.txt w]
puts $channel "Memory BIST on the netlists of [dict get $options -netlist] and [dict get $options -bank_netlist]"
puts $channel "cycles is BIST_CYCLES, march is the macro's bit of BIST_FAIL, seed $seed"
puts $channel $table
close $channel
puts $table
if {[llength $misses] > 0} {
    fail "[llength $misses] misses: [join [lrange $misses 0 5] {; }]"
}
set faulty [lmap index [lsort -integer [dict keys $faults]] {
    format "u_bank%d/u_sram_%s" [expr {$index / 3}] [lindex $macro_names [expr {$index % 3}]]
}]
puts "bist netlist: PASS, the clean run passes on all 12 macros and the faulty run flags exactly [join $faulty {, }]"
