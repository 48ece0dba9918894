# Release 1.2 ECO of the routed top: the BIST failure record
# We copy the new registers and the fan-in cones that reach them, or that they
# now feed, from the synthesis of the patched RTL into release 1.1's routed
# database. Every cell of the start keeps its place; only fill and decap give
# way to the new cells.
source $::env(FLOW_ROOT)/flow/common/openroad.tcl
source $flow_root/flow/common/backend.tcl
source $flow_root/flow/dir_slice/setup.tcl
source $flow_root/eco/netlist.tcl

set start_db $::env(ECO_START)
set start_chains $::env(ECO_START_CHAINS)
set patched_netlist $::env(ECO_NETLIST)
set record_dir $build_dir/reports
set extra_libs [dict create ss $bank_build/views/dir_bank_slow.lib ff $bank_build/views/dir_bank_fast.lib]
open_built_stage $start_db $::env(FLOW_SDC) $extra_libs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer

# Start figures
set ss [sta::find_scene ss]
set ff [sta::find_scene ff]
read_corner_spefs $::env(ECO_START_SPEF) {ss ff}
reread_constraints
report_stage_timing eco_start
report_clock_tree $report_dir/eco_start_clock.txt clk
set port_registers [port_registers {clk scan_en}]
puts [format "start: setup %.1f ps at ss, hold %.1f ps at ff" \
    [expr {[sta::worst_slack_scene $ss max] * 1e12}] [expr {[sta::worst_slack_scene $ff min] * 1e12}]]

# Guides of the kept routing
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_layer_adjustment
global_route -start_incremental
set before [eco_snapshot]

# Patched netlist
set patched [read_flat_netlist $patched_netlist]
set new_registers {}
foreach name [dict keys [dict get $patched cells]] {
    set master [dict get $patched cells $name master]
    if {[string match DFF* $master] && [$block findInst [db_name $name]] eq "NULL"} {
        lappend new_registers $name
    }
}
set new_registers [lsort $new_registers]
puts "eco: [llength $new_registers] registers of the patched RTL are new"
if {[llength $new_registers] == 0} {
    error "eco: the patched netlist adds no register"
}

# Changed endpoints
# Besides the new registers, every kept register whose cone in the patched
# netlist reads a new register gets that cone. The configuration reply
# register's data bits are such registers, and bit 1 carries the new ID too.
set new_outputs [dict create]
foreach name $new_registers {
    dict set new_outputs [dict get $patched cells $name pins QN] 1
}
set endpoints $new_registers
set changed_registers {}
foreach name [dict keys [dict get $patched cells]] {
    set master [dict get $patched cells $name master]
    if {![string match DFF* $master]} continue
    if {$name in $new_registers} continue
    set cone [fanin_cone $patched [dict get $patched cells $name pins D]]
    foreach net [dict get $cone boundary] {
        if {[dict exists $new_outputs $net]} {
            lappend changed_registers $name
            break
        }
    }
}
set endpoints [concat $endpoints $changed_registers]
puts "eco: [llength $changed_registers] kept registers get a new cone: [lsort $changed_registers]"

# New registers
# Each is the scan twin of its synthesized flop, as the scan swap makes them.
set added_cells {}
foreach name $new_registers {
    set master [dict get $patched cells $name master]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
        error "eco: no scan twin for $name ($master)"
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour] [db_name $name]]
    lappend added_cells $inst
}

# Cones
# Nets at a cone's edge are the kept design's own; inside a cone every net
# and cell is new.
set cone_cells [dict create]
set net_map [dict create]
foreach name $endpoints {
    set cone [fanin_cone $patched [dict get $patched cells $name pins D]]
    foreach cell [dict get $cone cells] {
        dict set cone_cells $cell 1
    }
}
set cell_count 0
foreach cell [lsort [dict keys $cone_cells]] {
    set master [[ord::get_db] findMaster [dict get $patched cells $cell master]]
    set inst [odb::dbInst_create $block $master eco_diag_[incr cell_count]]
    dict set cone_cells $cell $inst
    lappend added_cells $inst
}
proc mapped_net {net} {
    global patched block net_map new_registers
    if {[dict exists $net_map $net]} {
        return [dict get $net_map $net]
    }
    set driver [dict get $patched drivers $net]
    lassign $driver kind cell pin
    if {$kind eq "port"} {
        error "eco: a changed cone reads port $cell directly"
    }
    set inst [$block findInst [db_name $cell]]
    if {$kind eq "cell" && $cell ni $new_registers && ![string match DFF* [dict get $patched cells $cell master]]} {
        set inst NULL
    }
    if {$inst ne "NULL"} {
        set iterm [$inst findITerm $pin]
        set db_net [$iterm getNet]
        if {$db_net eq "NULL"} {
            set db_net [odb::dbNet_create $block eco_diag_net_[dict size $net_map]]
            $iterm connect $db_net
        }
    } else {
        set db_net [odb::dbNet_create $block eco_diag_net_[dict size $net_map]]
    }
    dict set net_map $net $db_net
    return $db_net
}
foreach cell [dict keys $cone_cells] {
    set inst [dict get $cone_cells $cell]
    dict for {pin net} [dict get $patched cells $cell pins] {
        [$inst findITerm $pin] connect [mapped_net $net]
    }
}
foreach name $new_registers {
    set inst [$block findInst [db_name $name]]
    foreach pin {D QN} {
        [$inst findITerm $pin] connect [mapped_net [dict get $patched cells $name pins $pin]]
    }
}

# Kept registers take their new cones, and what fed only the old ones goes.
set removed_cells {}
set dead_nets {}
foreach name $changed_registers {
    set iterm [[$block findInst [db_name $name]] findITerm D]
    lappend dead_nets [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [mapped_net [dict get $patched cells $name pins D]]
}
while {[llength $dead_nets] > 0} {
    set dead_nets [lassign $dead_nets net_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} continue
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0} continue
    if {$driver ne "NULL" && ![sequential_inst $driver] && ![string match clk* [$driver getName]]} {
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] ni {POWER GROUND}} {
                lappend dead_nets [$input getName]
            }
        }
        lappend removed_cells "[$driver getName] [[$driver getMaster] getName]"
        odb::dbInst_destroy $driver
    }
    if {$driver eq "NULL" || [llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $added_cells] cells added, [llength $removed_cells] cells of the old cones removed"

# Places
# A new cell starts at the mean of the cells that it connects to, found over
# a few rounds since the cones chain new cells together, then is legalized
# with every kept cell locked. Fill and decap inside the new cells' box give
# way and are put back around them.
# The spine lies between the south banks' top edge and the north banks'
# bottom edge, and the new cells stay inside it.
set core [$block getCoreArea]
set spine_left [$core xMin]
set spine_right [expr {[$core xMax] - round(2.0 * $dbu)}]
set spine_bottom [$core yMin]
set spine_top [$core yMax]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] < $middle} {
        set spine_bottom [expr {max($spine_bottom, [$box yMax] + round(1.0 * $dbu))}]
    } else {
        set spine_top [expr {min($spine_top, [$box yMin] - round(1.5 * $dbu))}]
    }
}
set anchor {0 0}
set anchor_count 0
foreach inst [$block getInsts] {
    if {[string match u_bist_ctrl.* [$inst getName]]} {
        lassign [$inst getLocation] x y
        set anchor [list [expr {[lindex $anchor 0] + $x}] [expr {[lindex $anchor 1] + $y}]]
        incr anchor_count
    }
}
set anchor [list [expr {[lindex $anchor 0] / $anchor_count}] [expr {[lindex $anchor 1] / $anchor_count}]]
foreach inst $added_cells {
    $inst setLocation {*}$anchor
}
for {set round 0} {$round < 8} {incr round} {
    foreach inst $added_cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[llength [$net getITerms]] > 24} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                lassign [iterm_center $other] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count > 0} {
            set x [expr {min(max(round($sum_x / $count), $spine_left), $spine_right)}]
            set y [expr {min(max(round($sum_y / $count), $spine_bottom), $spine_top)}]
            $inst setLocation $x $y
        }
    }
}
set xs [lmap inst $added_cells {lindex [$inst getLocation] 0}]
set ys [lmap inst $added_cells {lindex [$inst getLocation] 1}]
set window [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
puts "eco: new cells placed in [lmap value $window {expr {$value / double($dbu)}}] um"
foreach inst $added_cells {
    $inst setPlacementStatus PLACED
}
# Clock
# Each new register takes the leaf net of the nearest kept flop on the
# ungated register tree, so that it gets the same clock arrival as its
# neighbours, with at most a few new sinks a leaf and never a leaf that
# clocks a port register, so that the port registers' spread and the leaves'
# delays barely move.
set leaf_limit 12
set port_set [dict create]
foreach name $port_registers {
    dict set port_set $name 1
}
set port_leaves [dict create]
foreach name $port_registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
        dict set port_leaves [$net getName] 1
    }
}
set kept_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $added_cells $inst] < 0} {
        lappend kept_flops [list $inst {*}[$inst getLocation]]
    }
}
proc nearest_kept {x y accept} {
    global kept_flops
    set best_distance 1e18
    set nearest NULL
    foreach entry $kept_flops {
        lassign $entry other other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < $best_distance && [{*}$accept $other]} {
            set best_distance $distance
            set nearest $other
        }
    }
    return [list $nearest $best_distance]
}
set leaf_use [dict create]
proc leaf_open {inst} {
    global port_leaves leaf_use leaf_limit
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set name [$net getName]
    if {[dict exists $port_leaves $name] || ![ungated_tree_net $net clk]} {
        return 0
    }
    return [expr {![dict exists $leaf_use $name] || [dict get $leaf_use $name] < $leaf_limit}]
}
set clock_moves {}
foreach name $new_registers {
    set inst [$block findInst [db_name $name]]
    lassign [nearest_kept {*}[$inst getLocation] leaf_open] nearest distance
    if {$nearest eq "NULL"} {
        error "eco: no leaf net left for $name"
    }
    set net [[$nearest findITerm CLK] getNet]
    dict incr leaf_use [$net getName]
    [$inst findITerm CLK] connect $net
    lappend clock_moves "$name [$net getName] [format %.1f [expr {$distance / double($dbu)}]]"
}

# Scan enable
# The new flops take the scan enable net of the nearest kept flop, a leaf of
# the scan enable tree, so that the rest of that tree keeps its wires.
proc any_flop {inst} {
    return 1
}
foreach name $new_registers {
    set inst [$block findInst [db_name $name]]
    set nearest [lindex [nearest_kept {*}[$inst getLocation] any_flop] 0]
    [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
}

# Scan
# The new flops join the spine chains nearest to them, split into groups by
# place so that each chain grows by about the same count and no chain passes
# its limit.
set chains [read_chain_file $start_chains]
set chain_limit 400
set spine_bits [lsort -integer [dict keys [dict get $chains chains]]]
set group_count 5
set center_x [expr {([lindex $window 0] + [lindex $window 2]) / 2}]
set center_y [expr {([lindex $window 1] + [lindex $window 3]) / 2}]
set ranked {}
foreach bit $spine_bits {
    set nearest 1e18
    foreach flop [dict get $chains chains $bit flops] {
        lassign [[$block findInst [db_name $flop]] getLocation] x y
        set nearest [expr {min($nearest, abs($x - $center_x) + abs($y - $center_y))}]
    }
    lappend ranked [list $bit $nearest]
}
set chosen [lmap entry [lrange [lsort -real -index 1 $ranked] 0 [expr {$group_count - 1}]] {lindex $entry 0}]
set by_x [lsort -integer -index 1 [lmap name $new_registers {list $name [lindex [[$block findInst [db_name $name]] getLocation] 0]}]]
set group_size [expr {int(ceil([llength $by_x] / double($group_count)))}]
set scan_records {}
set group_index -1
foreach bit $chosen {
    incr group_index
    set group [lmap entry [lrange $by_x [expr {$group_index * $group_size}] [expr {($group_index + 1) * $group_size - 1}]] {lindex $entry 0}]
    if {[llength $group] == 0} continue
    set flops [dict get $chains chains $bit flops]
    if {[llength $flops] + [llength $group] > $chain_limit} {
        error "eco: chain $bit would pass $chain_limit flops"
    }
    # Insert after the chain's flop nearest the group, never after its last.
    lassign [[$block findInst [db_name [lindex $group 0]]] getLocation] gx gy
    set after 0
    set nearest 1e18
    for {set position 0} {$position < [llength $flops] - 1} {incr position} {
        lassign [[$block findInst [db_name [lindex $flops $position]]] getLocation] x y
        set distance [expr {abs($x - $gx) + abs($y - $gy)}]
        if {$distance < $nearest} {
            set after $position
            set nearest $distance
        }
    }
    set ordered [nearest_order $group [lindex $flops $after]]
    set next_iterm [[$block findInst [db_name [lindex $flops [expr {$after + 1}]]]] findITerm SI]
    set scan_net [$next_iterm getNet]
    $next_iterm disconnect
    foreach name $ordered {
        set inst [$block findInst [db_name $name]]
        [$inst findITerm SI] connect $scan_net
        set scan_net [[$inst findITerm QN] getNet]
    }
    $next_iterm connect $scan_net
    dict set chains chains $bit flops [linsert $flops [expr {$after + 1}] {*}$ordered]
    dict set chains chains $bit added [llength $ordered]
    lappend scan_records "chain $bit: [llength $ordered] flops after [lindex $flops $after], now [llength [dict get $chains chains $bit flops]]"
}
write_chain_file $chains $build_dir/scan_chains.txt

# Repair of the new paths
# Before the route, on placement estimates, and only on what the ECO added or
# touched: the nets that the ECO left alone are marked dont_touch meanwhile,
# and for setup the kept cells too. The estimate also replaces the clock
# nets' extracted parasitics, and in the first routed trial hold came out
# 26 ps under its estimate, so hold is repaired with a 35 ps margin.
set touched_now [dict create]
foreach name [eco_touched_nets $before] {
    dict set touched_now $name 1
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $touched_now [$net getName]] && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
estimate_parasitics -placement
puts [format "eco estimate: setup %.1f ps at ss, hold %.1f ps at ff" \
    [expr {[sta::worst_slack_scene $ss max] * 1e12}] [expr {[sta::worst_slack_scene $ff min] * 1e12}]]
set_dont_use [get_lib_cells $slvt_cells]
repair_timing -hold -hold_margin 35 -max_utilization $max_repair_utilization
repair_design -slew_margin 10 -cap_margin 10 -match_cell_footprint -max_utilization $max_repair_utilization
unset_dont_use [get_lib_cells $slvt_cells]
set held_cells {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added_cells $inst] < 0 && [dict exists [lindex $before 0] [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
# Setup repair can only size and buffer new cells here, and it stops where
# that is not enough. The route's extracted timing below is the judge.
set_case_analysis 0 [get_ports scan_en]
if {[catch {repair_timing -setup -setup_margin 20 -skip_buffering -skip_buffer_removal -skip_gate_cloning \
        -max_utilization $max_repair_utilization} message]} {
    puts "eco: setup repair stopped: $message"
}
unset_case_analysis [get_ports scan_en]
puts [format "eco estimate after repair: setup %.1f ps at ss, hold %.1f ps at ff" \
    [expr {[sta::worst_slack_scene $ss max] * 1e12}] [expr {[sta::worst_slack_scene $ff min] * 1e12}]]
foreach inst $held_cells {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
set snapshot_cells [lindex $before 0]
foreach inst [$block getInsts] {
    if {![dict exists $snapshot_cells [$inst getName]] && [lsearch -exact $added_cells $inst] < 0} {
        lappend added_cells $inst
    }
}
puts "eco: [llength $added_cells] cells new after the repair"

# Legal places
eco_lock_cells
foreach inst $added_cells {
    $inst setPlacementStatus PLACED
}

# Fill and decap near a new cell give way, a few sites and rows at first
# and more where the legalizer finds no room.
proc clear_fill {cells clear_x clear_y} {
    set wanted [dict create]
    foreach inst $cells {
        lassign [$inst getLocation] x y
        for {set bin_x [expr {($x - $clear_x) / $clear_x}]} {$bin_x <= ($x + $clear_x) / $clear_x} {incr bin_x} {
            for {set bin_y [expr {($y - $clear_y) / $clear_y}]} {$bin_y <= ($y + $clear_y) / $clear_y} {incr bin_y} {
                dict set wanted "$bin_x $bin_y" 1
            }
        }
    }
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        if {[dict exists $wanted "[expr {$x / $clear_x}] [expr {$y / $clear_y}]"]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    return $removed
}
set targets [lmap inst $added_cells {$inst getLocation}]
set fill_removed 0
set legal 0
foreach scale {4 8 16} {
    foreach inst $added_cells target $targets {
        $inst setLocation {*}$target
    }
    incr fill_removed [clear_fill $added_cells [expr {round(2.0 * $scale * $dbu)}] [expr {round(0.6 * $scale * $dbu)}]]
    puts "eco: $fill_removed fill and decap cells give way"
    if {![catch {detailed_placement} message]} {
        set legal 1
        break
    }
    puts "eco: legalization failed ($message), more room is cleared"
}
if {!$legal} {
    error "eco: the new cells found no legal places"
}
eco_unlock_cells
foreach inst $added_cells {
    if {[$inst getPlacementStatus] ne "PLACED"} {
        error "eco: [$inst getName] was not placed"
    }
}


# Route the new and touched nets
# The global router keeps every other net's guides. Only the touched nets
# lose their wires, so the detailed router keeps the rest of the routing.
global_route -end_incremental -congestion_iterations 50
set touched [eco_touched_nets $before]
foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $touched] nets touched and routed again"
set fill_cells {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
fill_rows
# A kept pin can lose its access point next to the new cells (DRT-1231).
# Its net then loses its wires too, and the route starts again.
set rerouted_for_access {}
for {set attempt 0} {$attempt < 4} {incr attempt} {
    if {![catch {detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1} message]} break
    if {![regexp {DRT-1231} $message]} {
        error $message
    }
    set channel [open $::env(ECO_LOG)]
    set lines [lsearch -all -inline [split [read $channel] "\n"] {*DRT-1231*}]
    close $channel
    if {![regexp {Pin (\S+)/(\w+) does not have access point} [lindex $lines end] -> inst_name pin_name]} {
        error "eco: DRT-1231 without a pin name in $::env(ECO_LOG)"
    }
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    puts "eco: $inst_name/$pin_name has no access point, net [$net getName] is routed again"
    lappend rerouted_for_access [$net getName]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set violations [detailed_route_num_drvs]
puts "eco detailed route violations: $violations"
if {$violations > 0} {
    save_stage eco_failed
    error "$violations routing violations left after the ECO, see $report_dir/eco_drc.rpt"
}
check_supply_connections
save_stage 5_0_eco

# Record
set channel [open $record_dir/eco_changes.txt w]
puts $channel "# Cells and nets that the ECO changed, written by eco/bist_diag.tcl"
foreach inst $added_cells {
    puts $channel "added [$inst getName] [[$inst getMaster] getName] [lmap value [$inst getLocation] {expr {$value / double($dbu)}}]"
}
foreach entry $removed_cells {
    puts $channel "removed $entry"
}
puts $channel "fill_removed $fill_removed"
foreach entry $clock_moves {
    puts $channel "clock $entry"
}
foreach entry $scan_records {
    puts $channel "scan $entry"
}
puts $channel "nets_touched [llength $touched]"
close $channel

# Extracted timing after the ECO
# What this leaves under its margins is mended by eco/bist_diag_fix.tcl.
set spef_pattern $build_dir/5_0_eco_CORNER.spef
extract_corners $spef_pattern {ss ff}
read_corner_spefs $spef_pattern {ss ff}
reread_constraints
report_stage_timing 5_0_eco
report_clock_tree $report_dir/5_0_eco_clock.txt clk
puts [format "after eco: setup %.1f ps at ss, hold %.1f ps at ff" \
    [expr {[sta::worst_slack_scene $ss max] * 1e12}] [expr {[sta::worst_slack_scene $ff min] * 1e12}]]
