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
# Each kept register's start slack: the worst setup slack of the paths that
# it launches and the worst hold slack at its data input, for the choice of
# leaves below.
set start_launch_slack [dict create]
set start_capture_hold [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    dict set start_launch_slack $name [get_property [get_pins $name/QN] slack_max]
    set hold [get_property [get_pins $name/D] slack_min]
    set scan_hold [get_property [get_pins $name/SI] slack_min]
    if {[string is double -strict $scan_hold] && (![string is double -strict $hold] || $scan_hold < $hold)} {
        set hold $scan_hold
    }
    dict set start_capture_hold $name $hold
}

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
# Clock
# Each new register hangs on a leaf of the ungated register tree that clocks
# no port register, so that the port registers' spread stays as it was and the
# new register gets its neighbours' clock arrival. Run 27 let the new flops
# stay where their cones put them and took the leaf of the nearest kept flop,
# up to 93 um from its buffer: the clock slew at the new flops reached 241 ps
# at TT. Run 36 put them inside their leaf's sink cloud: leaf 12, a BUFx12f
# whose kept sinks reach 28 um from it, took 11 at the far end of the cloud,
# and the slew there reached 68.0 ps at TT (limit 60); run 36 also put 11 on
# the leaf that launches the start's worst setup path, which then arrived
# 8.7 ps later. Run 38 put the flops within 8 um across of their buffers:
# leaf 12's slew still reached 60.6 ps at its farthest kept sink (31.8 ps at
# the start), as the rerouted leaf carried 13 new sinks on its way there,
# and leaf 14 (kept sinks 22 um away) went from 34.3 to 52.3 ps, while the
# compact leaves of the BIST controller's stretch stayed under 44 ps with 13
# each.
# So a leaf takes new flops only if its kept sinks lie within
# $leaf_span_limit um of its buffer and its kept registers launch no path with
# less than $leaf_setup_guard_ps ps of setup slack at the start (more load
# delays its clock), and the open leaves take as many new flops each, give or
# take one. The hold slack that each leaf's
# kept registers capture with at the start (data or scan input) is printed:
# every leaf has scan paths at 14 to 20 ps, so it closes none. A flop goes
# within $leaf_reach_x um across and $leaf_reach_y um up or down of its
# leaf's buffer.
set port_leaves [dict create]
foreach name $port_registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
        dict set port_leaves [$net getName] 1
    }
}
set leaf_reach_x 8.0
set leaf_reach_y 2.2
set leaf_span_limit 20.0
set leaf_setup_guard_ps 45.0
proc finite_or {value fallback} {
    if {[string is double -strict $value] && $value < 1e30 && $value > -1e30} {
        return $value
    }
    return $fallback
}
set leaves [dict create]
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [dict exists $port_leaves [$net getName]]} continue
    lassign [iterm_center $driver] x y
    set sinks 0
    set launch 1e9
    set hold 1e9
    set span 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] ne "CLK" || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
        set name [[$iterm getInst] getName]
        incr sinks
        set launch [expr {min($launch, [finite_or [dict get $start_launch_slack $name] 1e9])}]
        set hold [expr {min($hold, [finite_or [dict get $start_capture_hold $name] 1e9])}]
        lassign [iterm_center $iterm] sink_x sink_y
        set span [expr {max($span, abs($sink_x - $x) + abs($sink_y - $y))}]
    }
    if {$sinks == 0 || ![ungated_tree_net $net clk]} continue
    set span [expr {$span / double($dbu)}]
    set verdict open
    if {$span > $leaf_span_limit} {
        set verdict "closed (kept sinks too far)"
    } elseif {$launch < $leaf_setup_guard_ps} {
        set verdict "closed (launch slack)"
    }
    puts [format "eco: leaf %s, buffer %s at %.1f %.1f um, %d kept sinks within %.1f um, launch setup slack %.1f ps, capture hold slack %.1f ps: %s" \
        [$net getName] [[[$driver getInst] getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        $sinks $span $launch $hold $verdict]
    if {$verdict ne "open"} continue
    set reach_x [expr {round($leaf_reach_x * $dbu)}]
    set reach_y [expr {round($leaf_reach_y * $dbu)}]
    set box [list [expr {max($x - $reach_x, $spine_left)}] [expr {max($y - $reach_y, $spine_bottom)}] \
        [expr {min($x + $reach_x, $spine_right)}] [expr {min($y + $reach_y, $spine_top)}]]
    dict set leaves [$net getName] [dict create net $net box $box used 0]
}
if {[dict size $leaves] == 0} {
    error "eco: no leaf of the register tree may take the new flops"
}
# Each open leaf takes the even share; the remainder goes one a leaf to the
# flops left over once every leaf holds its share.
set leaf_share [expr {[llength $new_registers] / [dict size $leaves]}]
set leaf_limit $leaf_share
puts "eco: [dict size $leaves] leaves of the register tree may take new flops, $leaf_share or [expr {$leaf_share + 1}] each"
proc box_distance {box x y} {
    lassign $box x0 y0 x1 y1
    return [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
}
# Flops nearest to an open leaf choose first.
set wishes {}
foreach name $new_registers {
    lassign [[$block findInst [db_name $name]] getLocation] x y
    set nearest 1e18
    dict for {leaf entry} $leaves {
        set nearest [expr {min($nearest, [box_distance [dict get $entry box] $x $y])}]
    }
    lappend wishes [list $name $x $y $nearest]
}
set clock_moves {}
set flop_boxes [dict create]
set placed_count 0
foreach wish [lsort -real -index 3 $wishes] {
    lassign $wish name x y
    if {$placed_count == $leaf_share * [dict size $leaves]} {
        # Every leaf holds its share: the rest take one more each.
        set leaf_limit [expr {$leaf_share + 1}]
    }
    incr placed_count
    set best ""
    set best_distance 1e18
    dict for {leaf entry} $leaves {
        if {[dict get $entry used] >= $leaf_limit} continue
        set distance [box_distance [dict get $entry box] $x $y]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no leaf net left for $name"
    }
    dict set leaves $best used [expr {[dict get $leaves $best used] + 1}]
    set inst [$block findInst [db_name $name]]
    [$inst findITerm CLK] connect [dict get $leaves $best net]
    lassign [dict get $leaves $best box] x0 y0 x1 y1
    $inst setLocation [expr {min(max($x, $x0), $x1)}] [expr {min(max($y, $y0), $y1)}]
    dict set flop_boxes $inst [dict get $leaves $best box]
    lappend clock_moves "$name $best [format %.1f [expr {$best_distance / double($dbu)}]]"
}

# The cones follow the flops, between them and the kept cells that they read.
for {set round 0} {$round < 8} {incr round} {
    foreach inst $added_cells {
        if {[dict exists $flop_boxes $inst]} continue
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[llength [$net getITerms]] > 24} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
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

# Spread by free area
# The spine is cut into bins of four rows by forty sites. The new cells may
# fill a bin up to $bin_fill of its area, counting the kept cells other than
# fill and decap, and each goes to the nearest bin with room left, a flop
# only inside its leaf's box while the box has room. The spine is 62 to 75%
# full outside the BIST controller's stretch (x = 40 to 90 um, 42 to 53%) and
# the east end of the reply register (x = 140 to 170 um, 41 to 44%). Run 30
# opened half of each bin's free room instead; the reply cones then filled
# x = 100 to 110 um to 78%, and its detailed route stalled near 1,000
# violations.
set bin_fill 0.66
proc spread_cells {cells} {
    global block dbu spine_left spine_right spine_bottom spine_top bin_fill flop_boxes
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set bin_w [expr {40 * $site_width}]
    set bin_h [expr {4 * $row_height}]
    set columns [expr {($spine_right - $spine_left) / $bin_w + 1}]
    set rows [expr {($spine_top - $spine_bottom) / $bin_h + 1}]
    set moving [dict create]
    foreach inst $cells {
        dict set moving $inst 1
    }
    set room [dict create]
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            dict set room "$column $row" [expr {$bin_fill * $bin_w * $bin_h}]
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]] || [dict exists $moving $inst]} continue
        lassign [$inst getLocation] x y
        if {$y < $spine_bottom || $y > $spine_top} continue
        set key "[expr {($x - $spine_left) / $bin_w}] [expr {($y - $spine_bottom) / $bin_h}]"
        if {[dict exists $room $key]} {
            dict set room $key [expr {[dict get $room $key] - double([$master getWidth]) * [$master getHeight]}]
        }
    }
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        lassign [$inst getLocation] x y
        set home_column [expr {($x - $spine_left) / $bin_w}]
        set home_row [expr {($y - $spine_bottom) / $bin_h}]
        set box {}
        if {[dict exists $flop_boxes $inst]} {
            set box [dict get $flop_boxes $inst]
        }
        set chosen ""
        foreach pass {inside anywhere} {
            if {$pass eq "inside" && $box eq {}} continue
            for {set reach 0} {$reach < $columns && $chosen eq ""} {incr reach} {
                set best ""
                set best_distance 1e18
                for {set column [expr {$home_column - $reach}]} {$column <= $home_column + $reach} {incr column} {
                    for {set row [expr {$home_row - $reach}]} {$row <= $home_row + $reach} {incr row} {
                        set key "$column $row"
                        if {![dict exists $room $key] || [dict get $room $key] < $area} continue
                        set center_x [expr {$spine_left + $column * $bin_w + $bin_w / 2}]
                        set center_y [expr {$spine_bottom + $row * $bin_h + $bin_h / 2}]
                        if {$pass eq "inside" && [box_distance $box $center_x $center_y] > 0} continue
                        set distance [expr {abs($center_x - $x) + abs($center_y - $y)}]
                        if {$distance < $best_distance} {
                            set best $key
                            set best_distance $distance
                        }
                    }
                }
                set chosen $best
            }
            if {$chosen ne ""} break
        }
        if {$chosen eq ""} {
            error "eco: no room left in the spine for [$inst getName]"
        }
        dict set room $chosen [expr {[dict get $room $chosen] - $area}]
        lassign $chosen column row
        set low_x [expr {$spine_left + $column * $bin_w}]
        set low_y [expr {$spine_bottom + $row * $bin_h}]
        $inst setLocation [expr {min(max($x, $low_x), $low_x + $bin_w - [$master getWidth])}] \
            [expr {min(max($y, $low_y), $low_y + $bin_h - [$master getHeight])}]
    }
}
set flops_first [dict keys $flop_boxes]
foreach inst $added_cells {
    if {![dict exists $flop_boxes $inst]} {
        lappend flops_first $inst
    }
}
spread_cells $flops_first
set xs [lmap inst $added_cells {lindex [$inst getLocation] 0}]
set ys [lmap inst $added_cells {lindex [$inst getLocation] 1}]
set window [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
puts "eco: new cells placed in [lmap value $window {expr {$value / double($dbu)}}] um"
foreach inst $added_cells {
    $inst setPlacementStatus PLACED
}
dict for {leaf entry} $leaves {
    puts "eco: leaf $leaf takes [dict get $entry used] new flops"
}

# Scan enable
# The new flops take the scan enable net of a nearby kept flop, a leaf of the
# scan enable tree, so that the rest of that tree keeps its wires. At run
# 30's placement the nearest kept flop alone gave one leaf 20 new loads
# (fanout 42), so each leaf takes at most $enable_limit of them.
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
set enable_limit 6
set enable_use [dict create]
proc enable_open {inst} {
    global enable_use enable_limit
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set name [$net getName]
    return [expr {![dict exists $enable_use $name] || [dict get $enable_use $name] < $enable_limit}]
}
foreach name $new_registers {
    set inst [$block findInst [db_name $name]]
    set nearest [lindex [nearest_kept {*}[$inst getLocation] enable_open] 0]
    set net [[$nearest findITerm SE] getNet]
    dict incr enable_use [$net getName]
    [$inst findITerm SE] connect $net
}

# Loads on kept buffer trees
# A new cell that reads a kept register whose output the flow buffered (the
# spine reset, for one) is put on the net of that buffer tree nearest to it,
# not on the register's own net. At run 30's placement two new loads on the
# spine reset register's own net took 30 ps of estimated setup from the
# reset paths to the clock gates. Hold buffers are delays, not a tree, and
# are not followed; nor are the ECO's own buffers, whose outputs would
# otherwise be offered to their own inputs (in run 34 six buffers of the
# copied cones read their own outputs, and sign-off's equivalence and loop
# checks failed).
proc buffer_tree_nets {net} {
    set found [list $net]
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![string match BUFx* $master] || [string match hold* [$inst getName]] || [dict exists $::added_set $inst]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found [$output getNet]
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $found
}
set added_set [dict create]
foreach inst $added_cells {
    dict set added_set $inst 1
}
set tree_moves 0
foreach inst $added_cells {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [dict exists $added_set [$driver getInst]] || ![sequential_inst [$driver getInst]]} continue
        set tree [buffer_tree_nets $net]
        if {[llength $tree] < 2} continue
        lassign [iterm_center $iterm] x y
        set best $net
        set best_distance 1e18
        foreach candidate $tree {
            lassign [iterm_center [$candidate getFirstOutput]] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
        if {$best ne $net} {
            $iterm disconnect
            $iterm connect $best
            incr tree_moves
        }
    }
}
puts "eco: $tree_moves new loads moved onto kept buffer trees"

# Scan
# The new flops join the spine chains nearest to them, split into groups by
# place so that each chain grows by about the same count and no chain passes
# its limit.
set chains [read_chain_file $start_chains]
set chain_limit 400
set spine_bits [lsort -integer [dict keys [dict get $chains chains]]]
set group_count 5
# The new flops, in order of x, make $group_count groups; each group joins
# the spine chain that passes nearest to its middle, one group a chain.
set by_x [lsort -integer -index 1 [lmap name $new_registers {list $name [lindex [[$block findInst [db_name $name]] getLocation] 0]}]]
set group_size [expr {int(ceil([llength $by_x] / double($group_count)))}]
set scan_records {}
set free_bits $spine_bits
for {set group_index 0} {$group_index < $group_count} {incr group_index} {
    set group [lmap entry [lrange $by_x [expr {$group_index * $group_size}] [expr {($group_index + 1) * $group_size - 1}]] {lindex $entry 0}]
    if {[llength $group] == 0} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach name $group {
        lassign [[$block findInst [db_name $name]] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set gx [expr {$sum_x / [llength $group]}]
    set gy [expr {$sum_y / [llength $group]}]
    # Insert after the chain's flop nearest the group, never after its last.
    set bit ""
    set after 0
    set nearest 1e18
    foreach candidate $free_bits {
        set flops [dict get $chains chains $candidate flops]
        if {[llength $flops] + [llength $group] > $chain_limit} continue
        for {set position 0} {$position < [llength $flops] - 1} {incr position} {
            lassign [[$block findInst [db_name [lindex $flops $position]]] getLocation] x y
            set distance [expr {abs($x - $gx) + abs($y - $gy)}]
            if {$distance < $nearest} {
                set bit $candidate
                set after $position
                set nearest $distance
            }
        }
    }
    if {$bit eq ""} {
        error "eco: no spine chain has room for [llength $group] more flops"
    }
    set free_bits [lsearch -all -inline -not -exact $free_bits $bit]
    set flops [dict get $chains chains $bit flops]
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
# nets' extracted parasitics. In run 26 the new flops hung on leaves far
# from them, hold came out 26 ps under its estimate, and run 27 repaired hold
# with a 35 ps margin: 368 hold buffers, which the trail's flop-to-flop
# stages and the scan links took, and which crowded the spine. With the new
# flops inside their leaves' sink clouds the launch and capture clocks of the
# new paths share their leaves' estimate error, so the margin is 15 ps (14
# hold buffers in run 32, against 253 at 35 ps in run 31) and the second
# round mends what the route leaves.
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
set hold_margin_ps 15
set_dont_use [get_lib_cells $slvt_cells]
repair_timing -hold -hold_margin $hold_margin_ps -max_utilization $max_repair_utilization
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

# Kept clock wiring
# In run 36, 17 kept clock nets (the register tree's root net and three leaves
# of port registers among them) crossed new cells on M1 or M2 and were routed
# again below, which moved their delays. Fill and decap under a kept clock
# net's M1 or M2 wiring or vias therefore stay where they are, so that no new
# cell is put there. The leaves that take new flops are routed again anyway.
proc wire_shapes {wire layers} {
    set path_itr [odb::dbWirePathItr]
    set wire_path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set shapes {}
    $path_itr begin $wire
    while {[$path_itr getNextPath $wire_path]} {
        while {[$path_itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layer [[$via getBottomLayer] getName]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            if {$layer ni $layers} continue
            lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set clock_spans [dict create]
set protected_clock_nets 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || ([$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]])} continue
    if {[dict exists $leaves [$net getName]] && [dict get $leaves [$net getName] used] > 0} continue
    incr protected_clock_nets
    foreach shape [wire_shapes $wire {M1 M2}] {
        lassign $shape x0 y0 x1 y1
        for {set row [expr {$y0 / $site_height}]} {$row * $site_height < $y1} {incr row} {
            dict lappend clock_spans $row [list $x0 $x1]
        }
    }
}
puts "eco: fill under the M1 and M2 wiring of $protected_clock_nets kept clock nets stays"
proc under_clock_wiring {inst} {
    global clock_spans site_height
    set box [$inst getBBox]
    for {set row [expr {[$box yMin] / $site_height}]} {$row * $site_height < [$box yMax]} {incr row} {
        if {![dict exists $clock_spans $row]} continue
        foreach span [dict get $clock_spans $row] {
            lassign $span low high
            if {$high > [$box xMin] && $low < [$box xMax]} {
                return 1
            }
        }
    }
    return 0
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
        if {[dict exists $wanted "[expr {$x / $clear_x}] [expr {$y / $clear_y}]"] && ![under_clock_wiring $inst]} {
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
# Kept wires over the new cells
# A scan flop has pins and obstructions on M2, and every cell has its pins on
# M1. A kept wire or via that crosses a new cell there leaves shorts that the
# router must mend round the cell; in run 28 such shorts were among the
# 1,122 violations that it could not clear. Such kept nets lose their wires
# too, and are laid again: run 32, which did so, had 759 violations after its
# third iteration, and run 33, the same ECO without it, 1,200.
set cell_rows [dict create]
foreach inst $added_cells {
    set box [$inst getBBox]
    set layers {M1}
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set layers {M1 M2}
    }
    for {set row [expr {[$box yMin] / $site_height}]} {$row * $site_height < [$box yMax]} {incr row} {
        dict lappend cell_rows $row [list [$box xMin] [$box xMax] $layers]
    }
}
set touched_set [dict create]
foreach name $touched {
    dict set touched_set $name 1
}
set path_itr [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set cleared_nets {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $touched_set [$net getName]] || [$net getSigType] in {POWER GROUND}} continue
    set crossing 0
    $path_itr begin $wire
    while {!$crossing && [$path_itr getNextPath $wire_path]} {
        while {!$crossing && [$path_itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layer [[$via getBottomLayer] getName]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            if {$layer ni {M1 M2}} continue
            set x0 [$shape xMin]
            set x1 [$shape xMax]
            for {set row [expr {[$shape yMin] / $site_height}]} {$row * $site_height < [$shape yMax] && !$crossing} {incr row} {
                if {![dict exists $cell_rows $row]} continue
                foreach span [dict get $cell_rows $row] {
                    lassign $span low high layers
                    if {$x1 > $low && $x0 < $high && $layer in $layers} {
                        set crossing 1
                        break
                    }
                }
            }
        }
    }
    if {$crossing} {
        lappend cleared_nets [$net getName]
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $cleared_nets] kept nets crossed new cells on M1 or M2 and are routed again"
set cleared_clock_nets [lsearch -all -inline -glob $cleared_nets clknet_*]
puts "eco: [llength $cleared_clock_nets] of them clock nets: $cleared_clock_nets"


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
puts $channel "nets_cleared [llength $cleared_nets] [lsort $cleared_nets]"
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
