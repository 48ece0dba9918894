# dir_bank floorplan: outline, macros, pins, taps and power grid
source $::env(FLOW_ROOT)/flow/common/openroad.tcl
source $flow_root/flow/dir_bank/setup.tcl

read_physical
read_timing
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints $::env(FLOW_SDC)

# Area to place
# The floorplan is sized for the scan netlist, so each flop counts at its scan twin's size.
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match DFFHQN* [$master getName]]} {
        incr flops
    }
}
proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set scan_area [expr {$flops * ([master_area SDFHx1_ASAP7_75t_L] - [master_area DFFHQNx1_ASAP7_75t_L])}]

# Outline
# Solve for the die height that gives the target utilization, with the width
# tied to it by the slice ratio. Taps are counted from the rows they will fill.
set width_offset [expr {($slice_ratio - 1.0) * ($slice_channel + 2 * $slice_margin) / 2.0}]
set tap_area_each [master_area $tap_cell]
set low 50.0
set high 400.0
while {$high - $low > 0.01} {
    set die_height [expr {($low + $high) / 2.0}]
    set die_width [expr {$slice_ratio * $die_height + $width_offset}]
    set core_width [expr {$die_width - 2 * $core_margin}]
    set core_height [expr {$die_height - 2 * $core_margin}]
    set rows [expr {$core_height / $row_height}]
    set tap_area [expr {$rows * (2 + $core_width / $tap_distance) * $tap_area_each}]
    set needed [expr {($cell_area + $scan_area + $tap_area + $macro_area) / $target_utilization}]
    if {$core_width * $core_height > $needed} {
        set high $die_height
    } else {
        set low $die_height
    }
}

# Width on the M5 track and site grid, height on whole row pairs
set die_width [expr {ceil($die_width / 0.432) * 0.432}]
set die_height [expr {ceil($die_height / 0.54) * 0.54}]
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
puts [format "cells %.1f um2, scan %.1f um2 (%d flops), macros %.1f um2" $cell_area $scan_area $flops $macro_area]
puts [format "die %.3f x %.3f um" $die_width $die_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top]
source $tracks_script

# Macros
# P0 and P1 are the two 256x128 private-tier macros, taken in name order, and S
# is the 64x256 shared-tier macro. All stand on the north edge, away from the spine.
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort $found]
}
proc macro_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
set private_macros [instances_of fakeram_256x128]
set shared_macros [instances_of fakeram7_64x256]
if {[llength $private_macros] != 2 || [llength $shared_macros] != 1} {
    error "expected two fakeram_256x128 and one fakeram7_64x256, found $private_macros $shared_macros"
}
lassign $private_macros p0 p1
set s [lindex $shared_macros 0]
lassign [macro_size fakeram_256x128] private_width private_height
lassign [macro_size fakeram7_64x256] shared_width shared_height

# The two logic columns share what the three macros leave of the width. The
# first serves the pins of P0 and P1, the second those of S, with equal bit counts.
set column_width [expr {($core_right - $core_margin - 2 * $private_width - $shared_width) / 2.0}]
set p1_left [expr {round(($core_margin + $private_width + $column_width) / $site_width) * $site_width}]
set s_left [expr {$core_right - $shared_width}]

# The macros' M4 pins land on M4 tracks only when the macro's y is a multiple
# of the track pitch, so it is rounded down to one to stay inside the core.
proc below_on_track {y} {
    return [expr {floor($y / 0.048 + 1e-6) * 0.048}]
}
set private_bottom [below_on_track [expr {$core_top - $private_height}]]
set shared_bottom [below_on_track [expr {$core_top - $shared_height}]]
place_macro -macro_name $p0 -orientation MY -location [list $core_margin $private_bottom]
place_macro -macro_name $p1 -orientation R0 -location [list $p1_left $private_bottom]
place_macro -macro_name $s -orientation R0 -location [list $s_left $shared_bottom]

# Hold buffer room
# Each macro input needs about 50 ps of hold, so a strip along every pin edge
# is kept at low density for the buffers that hold repair adds later.
proc keep_pin_strip {inst_name side} {
    global hold_strip hold_strip_density macro_halo
    set box [[[ord::get_db_block] findInst $inst_name] getBBox]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set left [expr {[$box xMin] / double($dbu)}]
    set right [expr {[$box xMax] / double($dbu)}]
    set bottom [expr {[$box yMin] / double($dbu) - $macro_halo}]
    set top [expr {[$box yMax] / double($dbu)}]
    if {$side eq "east"} {
        set region [list [expr {$right + $macro_halo}] $bottom [expr {$right + $macro_halo + $hold_strip}] $top]
    } else {
        set region [list [expr {$left - $macro_halo - $hold_strip}] $bottom [expr {$left - $macro_halo}] $top]
    }
    create_blockage -region $region -max_density $hold_strip_density
}
keep_pin_strip $p0 east
keep_pin_strip $p1 west
keep_pin_strip $s west

# Pins
# Requests enter at the west end of the spine edge and responses leave at the
# east end. Clock, reset, BIST and scan sit in the middle, between them.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return [lsort -dictionary -unique $names]
}
proc place_pin_row {names left} {
    global pin_layer pin_pitch pin_depth
    set x [expr {round($left / 0.048) * 0.048 + 0.012}]
    foreach name $names {
        place_pin -pin_name $name -layer $pin_layer -location [list $x [expr {$pin_depth / 2.0}]] \
            -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
        set x [expr {$x + $pin_pitch}]
    }
    return $x
}
set request_pins [port_names {req_valid req_op* req_addr* req_core* req_tag* req_inject req_credit}]
set middle_pins [port_names {clk rst_n parity_error bist_* scan_*}]
set response_pins [port_names {rsp_valid rsp_flit* lane_credit}]
set request_end [place_pin_row $request_pins [expr {$core_margin + $pin_end_margin}]]
set middle_left [expr {($die_width - [llength $middle_pins] * $pin_pitch) / 2.0}]
set middle_end [place_pin_row $middle_pins $middle_left]
set response_left [expr {$die_width - $core_margin - $pin_end_margin - [llength $response_pins] * $pin_pitch}]
place_pin_row $response_pins $response_left
if {$request_end > $middle_left || $middle_end > $response_left} {
    error "pin groups overlap on the spine edge"
}
foreach port [get_ports *] {
    set bterm [$block findBTerm [get_full_name $port]]
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [get_full_name $port] has no place on the spine edge"
    }
}

# Keep-outs
# A hard blockage of the halo width around every macro keeps cells off its
# edges through legalization. Taps stay out of the same halo.
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    create_blockage -region [list \
        [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
        [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
}

# Scan flops
source $flow_root/flow/scan/swap.tcl

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid
source $flow_root/flow/dir_bank/pdn.tcl

# Report
set channel [open $report_dir/2_floorplan.txt w]
puts $channel [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height \
    [expr {$core_right - $core_margin}] [expr {$core_top - $core_margin}]]
puts $channel [format "utilization %.1f%% (cells, taps and macros over the core)" [design_utilization]]
foreach name [list $p0 $p1 $s] {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    puts $channel [format "%-40s %-4s %8.3f %8.3f" $name [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
close $channel
check_supply_connections
check_supply_grid
save_stage 2_floorplan
