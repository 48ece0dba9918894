# Scan flush of one level's netlist against the flow's chain description

set usage "scan_flush.tcl -level dir_bank|dir_slice -work DIR -cells FILE -netlist FILE -chains FILE \\
    \[-bank_netlist FILE -bank_chains FILE\] \[-macros FILES\]"
set options [dict create -macros [lsort [glob -nocomplain tb/macros/*.v]] -bank_netlist {} -bank_chains {}]
if {[llength $argv] % 2 != 0} {
    puts "scan flush: FAIL, usage: $usage"
    exit 2
}
dict for {key value} $argv {
    if {![dict exists $options $key] && $key ni {-level -work -cells -netlist -chains}} {
        puts "scan flush: FAIL, unknown option $key, usage: $usage"
        exit 2
    }
    dict set options $key $value
}

proc fail {message} {
    global level
    puts "scan flush $level: FAIL, $message"
    exit 1
}

set level [expr {[dict exists $options -level] ? [dict get $options -level] : "?"}]
foreach key {-level -work -cells -netlist -chains} {
    if {![dict exists $options $key]} {
        fail "option $key is missing"
    }
}
switch $level {
    dir_bank {
        set required {-cells -netlist -chains}
    }
    dir_slice {
        set required {-cells -netlist -chains -bank_netlist -bank_chains}
    }
    default {
        fail "no chain plan for level $level"
    }
}
foreach key $required {
    if {![file isfile [dict get $options $key]]} {
        fail "[string range $key 1 end] file [dict get $options $key] not found"
    }
}
if {[llength [dict get $options -macros]] == 0} {
    fail "no macro models"
}

# Chains of a level: the width of its module's scan_in port
proc port_width {path module} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp [format {module %s\M.*?\[(\d+):0\]\s*scan_in\M} $module] $text -> top]} {
        fail "$path holds no module $module with a scan_in port"
    }
    return [expr {$top + 1}]
}

# Chain description
# Returns a dict of bit -> {flops inversions} for the chains stitched at that
# level, and bit -> {instance pin} for chains that run through a partition.
proc read_chains {path} {
    set chains [dict create]
    set partitions [dict create]
    set flop_counts [dict create]
    set channel [open $path]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[regexp {^chain (\d+) (\d+) (\d+)$} $line -> bit flops inversions]} {
            if {[dict exists $chains $bit]} {
                fail "$path line $number describes chain $bit twice"
            }
            dict set chains $bit [list $flops $inversions]
        } elseif {[regexp {^flop (\d+) (\d+) (\S+)$} $line -> bit position name]} {
            dict incr flop_counts $bit
        } elseif {[regexp {^partition (\d+) (\S+) (\S+)$} $line -> bit instance pin]} {
            dict set partitions $bit [list $instance $pin]
        } else {
            close $channel
            fail "$path line $number not understood: $line"
        }
    }
    close $channel
    dict for {bit entry} $chains {
        set listed [expr {[dict exists $flop_counts $bit] ? [dict get $flop_counts $bit] : 0}]
        if {$listed != [lindex $entry 0]} {
            fail "$path gives chain $bit [lindex $entry 0] flops but lists $listed"
        }
    }
    return [list $chains $partitions]
}

set chain_count [port_width [dict get $options -netlist] $level]
lassign [read_chains [dict get $options -chains]] own_chains partitions
set expected $own_chains
if {$level eq "dir_slice"} {
    # The low bits pass through the banks, in bank order.
    set bank_chain_count [port_width [dict get $options -bank_netlist] dir_bank]
    lassign [read_chains [dict get $options -bank_chains]] bank_chains
    dict for {bit entry} $partitions {
        lassign $entry instance pin
        set bank [expr {$bit / $bank_chain_count}]
        set bank_bit [expr {$bit % $bank_chain_count}]
        if {$instance ne "u_bank$bank" || $pin ne "scan_in\[$bank_bit\]"} {
            fail "chain $bit runs through $instance/$pin, not u_bank$bank/scan_in\[$bank_bit\]"
        }
        if {![dict exists $bank_chains $bank_bit]} {
            fail "chain $bit runs through $instance/$pin, which is no bank chain"
        }
        if {[dict exists $expected $bit]} {
            fail "chain $bit is described both at the top and in a partition"
        }
        dict set expected $bit [dict get $bank_chains $bank_bit]
    }
}
for {set bit 0} {$bit < $chain_count} {incr bit} {
    if {![dict exists $expected $bit]} {
        fail "the chain description has no chain $bit"
    }
}
if {[dict size $expected] != $chain_count} {
    fail "the chain description has [dict size $expected] chains, $level has $chain_count"
}

# Simulation
set longest 0
dict for {bit entry} $expected {
    set longest [expr {max($longest, [lindex $entry 0])}]
}
set cycles [expr {$longest + 100}]
set work [dict get $options -work]
file mkdir $work
set sources [list scripts/scan_flush.sv [dict get $options -cells] {*}[dict get $options -macros] [dict get $options -netlist]]
if {$level eq "dir_slice"} {
    lappend sources [dict get $options -bank_netlist]
}

set compile_log $work/compile.log
if {[catch {exec iverilog -g2012 -o $work/scan_flush.vvp -s scan_flush \
        -Pscan_flush.LEVEL="$level" -Pscan_flush.CHAINS=$chain_count -Pscan_flush.CYCLES=$cycles {*}$sources > $compile_log 2>@1}]} {
    puts [exec tail -n 20 $compile_log]
    fail "the netlist does not compile, see $compile_log"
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
if {[catch {exec timeout 1800 vvp -n $work/scan_flush.vvp > $run_log 2>@1}]} {
    puts [exec tail -n 20 $run_log]
    fail "the simulation stopped, see $run_log"
}

set channel [open $run_log]
set text [read $channel]
close $channel
if {![regexp -line {^scan flush simulation done$} $text]} {
    fail "the simulation did not finish, see $run_log"
}

# Comparison
set misses {}
set table {}
for {set bit 0} {$bit < $chain_count} {incr bit} {
    lassign [dict get $expected $bit] flops inversions
    set want [format "%d %s" $flops [expr {$inversions % 2 ? "inverted" : "true"}]]
    if {[regexp -line "^measured chain $bit (\\d+) (\\d+)\$" $text -> delay polarity]} {
        set seen [format "%d %s" $delay [expr {$polarity ? "inverted" : "true"}]]
    } elseif {[regexp -line "^measured chain $bit none\$" $text]} {
        set seen "no pattern"
    } else {
        fail "no result for chain $bit in $run_log"
    }
    set verdict [expr {$seen eq $want ? "pass" : "FAIL"}]
    lappend table [format "%5d  %-18s %-18s %s" $bit $want $seen $verdict]
    if {$verdict ne "pass"} {
        lappend misses "chain $bit expected $want, got $seen"
    }
}

puts [format "%5s  %-18s %-18s %s" chain described simulated result]
puts [join $table "\n"]
if {[llength $misses] > 0} {
    fail "[llength $misses] of $chain_count chains wrong: [join [lrange $misses 0 4] {; }]"
}
set lengths [lmap {bit entry} $expected {lindex $entry 0}]
set shortest [tcl::mathfunc::min {*}$lengths]
set range [expr {$shortest == $longest ? $longest : "$shortest to $longest"}]
puts "scan flush $level: PASS, $chain_count chains of $range flops shift with the described length and polarity"
