# dir_slice floorplan: four banks around the spine, pins, taps and power grid
source $::env(FLOW_ROOT)/flow/common/openroad.tcl
source $flow_root/flow/dir_slice/setup.tcl

read_physical [list $bank_lef]
read_timing $model_libs
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints $::env(FLOW_SDC)

# Outline
# The die is two banks and a channel in each direction, with a margin all round.
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set bank_master [$db findMaster dir_bank]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set die_width [expr {2 * $bank_width + $pair_channel + 2 * $die_margin}]
set die_height [expr {2 * $bank_height + $spine_channel + 2 * $die_margin}]
set die_width [expr {ceil($die_width / 0.432 - 1e-6) * 0.432}]
set die_height [expr {ceil($die_height / 0.54 - 1e-6) * 0.54}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $tracks_script

# Banks
# Each bank's spine edge is its own south edge, so the south pair is mirrored
# about x to face the spine. The channels are the room left between the pairs.
# Rounding the die up widens the margins, never the channels.
proc on_grid {value pitch} {
    return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}
set west_x [on_grid [expr {($die_width - 2 * $bank_width - $pair_channel) / 2.0}] 0.048]
set east_x [on_grid [expr {$west_x + $bank_width + $pair_channel}] 0.048]
set south_y [on_grid [expr {($die_height - 2 * $bank_height - $spine_channel) / 2.0}] 0.048]
set north_y [on_grid [expr {$south_y + $bank_height + $spine_channel}] 0.048]
dict for {name place} $bank_places {
    lassign $place column row orientation
    set x [expr {$column eq "west" ? $west_x : $east_x}]
    set y [expr {$row eq "south" ? $south_y : $north_y}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "dir_bank"} {
        error "unexpected macro [$inst getName] at the top"
    }
}
proc bank_box {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set pair_left [lindex [bank_box u_bank0] 2]
set pair_right [lindex [bank_box u_bank2] 0]
set spine_bottom [lindex [bank_box u_bank1] 3]
set spine_top [lindex [bank_box u_bank0] 1]
if {$pair_right - $pair_left > $pair_channel + 1e-6 || $spine_top - $spine_bottom > $spine_channel + 1e-6} {
    error "channels of [expr {$pair_right - $pair_left}] and [expr {$spine_top - $spine_bottom}] um exceed their width"
}

# Pins
proc place_pin_column {patterns layer pitch edge center} {
    global pin_depth die_width die_height
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    set names [lsort -dictionary -unique $names]
    set start [expr {$center - ([llength $names] - 1) * $pitch / 2.0}]
    set index 0
    foreach name $names {
        set along [expr {$start + $index * $pitch}]
        switch $edge {
            west { set location [list [expr {$pin_depth / 2}] $along]; set size [list $pin_depth 0.024] }
            east { set location [list [expr {$die_width - $pin_depth / 2}] $along]; set size [list $pin_depth 0.024] }
            south { set location [list $along [expr {$pin_depth / 2}]]; set size [list 0.024 $pin_depth] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# Requests on the west edge and responses on the east edge, both at the spine.
set spine_center [expr {($spine_bottom + $spine_top) / 2.0}]
place_pin_column {req_valid req_flit* req_credit} $side_pin_layer $side_pin_pitch west $spine_center
place_pin_column {rsp_valid rsp_flit* rsp_credit} $side_pin_layer $side_pin_pitch east $spine_center

# Clock and reset at the middle of the south edge, in the channel between the
# pairs, with scan inputs west of them and scan outputs east of them.
set pair_center [expr {($pair_left + $pair_right) / 2.0}]
place_pin_column {clk rst_n scan_en} $south_pin_layer $south_pin_pitch south $pair_center
set scan_width [expr {[llength [get_ports scan_in*]] * $south_pin_pitch}]
place_pin_column {scan_in*} $south_pin_layer $south_pin_pitch south \
    [expr {$pair_center - 0.5 - $scan_width / 2.0}]
place_pin_column {scan_out*} $south_pin_layer $south_pin_pitch south \
    [expr {$pair_center + 0.5 + $scan_width / 2.0}]
foreach port [get_ports *] {
    if {[[$block findBTerm [get_full_name $port]] getFirstPinPlacementStatus] eq "NONE"} {
        error "port [get_full_name $port] has no place on the die edge"
    }
}

# Keep-outs
# A hard blockage of the halo width around every bank keeps cells off its
# edges through legalization. Taps stay out of the same halo.
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    create_blockage -region [list \
        [expr {[$box xMin] / double($dbu) - $bank_halo}] [expr {[$box yMin] / double($dbu) - $bank_halo}] \
        [expr {[$box xMax] / double($dbu) + $bank_halo}] [expr {[$box yMax] / double($dbu) + $bank_halo}]]
}

# Scan flops
source $flow_root/flow/scan/swap.tcl

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $bank_halo -halo_width_y $bank_halo

# Power grid
source $flow_root/flow/dir_slice/pdn.tcl

# Report
set channel [open $report_dir/2_floorplan.txt w]
puts $channel [format "die %.3f x %.3f um, ratio %.3f" $die_width $die_height [expr {$die_width / $die_height}]]
puts $channel [format "spine channel %.3f um, pair channel %.3f um" \
    [expr {$spine_top - $spine_bottom}] [expr {$pair_right - $pair_left}]]
puts $channel [format "utilization %.1f%% (cells, taps and banks over the core)" [design_utilization]]
foreach name [dict keys $bank_places] {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    puts $channel [format "%-8s %-4s %8.3f %8.3f" $name [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
close $channel
check_supply_connections
check_supply_grid
save_stage 2_floorplan
