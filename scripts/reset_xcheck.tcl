# Four-state reset check of one level, as RTL or as a netlist

set usage "reset_xcheck.tcl -level dir_bank|dir_slice -view NAME -work DIR -cells FILE -sources FILES \\
    \[-include DIR\] \[-macros FILES\]"
set options [dict create -macros [lsort [glob -nocomplain tb/macros/*.v]] -include {}]
if {[llength $argv] % 2 != 0} {
    puts "reset xcheck: FAIL, usage: $usage"
    exit 2
}
dict for {key value} $argv {
    if {![dict exists $options $key] && $key ni {-level -view -work -cells -sources}} {
        puts "reset xcheck: FAIL, unknown option $key, usage: $usage"
        exit 2
    }
    dict set options $key $value
}

set level [expr {[dict exists $options -level] ? [dict get $options -level] : "?"}]
set view [expr {[dict exists $options -view] ? [dict get $options -view] : "?"}]

proc fail {message} {
    global level view
    puts "reset xcheck $level $view: FAIL, $message"
    exit 1
}

foreach key {-level -view -work -cells -sources} {
    if {![dict exists $options $key]} {
        fail "option $key is missing"
    }
}
if {$level ni {dir_bank dir_slice}} {
    fail "unknown level $level"
}
set sources [list [dict get $options -cells] {*}[dict get $options -macros] {*}[dict get $options -sources]]
if {[llength [dict get $options -sources]] == 0 || [llength [dict get $options -macros]] == 0} {
    fail "no design or macro sources"
}
foreach path $sources {
    if {![file isfile $path]} {
        fail "$path not found"
    }
}

# Chains of the level: the width of its module's scan_in port
set chain_count 0
foreach path [dict get $options -sources] {
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {[regexp [format {module %s\M.*?\[(\d+):0\]\s*scan_in\M} $level] $text -> top]} {
        set chain_count [expr {$top + 1}]
        break
    }
}
if {$chain_count == 0} {
    fail "no source holds module $level with a scan_in port"
}

set include_flags [lmap directory [dict get $options -include] {string cat -I $directory}]

# Simulation
set work [dict get $options -work]
file mkdir $work
set compile_log $work/compile.log
if {[catch {exec iverilog -g2012 -o $work/reset_xcheck.vvp -s reset_xcheck -Preset_xcheck.LEVEL="$level" -Preset_xcheck.CHAINS=$chain_count \
        {*}$include_flags scripts/reset_xcheck.sv {*}$sources > $compile_log 2>@1}]} {
    puts [exec tail -n 20 $compile_log]
    fail "the design does not compile, see $compile_log"
}

# A warning here is mostly a port of the wrong width, which the simulation
# would then fill with z, so it counts as a failure.
set channel [open $compile_log]
set warnings [regexp -all -inline -line {^.*warning.*$} [read $channel]]
close $channel
if {[llength $warnings] > 0} {
    puts [join [lrange $warnings 0 19] "\n"]
    fail "[llength $warnings] compiler warnings, see $compile_log"
}

set run_log $work/run.log
if {[catch {exec timeout 1800 vvp -n $work/reset_xcheck.vvp > $run_log 2>@1}]} {
    puts [exec tail -n 20 $run_log]
    fail "the simulation stopped, see $run_log"
}
set channel [open $run_log]
set text [read $channel]
close $channel

# Verdict
# Every line that names an unknown is shown, and so is any failed assertion.
set shown [regexp -all -inline -line {^(?:X |ERROR|rst_n low|first request|sweep ends|no request|\d+ responses).*$} $text]
puts [join $shown "\n"]
if {![regexp -line {^reset xcheck simulation done: (\d+) unknowns, (\d+) gate faults, (\d+) responses of (\d+)$} $text -> \
        unknowns gate_faults responses expected]} {
    fail "the simulation did not finish, see $run_log"
}
set problems {}
if {$unknowns > 0} {
    set signals [lmap line [regexp -all -inline -line {^X \S+(?= in \d+ cycles)} $text] {string range $line 2 end}]
    lappend problems "$unknowns unknown output samples after reset ([join $signals {, }])"
}
if {$gate_faults > 0} {
    lappend problems "$gate_faults clock gates not open in reset or unknown after it"
}
if {[regexp -line {^ERROR} $text]} {
    lappend problems "an assertion failed"
}
if {$responses != $expected} {
    lappend problems "$responses responses of $expected, so rsp_flit was not fully checked"
}
if {[llength $problems] > 0} {
    fail "[join $problems {, }], see $run_log"
}
set requests [expr {$expected == 1 ? "1 request" : "$expected requests"}]
puts "reset xcheck $level $view: PASS, every clock gate open in reset and every control output known after a 4-cycle reset,\
    through the sweep and $requests"
