# Floorplan, scan and clock tree targets of a level (env CHECK_LEVEL, CHECK_DB, CHECK_SETTINGS, CHECK_CHAINS,
# CHECK_STAGE, CHECK_HOLD_CELLS_MAX at the final stage, and CHECK_BANK_DB for dir_slice)

set project_root [file dirname [file dirname [file normalize [info script]]]]

# Inputs
# Anything missing is an error, so the run fails instead of passing quietly.
foreach name {CHECK_LEVEL CHECK_DB CHECK_SETTINGS CHECK_CHAINS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "check_targets: $name is not set"
    }
}
set level $::env(CHECK_LEVEL)
if {$level ni {dir_bank dir_slice}} {
    error "check_targets: no targets for level $level"
}
foreach path [list $::env(CHECK_DB) $::env(CHECK_SETTINGS) $::env(CHECK_CHAINS)] {
    if {![file readable $path]} {
        error "check_targets: cannot read $path"
    }
}
set stage place
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) ne ""} {
    set stage $::env(CHECK_STAGE)
}
if {$stage ni {place cts final}} {
    error "check_targets: CHECK_STAGE $stage is not place, cts or final"
}
if {$stage eq "final"} {
    if {![info exists ::env(CHECK_HOLD_CELLS_MAX)] || ![string is digit -strict $::env(CHECK_HOLD_CELLS_MAX)]} {
        error "check_targets: the final stage needs CHECK_HOLD_CELLS_MAX, the most hold repair cells allowed"
    }
    set hold_cells_max $::env(CHECK_HOLD_CELLS_MAX)
}
set limits_file $project_root/signoff/$level.limits.toml
if {![file readable $limits_file]} {
    error "check_targets: cannot read $limits_file"
}

# The flow's settings are read in an interpreter of their own, so that they
# cannot overwrite this script's variables. The halo around the banks has a
# name of its own at the top.
set settings [interp create]
$settings eval [list source $::env(CHECK_SETTINGS)]
set halo_name [expr {$level eq "dir_bank" ? "macro_halo" : "bank_halo"}]
foreach name [list max_route_layer $halo_name] {
    if {![$settings eval [list info exists $name]]} {
        error "check_targets: $::env(CHECK_SETTINGS) does not set $name"
    }
}
set max_route_layer [$settings eval {set max_route_layer}]
set macro_halo [$settings eval [list set $halo_name]]
interp delete $settings

set db [odb::read_db [odb::dbDatabase_create] $::env(CHECK_DB)]
set block [[$db getChip] getBlock]
if {[$block getName] ne $level} {
    error "check_targets: $::env(CHECK_DB) holds [$block getName], not $level"
}
set dbu [[$db getTech] getDbUnitsPerMicron]

set failures 0
proc report {name passed text} {
    global failures
    if {!$passed} {
        incr failures
    }
    puts [format "%-4s %-14s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Cells and macros
set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
if {[llength $cells] == 0} {
    error "check_targets: $::env(CHECK_DB) holds no standard cells"
}

# Utilization
# Each partition starts at 53% of its core, counting standard cells, taps and
# macros (implementation plan, Floorplan). Timing repair adds buffers later, so
# the bound holds for the floorplan and global placement databases.
if {$level eq "dir_bank" && $stage ne "place"} {
    puts "NOTE utilization    not judged on the $stage database, where repair cells count; CI holds it at global placement"
} elseif {$level eq "dir_bank"} {
    set used 0.0
    foreach inst [concat $cells $macros] {
        set master [$inst getMaster]
        set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set utilization [expr {100.0 * $used / ([microns [$core dx]] * [microns [$core dy]])}]
    report utilization [expr {$utilization >= 50.0 && $utilization <= 56.0}] \
        [format "%.1f%% of the core (53%% planned, 50%% to 56%% accepted)" $utilization]
}

# Outline
# The slice is a rectangle about 1.2 times as wide as tall (implementation plan, Floorplan).
if {$level eq "dir_slice"} {
    set ratio [expr {double([$die dx]) / [$die dy]}]
    report outline [expr {$ratio >= 1.15 && $ratio <= 1.25}] \
        [format "%.1f x %.1f um, ratio %.3f (1.15 to 1.25)" [microns [$die dx]] [microns [$die dy]] $ratio]
}

# Macro placement
# SRAM pins are all on the macro's west edge, so the macros stand R0 or MY.
# North banks stand R0 and south banks MX, so that their pins face the spine.
set allowed [expr {$level eq "dir_bank" ? {R0 MY} : {R0 MX}}]
set wrong {}
set outside {}
foreach inst $macros {
    if {[$inst getOrient] ni $allowed} {
        lappend wrong "[$inst getName] [$inst getOrient]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [$inst getName]
    }
}
set expected_macros [expr {$level eq "dir_bank" ? 3 : 4}]
report orientation [expr {[llength $wrong] == 0 && [llength $macros] == $expected_macros}] \
    "[llength $macros] macros of $expected_macros, allowed [join $allowed { }][expr {[llength $wrong] ? ", wrong: [join $wrong {, }]" : ""}]"
report macro_inside [expr {[llength $outside] == 0}] \
    "[expr {[llength $macros] - [llength $outside]}] of [llength $macros] macros inside the core[expr {[llength $outside] ? ", outside: [join $outside {, }]" : ""}]"

# Keep-outs
# Every macro needs a hard keep-out as wide as the flow's halo, as a hard
# placement blockage over the macro and its halo or as an instance halo. Fixed
# cells such as taps are judged at once, the others once they are legalized,
# because global placement still lets cells overlap the macros.
set halo [expr {round($macro_halo * $dbu)}]
set hard_blockages {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0.0} {
        lappend hard_blockages [$blockage getBBox]
    }
}
set row_origins [dict create]
foreach row [$block getRows] {
    set origin [$row getOrigin]
    dict set row_origins [lindex $origin 1] [list [lindex $origin 0] [[$row getSite] getWidth]]
}
set legal 1
foreach inst $cells {
    set box [$inst getBBox]
    if {![dict exists $row_origins [$box yMin]]} {
        set legal 0
        break
    }
    lassign [dict get $row_origins [$box yMin]] row_x site_width
    if {([$box xMin] - $row_x) % $site_width != 0} {
        set legal 0
        break
    }
}
set unreserved {}
set intruders {}
foreach macro $macros {
    set box [$macro getBBox]
    set left [expr {max([$core xMin], [$box xMin] - $halo)}]
    set bottom [expr {max([$core yMin], [$box yMin] - $halo)}]
    set right [expr {min([$core xMax], [$box xMax] + $halo)}]
    set top [expr {min([$core yMax], [$box yMax] + $halo)}]
    set reserved 0
    set instance_halo [$macro getHalo]
    if {$instance_halo ne "NULL"} {
        set reserved [expr {[$instance_halo xMin] >= $halo && [$instance_halo yMin] >= $halo && [$instance_halo xMax] >= $halo && [$instance_halo yMax] >= $halo}]
    }
    foreach blockage $hard_blockages {
        if {[$blockage xMin] <= $left && [$blockage yMin] <= $bottom && [$blockage xMax] >= $right && [$blockage yMax] >= $top} {
            set reserved 1
        }
    }
    if {!$reserved} {
        lappend unreserved [$macro getName]
    }
    foreach inst $cells {
        if {!$legal && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
        set cell [$inst getBBox]
        if {[$cell xMax] > $left && [$cell xMin] < $right && [$cell yMax] > $bottom && [$cell yMin] < $top} {
            lappend intruders "[$inst getName] near [$macro getName]"
        }
    }
}
foreach first $macros {
    foreach second $macros {
        if {[string compare [$first getName] [$second getName]] >= 0} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMax] + $halo > [$b xMin] && [$b xMax] + $halo > [$a xMin] && [$a yMax] + $halo > [$b yMin] && [$b yMax] + $halo > [$a yMin]} {
            lappend intruders "[$first getName] near [$second getName]"
        }
    }
}
report keep_out [expr {[llength $unreserved] == 0 && [llength $intruders] == 0}] \
    [format "%.2f um halo reserved on %d of %d macros%s, %d %s within it%s" $macro_halo \
        [expr {[llength $macros] - [llength $unreserved]}] [llength $macros] \
        [expr {[llength $unreserved] ? " (not on [join $unreserved {, }])" : ""}] \
        [llength $intruders] [expr {$legal ? "cells or macros" : "fixed cells or macros, the rest not legalized yet,"}] \
        [expr {[llength $intruders] ? ": [join [lrange $intruders 0 4] {, }]" : ""}]]

# Channels
# Channels between partitions are at most 12 um wide, to match the LLC slice
# pitch (implementation plan, Floorplan).
if {$level eq "dir_slice"} {
    set widths {}
    foreach first $macros {
        foreach second $macros {
            if {[string compare [$first getName] [$second getName]] >= 0} continue
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]} {
                lappend widths [microns [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]]
            } elseif {[$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend widths [microns [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]]
            }
        }
    }
    set widest [expr {[llength $widths] ? [tcl::mathfunc::max {*}$widths] : 1e9}]
    set narrowest [expr {[llength $widths] ? [tcl::mathfunc::min {*}$widths] : -1e9}]
    report channels [expr {[llength $widths] >= 4 && $widest <= 12.0 && $narrowest > 0.0}] \
        [format "%d channels between neighbouring partitions, %.2f to %.2f um (at most 12)" [llength $widths] $narrowest $widest]
}

# Pin sides
# Partition pins sit only on the spine edge, which is the bank's south edge as
# drawn. At the top, requests enter west, responses leave east, and clock,
# reset, scan and test ports sit on the south edge toward the test controller.
proc pin_side {bterm} {
    global die
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMin] <= [$die yMin]} {
                lappend sides south
            } elseif {[$box yMax] >= [$die yMax]} {
                lappend sides north
            } elseif {[$box xMin] <= [$die xMin]} {
                lappend sides west
            } elseif {[$box xMax] >= [$die xMax]} {
                lappend sides east
            } else {
                lappend sides inside
            }
        }
    }
    if {[llength $sides] == 0} {
        return unplaced
    }
    return [lindex [lsort -unique $sides] 0]
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {$level eq "dir_bank"} {
        set wanted south
    } elseif {[regexp {^req_} $name]} {
        set wanted west
    } elseif {[regexp {^rsp_} $name]} {
        set wanted east
    } else {
        set wanted south
    }
    set side [pin_side $bterm]
    if {$side ne $wanted} {
        lappend misplaced "$name $side"
    }
    incr counted
}
report pin_sides [expr {[llength $misplaced] == 0}] \
    "[expr {$counted - [llength $misplaced]}] of $counted ports on their edge[expr {[llength $misplaced] ? ", wrong: [join [lrange $misplaced 0 5] {, }]" : ""}]"

# Routing layers
# Partitions route M1 to M6 and the top to M7 (the locked limits, [routing]
# top_layer). The flow's settings and every pin must stay within it.
set channel [open $limits_file]
set limits_text [read $channel]
close $channel
if {![regexp -line {^\s*top_layer\s*=\s*"(M\d+)"} $limits_text -> limit_layer]} {
    error "check_targets: $limits_file gives no top_layer"
}
set limit_level [[[$db getTech] findLayer $limit_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit_level} {
                lappend high_pins "[$bterm getName] [$layer getName]"
            }
        }
    }
}
report route_layers [expr {$max_route_layer eq $limit_layer && [llength $high_pins] == 0}] \
    "flow routes up to $max_route_layer, limit $limit_layer, [llength $high_pins] pins above it"

# SLVT share
# SLVT cells stay within 28% of the cells, for the chiplet's leakage budget
# (implementation plan, Clock, reset and power). Taps and other cells without
# signal pins are left out of the count.
set slvt 0
set logic 0
foreach inst $cells {
    set master [$inst getMaster]
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals == 0} continue
    incr logic
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set share [expr {$logic ? 100.0 * $slvt / $logic : 0.0}]
report slvt_share [expr {$logic > 0 && $share <= 28.0}] [format "%d of %d cells, %.1f%% (at most 28%%)" $slvt $logic $share]

# Scan chains
# Every flop is on a chain, no chain holds more than 400 flops and all chains
# of the slice are within 10% of each other (implementation plan, Test).
proc single_arc {inst} {
    set master [$inst getMaster]
    if {![regexp {^(BUF|CKINV|HB|INV)} [$master getName]]} {
        return 0
    }
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    return [expr {$signals == 2}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Scan successors of a net, through buffers and inverters: SI pins of scan
# flops and scan-out ports, each with the inverters passed on the way.
proc scan_successors {net} {
    set found {}
    set nets [list [list $net 0]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets entry]
        lassign $entry net inverters
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inverters]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} {
                lappend found [list flop [$inst getName] $inverters]
            } elseif {[single_arc $inst]} {
                set inverting [regexp {^(CK)?INV} [[$inst getMaster] getName]]
                lappend nets [list [output_net $inst] [expr {$inverters + $inverting}]]
            }
        }
    }
    return $found
}

# {bit flops end inversions} for one chain, with end the scan-out port reached
# or an error text. Every SDFH flop inverts, since it has only QN.
proc trace_chain {chip_block bit} {
    set port [$chip_block findBTerm "scan_in\[$bit\]"]
    if {$port eq "NULL"} {
        return [list $bit {} "no port scan_in\[$bit\]" 0]
    }
    set net [$port getNet]
    set flops {}
    set inversions 0
    set seen [dict create]
    while {1} {
        set next [scan_successors $net]
        if {[llength $next] != 1} {
            return [list $bit $flops "[llength $next] scan successors after [expr {[llength $flops] ? [lindex $flops end] : "the port"}]" $inversions]
        }
        lassign [lindex $next 0] kind name inverters
        incr inversions $inverters
        if {$kind eq "port"} {
            if {$name ne "scan_out\[$bit\]"} {
                return [list $bit $flops "ends on $name" $inversions]
            }
            return [list $bit $flops ok $inversions]
        }
        if {[dict exists $seen $name]} {
            return [list $bit $flops "loops at $name" $inversions]
        }
        dict set seen $name 1
        lappend flops $name
        incr inversions
        set net [[[$chip_block findInst $name] findITerm QN] getNet]
    }
}

proc level_chains {chip_block bits} {
    set chains {}
    foreach bit $bits {
        lappend chains [trace_chain $chip_block $bit]
    }
    return $chains
}

proc chain_problems {chip_block chains} {
    set problems {}
    set on_chain [dict create]
    foreach chain $chains {
        lassign $chain bit flops end
        if {$end ne "ok"} {
            lappend problems "chain $bit: $end"
        }
        foreach flop $flops {
            dict set on_chain $flop 1
        }
    }
    foreach inst [$chip_block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[string match SDFH* $master_name] && ![dict exists $on_chain [$inst getName]]} {
            lappend problems "[$inst getName] on no chain"
        } elseif {[regexp {^(DFF|DH|DL|ASYNC)} $master_name]} {
            lappend problems "[$inst getName] is a $master_name"
        }
    }
    return $problems
}

set own_bits [expr {$level eq "dir_bank" ? {0 1 2 3 4 5 6} : {28 29 30 31 32 33 34 35}}]
set chains [level_chains $block $own_bits]
set problems [chain_problems $block $chains]
set lengths [lmap chain $chains {llength [lindex $chain 1]}]
report chains [expr {[llength $problems] == 0}] \
    "[llength $chains] chains of [join $lengths /] flops[expr {[llength $problems] ? ", [llength $problems] problems: [join [lrange $problems 0 4] {; }]" : ", every flop on one"}]"

# Chain order
# The chain file of the same database must give every chain flop by flop and
# with the traced inversion parity, and at the top the partition pin of every
# bank chain. A line that does not parse stops the check.
proc read_chain_file {path} {
    set counts [dict create]
    set inversions [dict create]
    set flops [dict create]
    set partitions [dict create]
    set channel [open $path]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[regexp {^chain (\d+) (\d+) (\d+)$} $line -> bit count inverted] && ![dict exists $counts $bit]} {
            dict set counts $bit $count
            dict set inversions $bit $inverted
            dict set flops $bit {}
        } elseif {[regexp {^flop (\d+) (\d+) (\S+)$} $line -> bit position name] && [dict exists $flops $bit]
                  && $position == [llength [dict get $flops $bit]]} {
            dict lappend flops $bit $name
        } elseif {[regexp {^partition (\d+) (\S+) (\S+)$} $line -> bit inst pin] && ![dict exists $partitions $bit]} {
            dict set partitions $bit "$inst $pin"
        } else {
            close $channel
            error "check_targets: $path line $number not understood: $line"
        }
    }
    close $channel
    return [list $counts $inversions $flops $partitions]
}

# Partition pin that scan_in[bit] of the top reaches through port buffers
proc partition_pin {chip_block bit} {
    set net [[$chip_block findBTerm "scan_in\[$bit\]"] getNet]
    while {$net ne "NULL"} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            return "[llength $loads] loads"
        }
        set inst [[lindex $loads 0] getInst]
        if {[[$inst getMaster] isBlock]} {
            return "[$inst getName] [[[lindex $loads 0] getMTerm] getName]"
        }
        if {![single_arc $inst]} {
            return "[$inst getName], a [[$inst getMaster] getName]"
        }
        set net [output_net $inst]
    }
    return "an open net"
}

lassign [read_chain_file $::env(CHECK_CHAINS)] described_counts described_inversions described_flops described_partitions
set order_misses {}
foreach chain $chains {
    lassign $chain bit flops end inversions
    if {![dict exists $described_counts $bit]} {
        lappend order_misses "chain $bit is not in the chain file"
        continue
    }
    set count [dict get $described_counts $bit]
    set expected [dict get $described_flops $bit]
    if {[llength $expected] != $count} {
        lappend order_misses "chain $bit: the file gives $count flops and lists [llength $expected]"
        continue
    }
    set found [lmap flop $flops {string map {\\ {}} $flop}]
    set compared [expr {max($count, [llength $found])}]
    set position 0
    while {$position < $compared && [lindex $expected $position] eq [lindex $found $position]} {
        incr position
    }
    if {$position < $compared} {
        set expected_name [expr {$position < $count ? [lindex $expected $position] : "scan_out\[$bit\]"}]
        set found_name [expr {$position < [llength $found] ? [lindex $found $position] : ($end eq "ok" ? "scan_out\[$bit\]" : "no flop, $end")}]
        lappend order_misses "chain $bit, $count flops described and [llength $found] traced: position $position expected $expected_name, found $found_name"
    } elseif {($inversions - [dict get $described_inversions $bit]) % 2 != 0} {
        lappend order_misses "chain $bit: [dict get $described_inversions $bit] inversions described and $inversions traced, so the polarity differs"
    }
}
set traced_bits [lmap chain $chains {lindex $chain 0}]
foreach bit [dict keys $described_counts] {
    if {$bit ni $traced_bits} {
        lappend order_misses "chain $bit of the file is not a chain of $level"
    }
}
set partition_bits {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit] && $bit ni $own_bits} {
        lappend partition_bits $bit
    }
}
foreach bit [lsort -integer $partition_bits] {
    set found [string map {\\ {}} [partition_pin $block $bit]]
    if {![dict exists $described_partitions $bit]} {
        lappend order_misses "partition $bit is not in the chain file, traced to $found"
    } elseif {$found ne [dict get $described_partitions $bit]} {
        lappend order_misses "partition $bit: expected [dict get $described_partitions $bit], found $found"
    }
}
foreach bit [dict keys $described_partitions] {
    if {$bit ni $partition_bits} {
        lappend order_misses "partition $bit of the file has no scan_in port at $level"
    }
}
report chain_order [expr {[llength $order_misses] == 0}] \
    "[llength $chains] chains[expr {[llength $partition_bits] ? " and [llength $partition_bits] partition pins" : ""}] against $::env(CHECK_CHAINS)[expr {[llength $order_misses] ? ", [llength $order_misses] differ" : ", all as described"}]"
foreach miss $order_misses {
    puts "     $miss"
}

# The banks' chains come from the bank's own database.
set slice_lengths $lengths
if {$level eq "dir_slice"} {
    if {![info exists ::env(CHECK_BANK_DB)] || ![file readable $::env(CHECK_BANK_DB)]} {
        error "check_targets: dir_slice needs CHECK_BANK_DB, the placed dir_bank database, for the slice-wide balance"
    }
    set bank_block [[[odb::read_db [odb::dbDatabase_create] $::env(CHECK_BANK_DB)] getChip] getBlock]
    set bank_chains [level_chains $bank_block {0 1 2 3 4 5 6}]
    set bank_problems [chain_problems $bank_block $bank_chains]
    set bank_lengths [lmap chain $bank_chains {llength [lindex $chain 1]}]
    report bank_chains [expr {[llength $bank_problems] == 0}] \
        "dir_bank chains of [join $bank_lengths /] flops, taken four times[expr {[llength $bank_problems] ? ", [llength $bank_problems] problems" : ""}]"
    set slice_lengths [concat $lengths $bank_lengths]
}
set longest [tcl::mathfunc::max {*}$slice_lengths]
set shortest [tcl::mathfunc::min {*}$slice_lengths]
report chain_length [expr {$longest <= 400}] "longest chain $longest flops (at most 400)"
set spread [expr {$longest ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
report chain_balance [expr {$spread <= 10.0}] \
    [format "%s chains from %d to %d flops, spread %.1f%% (at most 10%%)" \
        [expr {$level eq "dir_bank" ? "bank" : "slice"}] $shortest $longest $spread]

# A chain that ends on a synchronizer's first stage would load it with the scan-out port.
set first_stages {}
if {$level eq "dir_slice"} {
    set nets [list [[$block findBTerm rst_n] getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            if {[single_arc $inst]} {
                lappend nets [output_net $inst]
            } elseif {[[$iterm getMTerm] getName] eq "D"} {
                lappend first_stages [$inst getName]
            }
        }
    }
    set ending {}
    foreach chain $chains {
        if {[lindex $chain 1 end] in $first_stages} {
            lappend ending "chain [lindex $chain 0]"
        }
    }
    report sync_stage [expr {[llength $first_stages] > 0 && [llength $ending] == 0}] \
        "[llength $first_stages] first stages behind rst_n, [llength $ending] chains end on one"
}

# Clock delay chains
# From the clock tree on, no clock net passes more than two buffers or
# inverters in series without a branch. A cell continues the run when it
# drives exactly one load and that load is again a buffer or an inverter. The
# clock nets are those that the tree marks, followed through buffers,
# inverters and clock gates.
proc run_successor {inst} {
    set net [output_net $inst]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return NULL
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1 || ![single_arc [lindex $loads 0]]} {
        return NULL
    }
    return [lindex $loads 0]
}

if {$stage ne "place"} {
    set clock_nets [dict create]
    set repeaters [dict create]
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend nets $net
        }
    }
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $clock_nets [$net getName]]} continue
        dict set clock_nets [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[single_arc $inst]} {
                dict set repeaters [$inst getName] $inst
                lappend nets [output_net $inst]
            } elseif {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend nets [output_net $inst]
            }
        }
    }
    if {[dict size $clock_nets] == 0} {
        error "check_targets: $::env(CHECK_DB) has no clock net, so its clock tree cannot be checked"
    }

    set continued [dict create]
    dict for {name inst} $repeaters {
        set next [run_successor $inst]
        if {$next ne "NULL"} {
            dict set continued [$next getName] 1
        }
    }
    set long_runs {}
    set longest_run {}
    dict for {name inst} $repeaters {
        if {[dict exists $continued $name]} continue
        set run [list $inst]
        while {[llength $run] <= [dict size $repeaters] && [set next [run_successor [lindex $run end]]] ne "NULL"} {
            lappend run $next
        }
        if {[llength $run] > [llength $longest_run]} {
            set longest_run $run
        }
        if {[llength $run] > 2} {
            lappend long_runs "[llength $run] from [[lindex $run 0] getName]"
        }
    }
    report clock_runs [expr {[llength $longest_run] > 0 && [llength $long_runs] == 0}] \
        "[dict size $clock_nets] clock nets with [dict size $repeaters] buffers and inverters, longest run [llength $longest_run] (at most 2)[expr {[llength $long_runs] ? ", runs over 2: [join $long_runs {, }]" : ""}]"
    if {[llength $longest_run] > 0} {
        puts "     longest run: [join [lmap inst $longest_run {format "%s %s" [$inst getName] [[$inst getMaster] getName]}] {, }]"
    } else {
        puts "     no buffer or inverter on a clock net, so no clock tree is built"
    }
}

# Hold repair cells
# repair_timing names the buffers that it adds for hold holdN, and the flow
# frees the HB delay cells for hold repair alone, so either marks a hold cell.
# Spare cells are counted but not judged.
proc by_master {counts} {
    if {[dict size $counts] == 0} {
        return ""
    }
    set sorted [lsort -stride 2 -index 1 -integer -decreasing $counts]
    return ": [join [lmap {master count} $sorted {string cat "$count $master"}] {, }]"
}

if {$stage eq "final"} {
    set hold_masters [dict create]
    set spare_masters [dict create]
    set hold_cells 0
    set spare_cells 0
    foreach inst $cells {
        set master_name [[$inst getMaster] getName]
        if {[string match spare_* [$inst getName]]} {
            dict incr spare_masters $master_name
            incr spare_cells
        } elseif {[regexp {^hold\d+$} [$inst getName]] || [regexp {^HB\d+xp67_} $master_name]} {
            dict incr hold_masters $master_name
            incr hold_cells
        }
    }
    report hold_cells [expr {$hold_cells <= $hold_cells_max}] \
        "$hold_cells cells from hold repair (at most $hold_cells_max)[by_master $hold_masters]"
    puts [format "NOTE %-14s %s" spare_cells "$spare_cells instances named spare_*, not judged[by_master $spare_masters]"]
}

puts "check_targets: $level, $failures failed"
if {$failures > 0} {
    exit 1
}
