# Scan chain reorder by clock leaf, run once the clock tree is built
# The stitch after global placement fixed each chain's flops and its two end
# flops. Here the flops between the ends are put in leaf order, so that most
# links join two flops of one leaf and need no hold repair, and the chain
# description is written again.

set reorder_block [ord::get_db_block]
set reorder_dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set stitch_file [file join $::env(FLOW_BUILD) scan_chains_stitch.txt]
set chain_file [file join $::env(FLOW_BUILD) scan_chains.txt]

# A link that crosses leaves costs its skew in ps, twice where the capturing
# leaf is the later one, plus this much for each micron of wire.
set reorder_wire_cost 0.5

proc reorder_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc reorder_distance {a b} {
    global reorder_dbu
    expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($reorder_dbu)}
}

# Chain description
# The file gives names without Verilog escapes, so flops are found through a
# table of the design's scan flops.
set flop_insts [dict create]
foreach inst [$reorder_block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set flop_insts [string map {\\ {}} [$inst getName]] $inst
    }
}

proc reorder_inst {name} {
    global flop_insts
    if {![dict exists $flop_insts $name]} {
        error "scan reorder: flop $name of the chain file is not in the design"
    }
    return [dict get $flop_insts $name]
}

set channel [open $stitch_file]
set partition_lines {}
set chain_heads [dict create]
set chain_names [dict create]
while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) (\d+) (\d+)$} $line -> bit count inversions]} {
        dict set chain_heads $bit [list $count $inversions]
        dict set chain_names $bit {}
    } elseif {[regexp {^flop (\d+) (\d+) (\S+)$} $line -> bit position name]} {
        if {$position != [llength [dict get $chain_names $bit]]} {
            close $channel
            error "scan reorder: flop $name out of place in $stitch_file"
        }
        dict lappend chain_names $bit $name
    } elseif {[string match "partition *" $line]} {
        lappend partition_lines $line
    } elseif {![string match "#*" $line] && $line ne ""} {
        close $channel
        error "scan reorder: line not understood in $stitch_file: $line"
    }
}
close $channel
dict for {bit head} $chain_heads {
    if {[lindex $head 0] != [llength [dict get $chain_names $bit]]} {
        error "scan reorder: chain $bit lists [llength [dict get $chain_names $bit]] flops, not [lindex $head 0]"
    }
}

# Leaf and fast-corner clock arrival of every chain flop
set leaf_of [dict create]
set arrival_of [dict create]
dict for {bit names} $chain_names {
    foreach name $names {
        set inst [reorder_inst $name]
        dict set leaf_of $name [[[$inst findITerm CLK] getNet] getName]
        set pin [get_pins "[$inst getName]/CLK"]
        dict set arrival_of $name [expr {[clock_arrival_at $pin clk ff] * 1e12}]
    }
}

# Links kept as they are: a flop whose D comes straight from the flop before
# it on the chain (a synchronizer's second stage) stays behind that flop.
proc drives_data_of {first second} {
    set net [[[reorder_inst $first] findITerm QN] getNet]
    set data [[[reorder_inst $second] findITerm D] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        if {$net eq $data} {
            return 1
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                set next [[$inst findITerm Y] getNet]
                break
            }
        }
        set net $next
    }
    return 0
}

# Order of one chain: the first and last flops stay. Inside a leaf the flops
# follow the nearest neighbour, and the chain moves on to the leaf whose
# crossing costs least.
proc leaf_order {names} {
    global leaf_of arrival_of reorder_wire_cost
    set first [lindex $names 0]
    set last [lindex $names end]

    set units {}
    set unit [list $first]
    foreach name [lrange $names 1 end] {
        if {[drives_data_of [lindex $unit end] $name]} {
            lappend unit $name
        } else {
            lappend units $unit
            set unit [list $name]
        }
    }
    lappend units $unit
    set head [lindex $units 0]
    set tail [lindex $units end]
    if {[llength $units] < 3} {
        return $names
    }

    set groups [dict create]
    foreach unit [lrange $units 1 end-1] {
        dict lappend groups [dict get $leaf_of [lindex $unit 0]] $unit
    }

    set order $head
    set current [lindex $head end]
    set leaf [dict get $leaf_of $current]
    while {[dict size $groups] > 0} {
        if {![dict exists $groups $leaf]} {
            set best_cost 1e30
            set here [reorder_center [reorder_inst $current]]
            set launch [dict get $arrival_of $current]
            dict for {candidate members} $groups {
                foreach unit $members {
                    set name [lindex $unit 0]
                    set skew [expr {[dict get $arrival_of $name] - $launch}]
                    set cost [expr {abs($skew) + max(0.0, $skew) \
                        + $reorder_wire_cost * [reorder_distance $here [reorder_center [reorder_inst $name]]]}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set leaf $candidate
                    }
                }
            }
        }
        set members [dict get $groups $leaf]
        dict unset groups $leaf
        while {[llength $members] > 0} {
            set here [reorder_center [reorder_inst $current]]
            set best 0
            set best_distance 1e30
            for {set index 0} {$index < [llength $members]} {incr index} {
                set name [lindex $members $index 0]
                set distance [reorder_distance $here [reorder_center [reorder_inst $name]]]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            set unit [lindex $members $best]
            set members [lreplace $members $best $best]
            lappend order {*}$unit
            set current [lindex $unit end]
        }
    }
    lappend order {*}$tail
    return $order
}

# Rewire
# Each flop's SI moves to the QN net of its new predecessor. A buffer that
# fed only SI pins and is left without loads goes.
proc reorder_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

set crossings_before 0
set crossings_after 0
set emptied {}
dict for {bit names} $chain_names {
    set order [leaf_order $names]
    if {[lsort $order] ne [lsort $names]} {
        error "scan reorder: chain $bit lost or gained flops"
    }
    for {set index 1} {$index < [llength $names]} {incr index} {
        if {[dict get $leaf_of [lindex $names $index]] ne [dict get $leaf_of [lindex $names $index-1]]} {
            incr crossings_before
        }
        if {[dict get $leaf_of [lindex $order $index]] ne [dict get $leaf_of [lindex $order $index-1]]} {
            incr crossings_after
        }
    }
    for {set index 1} {$index < [llength $order]} {incr index} {
        set input [[reorder_inst [lindex $order $index]] findITerm SI]
        set source [[[reorder_inst [lindex $order $index-1]] findITerm QN] getNet]
        set old [$input getNet]
        if {$old eq $source} continue
        $input disconnect
        $input connect $source
        lappend emptied $old
    }
    dict set chain_names $bit $order
}

set removed 0
while {[llength $emptied] > 0} {
    set emptied [lassign $emptied net]
    if {[llength [reorder_loads $net]] > 0 || [llength [$net getBTerms]] > 0} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        incr removed
        if {$input ne "NULL"} {
            lappend emptied $input
        }
    }
    odb::dbNet_destroy $net
}

# Chain description again, in the stitch's format
set channel [open $chain_file w]
puts $channel "# [$reorder_block getName] scan chains, stitched by flow/scan/stitch.tcl and put in leaf order by flow/scan/reorder.tcl"
puts $channel "# chain BIT FLOPS INVERSIONS: scan_out\[BIT\] gives scan_in\[BIT\] after FLOPS shifts, inverted if INVERSIONS is odd"
puts $channel "# flop BIT POSITION INSTANCE: position 0 is next to scan_in, names without Verilog escapes"
puts $channel "# partition BIT INSTANCE PIN: the top-level chain bit runs through that partition pin"
foreach bit [lsort -integer [dict keys $chain_names]] {
    set order [dict get $chain_names $bit]
    puts $channel "chain $bit [join [dict get $chain_heads $bit] { }]"
    set position 0
    foreach name $order {
        puts $channel "flop $bit $position $name"
        incr position
    }
}
foreach line $partition_lines {
    puts $channel $line
}
close $channel

# Wire between flops
set wire 0.0
dict for {bit order} $chain_names {
    for {set index 1} {$index < [llength $order]} {incr index} {
        set wire [expr {$wire + [reorder_distance [reorder_center [reorder_inst [lindex $order $index-1]]] \
            [reorder_center [reorder_inst [lindex $order $index]]]]}]
    }
}
puts [format "scan reorder: %d leaf crossings before, %d after, %d buffers removed, %.0f um between flops, chain file %s" \
    $crossings_before $crossings_after $removed $wire $chain_file]
