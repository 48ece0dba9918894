# Memory BIST on the dir_slice netlist, clean and with stuck cells in chosen macros

set usage "bist_netlist.tcl -work DIR -out DIR -cells FILE -netlist FILE -bank_netlist FILE -faults SETS \\
    \[-macros FILES\] \[-seed N\] \[-diag 0|1\]"
set options [dict create -macros [lsort [glob -nocomplain tb/macros/*.v]] -seed 1 -diag 0]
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
set diag [dict get $options -diag]
if {$diag ni {0 1}} {
    fail "diag $diag is neither 0 nor 1"
}

# Fault sets and the BIST_FAIL bits they must set
# Bit 3b+m stands for macro m of bank b, with m = 0 for P0, 1 for P1 and 2
# for S. A model holds one stuck cell, so a macro may be named once in a set.
# The sets are separated by spaces, and each one gets its own simulation.
set macro_names {p0 p1 s}
set fault_sets [dict get $options -faults]
if {![string is list $fault_sets] || [llength $fault_sets] == 0} {
    fail "no fault to inject"
}
set runs [dict create clean {{} {}}]
set number 0
foreach fault_set $fault_sets {
    incr number
    set faults [dict create]
    foreach entry [split $fault_set ,] {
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
        dict set faults $index [list $row $column $value]
    }
    if {[dict size $faults] == 0} {
        fail "fault set $number is empty"
    }
    dict set runs [expr {[llength $fault_sets] == 1 ? "faults" : "faults$number"}] [list $fault_set $faults]
}

proc macro_name {index} {
    global macro_names
    format "u_bank%d/u_sram_%s" [expr {$index / 3}] [lindex $macro_names [expr {$index % 3}]]
}

# Expected BIST_DIAG
# A cell that is stuck from the start fails in background 0, the solid one,
# where element 1 reads 0 and element 2 reads 1 from every bit, both in
# ascending rows. The first failing compare is therefore the earliest element
# and row over all faults, and within it the lowest macro number.
proc expected_record {faults} {
    set first {}
    foreach index [lsort -integer [dict keys $faults]] {
        lassign [dict get $faults $index] row column value
        set element [expr {$value ? 1 : 2}]
        set order [expr {256 * $element + $row}]
        if {$first eq "" || $order < [lindex $first 0]} {
            set first [list $order $index $element $row]
        }
    }
    if {$first eq ""} {
        return 0
    }
    lassign $first order index element row
    set background 0
    return [expr {1 << 31 | $index << 16 | $background << 12 | $element << 8 | $row}]
}

proc record_text {record} {
    if {$record == 0} {
        return "-"
    }
    format "%s bg %d el %d row %d" [macro_name [expr {($record >> 16) & 15}]] [expr {($record >> 12) & 3}] \
        [expr {($record >> 8) & 7}] [expr {$record & 255}]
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
# each one fails the check, except the clock tree's dummy loads and the spare
# gates, whose outputs are open by design.
set channel [open $build_log]
set text [read $channel]
close $channel
set warnings {}
foreach block [regexp -all -inline -line {^%Warning.*\n.*$} $text] {
    if {![regexp {^%Warning-PINMISSING: .*missing pin: 'Y'\n\s*\d+ \|\s+\S+ (clkload\d+|spare_c\d+_\w+) } $block]} {
        lappend warnings [lindex [split $block "\n"] 0]
    }
}
if {[llength $warnings] > 0} {
    puts [join [lrange $warnings 0 19] "\n"]
    fail "[llength $warnings] compiler warnings, see $build_log"
}

# Runs
# Every variable starts at random, as after power-up, so that the reset and
# the reset sweep have to clear the state. With -diag 1 each simulation runs
# BIST twice, and each BIST run is checked on its own.
set expected_id [expr {$diag ? 0x4C440102 : 0x4C440100}]
set bist_runs [expr {$diag ? 2 : 1}]
set results [dict create]
set misses {}
dict for {run setup} $runs {
    lassign $setup fault_text faults
    set log $out/$run.log
    set arguments [list +verilator+rand+reset+2 +verilator+seed+$seed]
    if {[dict size $faults] > 0} {
        lappend arguments +sram_fault=$fault_text
    }
    if {$diag} {
        lappend arguments +bist_diag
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
    if {$armed != [dict size $faults]} {
        fail "$run run: $armed stuck cells armed in the macro models, [dict size $faults] expected, see $log"
    }

    if {![regexp -line {^bist id ([0-9a-f]{8})$} $text -> id_word]} {
        fail "$run run: no ID in $log"
    }
    if {[expr 0x$id_word] != $expected_id && [lsearch -glob $misses "ID *"] < 0} {
        lappend misses [format "ID %s, %08x expected" $id_word $expected_id]
    }
    if {$diag} {
        if {![regexp -line {^bist diag after reset ([0-9a-f]{8})$} $text -> reset_word]} {
            fail "$run run: no BIST_DIAG after reset in $log"
        }
        if {[expr 0x$reset_word] != 0} {
            lappend misses "$run run BIST_DIAG $reset_word after reset"
        }
    }

    for {set bist 1} {$bist <= $bist_runs} {incr bist} {
        set name [expr {$bist_runs == 1 ? $run : "$run.$bist"}]
        set result_line {^bist N result status ([0-9a-f]{8}) fail ([0-9a-f]{8}) cycles ([0-9a-f]{8})$}
        if {![regexp -line [string map [list N $bist] $result_line] $text -> status_word fail_word cycles_word]} {
            fail "$name run: no result in $log"
        }
        set start_line {^bist N start in cycle \d+, done seen \d+ cycles later, (\d+) of \d+ polls running$}
        if {![regexp -line [string map [list N $bist] $start_line] $text -> running_polls]} {
            fail "$name run: no start line in $log"
        }
        set record_word 00000000
        set trace {}
        set diag_line {^bist N diag ([0-9a-f]{8}) polls((?: [0-9a-f]{8}:\d+)+)$}
        if {$diag && ![regexp -line [string map [list N $bist] $diag_line] $text -> record_word trace]} {
            fail "$name run: no BIST_DIAG in $log"
        }
        dict set results $name [list $faults [expr 0x$status_word] [expr 0x$fail_word] [expr 0x$cycles_word] \
            $running_polls [expr 0x$record_word] [string trim $trace]]
    }
}

# Tables and verdict
# BIST_CYCLES must lie in the window of the interface specification (Memory
# BIST). The sweep ends in cycle 10,496 at the earliest, and BIST ends within
# 10,520 cycles.
set cycles_low 10496
set cycles_high 10520
set record_fields {valid 31 1 macro 16 4 background 12 2 element 8 3 row 0 8}
set record_mask 0x800F37FF
set name_width [tcl::mathfunc::max 6 {*}[lmap name [dict keys $results] {string length $name}]]
set rows {}
set record_rows {}
dict for {name result} $results {
    lassign $result faults status fail_bits cycles running_polls record trace
    set pass_status [expr {[dict size $faults] == 0 ? 6 : 2}]
    if {$status != $pass_status} {
        lappend misses [format "%s run BIST_STATUS %d, %d expected" $name $status $pass_status]
    }
    if {$fail_bits >> 12 != 0 || $cycles >> 16 != 0} {
        lappend misses "$name run sets bits above the fields of BIST_FAIL or BIST_CYCLES"
    }
    if {$cycles < $cycles_low || $cycles > $cycles_high} {
        lappend misses "$name run BIST_CYCLES $cycles, outside $cycles_low to $cycles_high"
    }
    if {$running_polls == 0} {
        lappend misses "$name run never showed BIST running"
    }
    for {set index 0} {$index < 12} {incr index} {
        set injected [dict exists $faults $index]
        set fault [expr {$injected ? [format "row %d bit %d at %d" {*}[dict get $faults $index]] : "-"}]
        set flagged [expr {($fail_bits >> $index) & 1}]
        set verdict [expr {$flagged == $injected ? "pass" : "FAIL"}]
        lappend rows [format "%-*s %-18s %-20s %4d %7d %8s %6s" $name_width $name [macro_name $index] $fault $index \
            $cycles [expr {$flagged ? "fail" : "pass"}] $verdict]
        if {$verdict ne "pass"} {
            lappend misses "$name run [macro_name $index] [expr {$flagged ? "flagged without a fault" : "not flagged"}]"
        }
    }
    if {!$diag} {
        continue
    }

    # BIST_DIAG field by field, then the polls during the run, which must
    # read 0 until the record is made and the final record from then on
    set expected [expected_record $faults]
    set before [llength $misses]
    foreach {field shift width} $record_fields {
        set read_field [expr {($record >> $shift) & ((1 << $width) - 1)}]
        set expected_field [expr {($expected >> $shift) & ((1 << $width) - 1)}]
        if {$read_field != $expected_field} {
            lappend misses "$name run BIST_DIAG $field $read_field, $expected_field expected"
        }
    }
    if {($record & ~$record_mask) != 0} {
        lappend misses [format "%s run BIST_DIAG %08x sets bits outside its fields" $name $record]
    }
    set values [lmap poll $trace {lindex [split $poll :] 0}]
    if {[lindex $values 0] ne "00000000" || [llength $values] > 2} {
        lappend misses "$name run BIST_DIAG polls read $trace (value:count)"
    }
    lappend record_rows [format "%-*s %8s %8s %6d  %-36s %6s" $name_width $name [format %08x $expected] \
        [format %08x $record] [llength $trace] [record_text $expected] \
        [expr {[llength $misses] == $before ? "pass" : "FAIL"}]]
}

set header [format "%-*s %-18s %-20s %4s %7s %8s %6s" $name_width run macro fault bit cycles march result]
set table [join [linsert $rows 0 $header] "\n"]
set channel [open $out/bist_table.txt w]
puts $channel "Memory BIST on the netlists of [dict get $options -netlist] and [dict get $options -bank_netlist]"
puts $channel "cycles is BIST_CYCLES, march is the macro's bit of BIST_FAIL, seed $seed"
puts $channel $table
puts $table
if {$diag} {
    set header [format "%-*s %8s %8s %6s  %-36s %6s" $name_width run expected read values "first failing compare" result]
    set table [join [linsert $record_rows 0 $header] "\n"]
    puts $channel ""
    puts $channel "BIST_DIAG after each BIST run, expected from the injected faults, values is the number of"
    puts $channel "different values that the polls during the run read, ID [format %08x $expected_id]"
    puts $channel $table
    puts ""
    puts $table
}
close $channel
if {[llength $misses] > 0} {
    fail "[llength $misses] misses: [join [lrange $misses 0 5] {; }]"
}
if {[dict size $runs] == 2} {
    set faulty [lmap index [lsort -integer [dict keys [lindex [dict get $runs faults] 1]]] {macro_name $index}]
    set summary "the clean run passes on all 12 macros and the faulty run flags exactly [join $faulty {, }]"
} else {
    set summary "the clean run passes on all 12 macros and each of the [expr {[dict size $runs] - 1}] faulty runs flags\
        exactly its faulted macros"
}
if {$diag} {
    append summary ", ID reads [format %08x $expected_id] and BIST_DIAG holds the expected record after all\
        [dict size $results] BIST runs"
}
puts "bist netlist: PASS, $summary"
