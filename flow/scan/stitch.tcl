# Scan chain stitch by location, run after global placement

set stitch_block [ord::get_db_block]
set stitch_dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set level [$stitch_block getName]

# Chains of each level
# The banks' own chains run on scan_in[27:0] and pass through the partition
# pins, so the top stitches only its eight.
switch $level {
    dir_bank {
        set chain_count 7
        set first_bit 0
        set asynchronous_ports {}
    }
    dir_slice {
        set chain_count 8
        set first_bit 28
        set asynchronous_ports {rst_n}
    }
    default {
        error "scan stitch: no chain plan for $level"
    }
}
set chain_limit 400

proc scan_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc single_arc_master {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} {
            incr inputs
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            incr outputs
        }
    }
    return [expr {$inputs == 1 && $outputs == 1 && [regexp {^(BUF|HB|INV)} [$master getName]]}]
}

proc signal_iterm {inst io_type} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $io_type} {
            return $iterm
        }
    }
    return NULL
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

# Split the flops into regions of the given sizes by cutting the longer side
# of their bounding box, so that every chain covers a compact patch of the block.
proc split_region {flops sizes} {
    if {[llength $sizes] == 1} {
        return [list $flops]
    }
    set half [expr {[llength $sizes] / 2}]
    set first_sizes [lrange $sizes 0 [expr {$half - 1}]]
    set first_count [tcl::mathop::+ {*}$first_sizes]
    set xs [lmap flop $flops {lindex $flop 1}]
    set ys [lmap flop $flops {lindex $flop 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $flops]
    return [concat \
        [split_region [lrange $sorted 0 [expr {$first_count - 1}]] $first_sizes] \
        [split_region [lrange $sorted $first_count end] [lrange $sizes $half end]]]
}

# Serpentine through bands of rows. The band height that gives the shortest
# wire for evenly spread flops is sqrt(3 * area / count).
proc serpentine {flops upward} {
    global stitch_dbu
    if {[llength $flops] < 2} {
        return $flops
    }
    set xs [lmap flop $flops {lindex $flop 1}]
    set ys [lmap flop $flops {lindex $flop 2}]
    set left [tcl::mathfunc::min {*}$xs]
    set bottom [tcl::mathfunc::min {*}$ys]
    set area [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - $left) * max(1.0, [tcl::mathfunc::max {*}$ys] - $bottom)}]
    set band [expr {max(0.27 * $stitch_dbu, sqrt(3.0 * $area / [llength $flops]))}]
    set bands {}
    foreach flop $flops {
        dict lappend bands [expr {int(([lindex $flop 2] - $bottom) / $band)}] $flop
    }
    set order [lsort -integer [dict keys $bands]]
    if {!$upward} {
        set order [lreverse $order]
    }
    set result {}
    set eastward 1
    foreach key $order {
        set row [lsort -integer -index 1 [dict get $bands $key]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        set result [concat $result $row]
        set eastward [expr {!$eastward}]
    }
    return $result
}

# Flops
set flops {}
foreach inst [$stitch_block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list [$inst getName] {*}[scan_center $inst]]
    }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    error "scan stitch: $flop_count scan flops for $chain_count chains; was the swap run?"
}

# Synchronizer first stages
# A first stage that samples an asynchronous port is followed on its chain by
# the second stage, so that in shift too it feeds only the next flop of its
# synchronizer. The second stage is therefore left out of the regions and put
# back behind the first one.
set first_stages {}
foreach port_name $asynchronous_ports {
    set nets [list [[$stitch_block findBTerm $port_name] getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            if {[single_arc_master [$inst getMaster]]} {
                lappend nets [[signal_iterm $inst OUTPUT] getNet]
            } elseif {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
                lappend first_stages [$inst getName]
            }
        }
    }
}
set second_stages [dict create]
foreach first $first_stages {
    set found {}
    set nets [list [[[$stitch_block findInst $first] findITerm QN] getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            if {[single_arc_master [$inst getMaster]]} {
                lappend nets [[signal_iterm $inst OUTPUT] getNet]
            } elseif {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
                lappend found [$inst getName]
            }
        }
    }
    if {[llength $found] == 1 && [lindex $found 0] ni $first_stages} {
        dict set second_stages $first [lindex $found 0]
    }
}
set glued [dict values $second_stages]
set region_flops {}
foreach flop $flops {
    if {[lindex $flop 0] ni $glued} {
        lappend region_flops $flop
    }
}

# Regions
# Chain lengths differ by one flop at most.
set region_count [llength $region_flops]
set sizes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend sizes [expr {$region_count / $chain_count + ($chain < $region_count % $chain_count ? 1 : 0)}]
}
set regions [split_region $region_flops $sizes]

# Ports go to regions from west to east, so each chain starts and ends near its pins.
set port_bits {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bit [expr {$first_bit + $chain}]
    set pin_box [[$stitch_block findBTerm "scan_in\[$bit\]"] getBBox]
    lappend port_bits [list $bit [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
}
set port_bits [lsort -integer -index 1 $port_bits]
set regions [lsort -command {apply {{a b} {
    set ax [tcl::mathop::+ {*}[lmap flop $a {lindex $flop 1}]]
    set bx [tcl::mathop::+ {*}[lmap flop $b {lindex $flop 1}]]
    expr {$ax * [llength $b] < $bx * [llength $a] ? -1 : $ax * [llength $b] > $bx * [llength $a] ? 1 : 0}
}}} $regions]

# Order
# Each region is walked away from its pins in its west half and back in its
# east half, so that both ends of the chain lie on the pin side.
set chains {}
foreach region $regions port $port_bits {
    lassign $port bit pin_x pin_y
    set ys [lmap flop $region {lindex $flop 2}]
    set mean_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    set pin_below [expr {$pin_y <= $mean_y}]
    set by_x [lsort -integer -index 1 $region]
    set half [expr {[llength $by_x] / 2}]
    set order [concat \
        [serpentine [lrange $by_x 0 [expr {$half - 1}]] $pin_below] \
        [serpentine [lrange $by_x $half end] [expr {!$pin_below}]]]
    set names {}
    foreach flop $order {
        set name [lindex $flop 0]
        lappend names $name
        if {[dict exists $second_stages $name]} {
            lappend names [dict get $second_stages $name]
        }
    }
    if {[lindex $names end] in $first_stages} {
        set names [concat [lrange $names 0 end-2] [lindex $names end] [lindex $names end-1]]
    }
    lappend chains $bit $names
}

# Stitch
set inversions [dict create]
dict for {bit names} $chains {
    set inverted 0

    # The scan-in port may reach the chain through port buffers.
    set net [[$stitch_block findBTerm "scan_in\[$bit\]"] getNet]
    while {1} {
        set loads [net_loads $net]
        if {[llength $loads] == 0} break
        set inst [[lindex $loads 0] getInst]
        if {[llength $loads] > 1 || ![single_arc_master [$inst getMaster]]} {
            error "scan stitch: scan_in\[$bit\] already drives logic"
        }
        if {[string match INV* [[$inst getMaster] getName]]} {
            incr inverted
        }
        set net [[signal_iterm $inst OUTPUT] getNet]
    }

    foreach name $names {
        set inst [$stitch_block findInst $name]
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $stitch_block "$name.scan_out"]
            $output connect $net
        }
        incr inverted
    }

    # The RTL ties scan_out low, maybe through port buffers. The last cell before
    # the tie takes the chain's last QN, and the tie goes once nothing else uses it.
    set port [$stitch_block findBTerm "scan_out\[$bit\]"]
    set input_term $port
    set tied [$port getNet]
    while {1} {
        set driver [net_driver $tied]
        if {$driver eq "NULL"} {
            error "scan stitch: scan_out\[$bit\] has no driver to replace"
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match TIE* $master_name]} break
        if {![single_arc_master [$inst getMaster]]} {
            error "scan stitch: scan_out\[$bit\] is driven by $master_name, not by a tie"
        }
        if {[string match INV* $master_name]} {
            incr inverted
        }
        set input_term [signal_iterm $inst INPUT]
        set tied [$input_term getNet]
    }
    $input_term disconnect
    $input_term connect $net
    if {[llength [net_loads $tied]] == 0 && [llength [$tied getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $tied
    }
    dict set inversions $bit $inverted
}

# Partition chains pass from the top-level ports to a bank pin, maybe through
# port buffers.
set partition_chains {}
foreach bterm [$stitch_block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit] || $bit >= $first_bit} continue
    set net [$bterm getNet]
    set found 0
    while {!$found} {
        set loads [net_loads $net]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend partition_chains [list $bit [$inst getName] [[[lindex $loads 0] getMTerm] getName]]
            set found 1
        } elseif {[single_arc_master [$inst getMaster]]} {
            set net [[signal_iterm $inst OUTPUT] getNet]
        } else {
            break
        }
    }
    if {!$found} {
        error "scan stitch: scan_in\[$bit\] reaches no partition pin"
    }
}

# Chain description for the scan shift simulation
# The clock tree step puts the flops in leaf order and writes scan_chains.txt
# again, from the stitch's own copy, which stays as the placed database's.
set chain_file [file join $::env(FLOW_BUILD) scan_chains_stitch.txt]
set channel [open $chain_file w]
puts $channel "# $level scan chains, written by flow/scan/stitch.tcl"
puts $channel "# chain BIT FLOPS INVERSIONS: scan_out\[BIT\] gives scan_in\[BIT\] after FLOPS shifts, inverted if INVERSIONS is odd"
puts $channel "# flop BIT POSITION INSTANCE: position 0 is next to scan_in, names without Verilog escapes"
puts $channel "# partition BIT INSTANCE PIN: the top-level chain bit runs through that partition pin"
foreach bit [lsort -integer [dict keys $chains]] {
    set names [dict get $chains $bit]
    puts $channel "chain $bit [llength $names] [dict get $inversions $bit]"
    set position 0
    foreach name $names {
        puts $channel "flop $bit $position [string map {\\ {}} $name]"
        incr position
    }
}
foreach entry [lsort -integer -index 0 $partition_chains] {
    puts $channel "partition [join $entry { }]"
}
close $channel
file copy -force $chain_file [file join $::env(FLOW_BUILD) scan_chains.txt]

# Lengths
set lengths [lmap {bit names} $chains {llength $names}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set wire 0
dict for {bit names} $chains {
    lassign [scan_center [$stitch_block findInst [lindex $names 0]]] last_x last_y
    foreach name [lrange $names 1 end] {
        lassign [scan_center [$stitch_block findInst $name]] x y
        set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
        set last_x $x
        set last_y $y
    }
}
puts [format "scan stitch: %d flops in %d chains of %s flops, spread %.1f%%, %.0f um between flops, chain file %s" \
    $flop_count $chain_count [join $lengths /] [expr {100.0 * ($longest - $shortest) / $longest}] \
    [expr {double($wire) / $stitch_dbu}] $chain_file]
if {$longest > $chain_limit} {
    puts "scan stitch: warning: the longest chain holds $longest flops, over the limit of $chain_limit"
}
