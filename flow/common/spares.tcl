# Spare cells for metal-only changes, placed in clusters after global placement

# Plan of each level
# A cluster is a region and a fraction of its length from the region's start.
# Each level gets about 1% of its placed cells. Gates are listed with the tie
# level of all their inputs and dealt to the clusters in turn, flops last,
# and every cluster gets one tie cell of each level.
set spare_block [ord::get_db_block]
switch [$spare_block getName] {
    dir_bank {
        set spare_clusters {
            column_1 0.33  column_1 0.67
            column_2 0.33  column_2 0.67
            strip 0.3  strip 0.7
        }
        set spare_gates {
            NAND2x1_ASAP7_75t_R 12 high
            NOR2x1_ASAP7_75t_R  12 low
            INVx1_ASAP7_75t_R    8 low
            INVx2_ASAP7_75t_R    4 low
            BUFx2_ASAP7_75t_R   10 low
            AOI22x1_ASAP7_75t_R  6 low
            OAI22x1_ASAP7_75t_R  6 high
            XOR2x1_ASAP7_75t_R   4 low
            XNOR2x1_ASAP7_75t_R  2 low
        }
        set spare_flops 24
        set spare_region_finder bank_spare_regions
    }
    dir_slice {
        set spare_clusters {
            west 0.33  west 0.67
            east 0.33  east 0.67
            north 0.15  south 0.15
        }
        set spare_gates {
            NAND2x1_ASAP7_75t_R 8 high
            NOR2x1_ASAP7_75t_R  8 low
            INVx1_ASAP7_75t_R   6 low
            BUFx2_ASAP7_75t_R   6 low
            AOI22x1_ASAP7_75t_R 4 low
            OAI22x1_ASAP7_75t_R 4 high
            XOR2x1_ASAP7_75t_R  2 low
        }
        set spare_flops 10
        set spare_region_finder slice_spare_regions
    }
    default {
        error "spares: no plan for [$spare_block getName]"
    }
}
set spare_clock_port clk
set spare_enable_port scan_en
set spare_row_width 4.0

proc microns {value} {
    return [expr {$value / double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
}

proc database_units {value} {
    return [expr {round($value * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
}

proc spare_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# Keep-outs
# Each macro or block counts with the hard blockage around it, its halo.
proc spare_keepouts {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        foreach blockage [$block getBlockages] {
            if {[$blockage getMaxDensity] > 0.0} continue
            set area [$blockage getBBox]
            if {[$area xMin] <= [$box xMin] && [$area yMin] <= [$box yMin]
                && [$area xMax] >= [$box xMax] && [$area yMax] >= [$box yMax]} {
                set keepout [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
            }
        }
        lappend boxes $keepout
    }
    if {[llength $boxes] == 0} {
        error "spares: [$block getName] has no macros to find its regions by"
    }
    return $boxes
}

proc core_box {} {
    set core [[ord::get_db_block] getCoreArea]
    return [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
}

# Regions are {x0 y0 x1 y1 axis start}: the clusters of a region lie on its
# middle line along the axis, at a fraction of its length from the start end.

# Bank: the macros stand on the north edge. The strip is the band below all
# of them, and a column is the gap between two neighbours above the strip,
# less the partial blockages (hold buffer strips) along its sides.
proc bank_spare_regions {} {
    lassign [core_box] core_x0 core_y0 core_x1 core_y1
    set keepouts [lsort -integer -index 0 [spare_keepouts]]
    foreach box $keepouts {
        if {[lindex $box 3] < $core_y1} {
            error "spares: a macro at [lmap value $box {microns $value}] um does not stand on the north edge"
        }
    }
    set strip_top [tcl::mathfunc::min {*}[lmap box $keepouts {lindex $box 1}]]
    set regions [dict create strip [list $core_x0 $core_y0 $core_x1 $strip_top x low]]
    set column 0
    foreach west [lrange $keepouts 0 end-1] east [lrange $keepouts 1 end] {
        set x0 [lindex $west 2]
        set x1 [lindex $east 0]
        if {$x1 - $x0 < [database_units 4.0]} continue
        foreach blockage [[ord::get_db_block] getBlockages] {
            if {[$blockage getMaxDensity] == 0.0} continue
            set area [$blockage getBBox]
            if {[$area xMax] <= $x0 || [$area xMin] >= $x1 || [$area yMax] <= $strip_top} continue
            if {[$area xMin] <= $x0} {
                set x0 [$area xMax]
            } elseif {[$area xMax] >= $x1} {
                set x1 [$area xMin]
            }
        }
        dict set regions column_[incr column] [list $x0 $strip_top $x1 $core_y1 y low]
    }
    return $regions
}

# Top: the blocks stand in two pairs. The spine is the horizontal channel
# between the north and south blocks and the vertical gap between the west
# and east ones, and each of its four arms starts at the crossing.
proc slice_spare_regions {} {
    lassign [core_box] core_x0 core_y0 core_x1 core_y1
    set middle_x [expr {($core_x0 + $core_x1) / 2}]
    set middle_y [expr {($core_y0 + $core_y1) / 2}]
    set south_top $core_y0
    set north_bottom $core_y1
    set west_right $core_x0
    set east_left $core_x1
    foreach box [spare_keepouts] {
        lassign $box x0 y0 x1 y1
        if {$y1 <= $middle_y} {
            set south_top [expr {max($south_top, $y1)}]
        } elseif {$y0 >= $middle_y} {
            set north_bottom [expr {min($north_bottom, $y0)}]
        } else {
            error "spares: a block straddles the horizontal channel"
        }
        if {$x1 <= $middle_x} {
            set west_right [expr {max($west_right, $x1)}]
        } elseif {$x0 >= $middle_x} {
            set east_left [expr {min($east_left, $x0)}]
        } else {
            error "spares: a block straddles the vertical gap"
        }
    }
    if {$north_bottom - $south_top < [database_units 2.0] || $east_left - $west_right < [database_units 2.0]} {
        error "spares: no spine between the blocks"
    }
    return [dict create \
        west [list $core_x0 $south_top $west_right $north_bottom x high] \
        east [list $east_left $south_top $core_x1 $north_bottom x low] \
        north [list $west_right $north_bottom $east_left $core_y1 y low] \
        south [list $west_right $core_y0 $east_left $south_top y high]]
}

proc cluster_center {region fraction} {
    lassign $region x0 y0 x1 y1 axis start
    if {$axis eq "x"} {
        set along [expr {$start eq "low" ? $x0 + $fraction * ($x1 - $x0) : $x1 - $fraction * ($x1 - $x0)}]
        return [list [expr {round($along)}] [expr {($y0 + $y1) / 2}]]
    }
    set along [expr {$start eq "low" ? $y0 + $fraction * ($y1 - $y0) : $y1 - $fraction * ($y1 - $y0)}]
    return [list [expr {($x0 + $x1) / 2}] [expr {round($along)}]]
}

# Cells of a cluster in rows of at most spare_row_width, centred on the
# cluster, on the site and row grid. Legalization moves them from there.
proc arrange_cluster {insts center} {
    global spare_row_width site_width row_height
    lassign [core_box] core_x0 core_y0
    lassign $center center_x center_y
    set site [database_units $site_width]
    set row [database_units $row_height]
    set limit [database_units $spare_row_width]
    set rows {{}}
    set used 0
    foreach inst $insts {
        set width [[$inst getMaster] getWidth]
        if {$used > 0 && $used + $width > $limit} {
            lappend rows {}
            set used 0
        }
        lset rows end [concat [lindex $rows end] [list $inst]]
        incr used $width
    }
    set first_row [expr {round(($center_y - $core_y0) / double($row) - [llength $rows] / 2.0)}]
    set left [expr {$core_x0 + round(($center_x - $limit / 2.0 - $core_x0) / double($site)) * $site}]
    foreach cells $rows {
        set x $left
        set y [expr {$core_y0 + $first_row * $row}]
        foreach inst $cells {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x [[$inst getMaster] getWidth]
        }
        incr first_row
    }
}

proc box_overlaps {box other} {
    lassign $box x0 y0 x1 y1
    lassign $other u0 v0 u1 v1
    return [expr {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1}]
}

# Spare list
# One line a spare cell, with its place in um. A gate or flop counts as used
# once an input has left its cluster's ties or an output drives anything.
proc spare_state {inst} {
    set master [$inst getMaster]
    if {[string match TIE* [$master getName]]} {
        return tie
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin [$mterm getName]
        if {[$mterm getIoType] eq "OUTPUT"} {
            if {[string match SDF* [$master getName]]} continue
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                return used
            }
        } elseif {![string match SDF* [$master getName]] || $pin eq "D"} {
            if {$net eq "NULL" || ![string match spare_c*_tie_* [$net getName]]} {
                return used
            }
        }
    }
    return free
}

proc write_spare_list {file} {
    set spares [lsort -dictionary -index 0 [lmap inst [spare_instances] {list [$inst getName] $inst}]]
    if {[llength $spares] == 0} {
        error "spares: [[ord::get_db_block] getName] holds no spare cells"
    }
    set channel [open $file w]
    puts $channel [format "# %-26s %-22s %-7s %9s %9s %-6s %s" name master cluster x_um y_um orient state]
    foreach entry $spares {
        set inst [lindex $entry 1]
        regexp {^spare_(c\d+)_} [$inst getName] -> cluster
        lassign [$inst getLocation] x y
        puts $channel [format "%-28s %-22s %-7s %9.3f %9.3f %-6s %s" [$inst getName] [[$inst getMaster] getName] \
            $cluster [microns $x] [microns $y] [$inst getOrient] [spare_state $inst]]
    }
    close $channel
    return [llength $spares]
}

# Insertion
# Spare cells are made once, before the clock tree. On a database that
# already holds them this file only defines its procedures, so that a later
# session can source it for write_spare_list.
proc insert_spares {} {
    global spare_clusters spare_gates spare_flops spare_region_finder spare_clock_port spare_enable_port
    global tie_low tie_high report_dir
    set db [ord::get_db]
    set block [ord::get_db_block]
    set level [$block getName]
    set before [design_utilization]

    # Register clock and scan enable
    set clock_net [[$block findBTerm $spare_clock_port] getNet]
    set flop_masters [dict create]
    foreach iterm [$clock_net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[string match SDFH* [$master getName]]} {
            dict incr flop_masters [$master getName]
        }
    }
    if {[dict size $flop_masters] == 0} {
        error "spares: no scan flop on $spare_clock_port, so its tree is built or the scan swap was not run"
    }
    set flop_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $flop_masters] 0]
    set enable_net [[$block findBTerm $spare_enable_port] getNet]

    # Cluster centres
    set regions [$spare_region_finder]
    set centers {}
    foreach {region fraction} $spare_clusters {
        if {![dict exists $regions $region]} {
            error "spares: $level has no region $region, only [dict keys $regions]"
        }
        lappend centers [cluster_center [dict get $regions $region] $fraction]
    }
    set count [llength $centers]

    # Ties
    # The tool refuses to connect a pin to a dont_touch net, and global_connect
    # passes over dont_touch cells, so gates, ties and their nets are marked
    # only once everything, supplies too, is connected.
    set kept {}
    set members {}
    set tie_nets {}
    for {set cluster 1} {$cluster <= $count} {incr cluster} {
        set nets [dict create]
        set ties {}
        foreach {tie_level tie suffix} [list low $tie_low lo high $tie_high hi] {
            lassign $tie master_name pin
            set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_c${cluster}_tie$suffix]
            set net [odb::dbNet_create $block spare_c${cluster}_tie_$tie_level]
            [$inst findITerm $pin] connect $net
            lappend kept $inst $net
            dict set nets $tie_level $net
            lappend ties $inst
        }
        lappend tie_nets $nets
        lappend members $ties
    }

    # Gates, dealt to the clusters in turn
    set slot 0
    array set serial {}
    foreach {master_name number tie_level} $spare_gates {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        regexp {^([A-Z0-9]+?)x} $master_name -> kind
        set kind [string tolower $kind]
        for {set index 0} {$index < $number} {incr index} {
            set cluster [expr {$slot % $count}]
            set name spare_c[expr {$cluster + 1}]_${kind}_[incr serial($cluster,$kind)]
            set inst [odb::dbInst_create $block $master $name]
            set net [dict get [lindex $tie_nets $cluster] $tie_level]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $net
                }
            }
            lappend kept $inst
            lset members $cluster end+1 $inst
            incr slot
        }
    }

    # Flops
    # Spare flops take no dont_touch, because the tree builder stops on a
    # dont_touch sink (ODB-0370). SI and QN are left to the stitch.
    set master [$db findMaster $flop_master]
    for {set index 0} {$index < $spare_flops} {incr index} {
        set cluster [expr {$slot % $count}]
        set inst [odb::dbInst_create $block $master spare_c[expr {$cluster + 1}]_flop_[incr serial($cluster,flop)]]
        [$inst findITerm D] connect [dict get [lindex $tie_nets $cluster] low]
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $enable_net
        lset members $cluster end+1 $inst
        incr slot
    }
    global_connect
    foreach object $kept {
        $object setDoNotTouch 1
    }

    # Placement
    set keepouts [spare_keepouts]
    lassign [core_box] core_x0 core_y0 core_x1 core_y1
    foreach insts $members center $centers {
        arrange_cluster $insts $center
        foreach inst $insts {
            set box [$inst getBBox]
            set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$box xMin] < $core_x0 || [$box xMax] > $core_x1 || [$box yMin] < $core_y0 || [$box yMax] > $core_y1} {
                error "spares: [$inst getName] falls outside the core"
            }
            foreach keepout $keepouts {
                if {[box_overlaps $cell $keepout]} {
                    error "spares: [$inst getName] falls on a macro or its halo"
                }
            }
        }
    }

    # Report
    set masters [dict create]
    foreach inst [spare_instances] {
        dict incr masters [[$inst getMaster] getName]
    }
    dict for {name number} $masters {
        puts [format "spares: %3d %s" $number $name]
    }
    set index 0
    foreach {region fraction} $spare_clusters center $centers insts $members {
        lassign $center x y
        puts [format "spares: c%d in %s at %.2f, centre %.3f %.3f um, %d cells" [incr index] $region $fraction \
            [microns $x] [microns $y] [llength $insts]]
    }
    set written [write_spare_list $report_dir/3_gp_spares.txt]
    puts [format "spares: %d cells in %d clusters, %d flops of %s, utilization %.2f%% to %.2f%%" \
        $written $count $spare_flops $flop_master $before [design_utilization]]
}

if {[llength [spare_instances]] == 0} {
    insert_spares
} else {
    puts "spares: [llength [spare_instances]] spare cells already in [$spare_block getName]"
}
