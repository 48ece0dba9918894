# Clock tree, routing and hand-off procedures shared by both levels

# A session after the tree reads the SDC with the tree marked as built, so
# that every port budget takes its reference pin from the propagated latency.
proc open_built_stage {db sdc {extra_libs {}} {corners {ss ff}}} {
    read_timing $extra_libs $corners
    read_db $db
    set_parasitic_rc
    set ::clock_tree_built 1
    read_constraints $sdc
    set_propagated_clock [all_clocks]
    apply_dont_use
}

# A placed database under another abstract of a hardened block: its DEF is
# written in a session of its own and read back under the new LEF.
proc export_def {odb def} {
    exec openroad -no_init -no_splash -exit << "read_db $odb\nwrite_def $def\n"
    if {![file exists $def]} {
        error "$def was not written"
    }
}

# Sign-off wants a buffer between every switching input port and its logic.
# An input whose net reaches anything but buffers gets one buffer beside its
# pin, which takes over all the loads.
proc buffer_bare_inputs {master_name skip} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $skip} continue
        set net [$bterm getNet]
        set loads [$net getITerms]
        set bare 0
        foreach iterm $loads {
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set bare 1
            }
        }
        if {!$bare} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set stem [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
        set buffer [new_buffer $master_name ${stem}_port_buffer \
            [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        set buffered [odb::dbNet_create $block ${stem}_buffered]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $buffered
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffered
        puts "input [$bterm getName] now drives [$buffer getName] alone"
    }
}

# An output whose driver is anything but a buffer gets one buffer beside its
# pin, which drives the port alone.
proc buffer_bare_outputs {master_name} {
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        set net [$bterm getNet]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]
            && [llength [$net getITerms]] == 1} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set stem [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
        set buffer [new_buffer $master_name ${stem}_port_buffer \
            [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        set inner [odb::dbNet_create $block ${stem}_unbuffered]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
        puts "output [$bterm getName] now driven by [$buffer getName]"
    }
}

# Supply pins of new cells and every row filled
proc fill_rows {} {
    global fill_cells
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
}

# Clock pins of the SRAM macros or partitions, taken off the clock net before
# the tree is built, as {iterm net} pairs.
proc detach_clock_pins {masters pin_name} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $masters} continue
        set iterm [$inst findITerm $pin_name]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "[$inst getName]/$pin_name is not on a clock net"
        }
        lappend detached [list $iterm $net]
        $iterm disconnect
    }
    return $detached
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A net is on the free-running tree when buffers alone lead back to the clock port.
proc ungated_tree_net {net port_name} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set bterms [$net getBTerms]
        foreach bterm $bterms {
            if {[$bterm getName] eq $port_name} {
                return 1
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]] && ![string match clkbuf* [$inst getName]]} {
            return 0
        }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input $iterm
            }
        }
        if {$input eq "" || [$input getNet] eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

# Nets of the free-running tree, from the root buffer down to the leaves
proc free_running_nets {port_name} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        if {[ungated_tree_net $net $port_name]} {
            lappend found $net
        }
    }
    return $found
}

proc driver_pin {net} {
    set driver [$net getFirstOutput]
    return [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
}

proc clock_arrival_at {pin clock_name corner} {
    sta::worst_slack_cmd max
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    return [dict get $arrivals $clock_name $corner]
}

# Each detached pin gets a buffer of its own beside it. A feeder buffer at the
# driver of a free-running tree net drives the wire to it, so that the long
# wire loads neither the tree net nor the pin. The net is the one whose
# arrival, through both buffers, comes nearest to the registers' mean latency
# less the advance. Feeder and pin buffer are the only buffers in series
# between the tree net's branching driver and the pin.
proc hang_clock_pins {detached clock_name port_name buffer_master feeder_master corner {advance_ps 0}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    set feeder_cell [[ord::get_db] findMaster $feeder_master]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set nets [free_running_nets $port_name]
    if {[llength $nets] == 0} {
        error "no net of the free-running $port_name tree found"
    }
    estimate_parasitics -placement
    lassign [::clock_arrival::measure $clock_name] name pins means
    set target [expr {[dict get $means $corner] - $advance_ps * 1e-12}]
    set hung {}
    foreach pair $detached {
        lassign $pair iterm old_net
        set inst [$iterm getInst]
        set stem [string map {. _} [$inst getName]]
        set buffer [odb::dbInst_create $block $master ${stem}_clkbuf]
        set net [odb::dbNet_create $block ${stem}_clk]
        $net setSigType CLOCK
        $iterm connect $net
        [$buffer findITerm Y] connect $net
        set feeder [odb::dbInst_create $block $feeder_cell ${stem}_clkfeed]
        set feed_net [odb::dbNet_create $block ${stem}_clkfeed_net]
        $feed_net setSigType CLOCK
        [$feeder findITerm Y] connect $feed_net
        [$buffer findITerm A] connect $feed_net

        # Beside the pin, outside the macro
        lassign [iterm_center $iterm] x y
        set box [$inst getBBox]
        set step [expr {2 * $dbu}]
        set x [expr {$x <= [$box xMin] ? $x - $step - [$master getWidth] : $x + $step}]
        $buffer setLocation $x [expr {min($y, [$box yMax] - 2 * $dbu)}]
        $buffer setPlacementStatus PLACED

        # Every net is tried in place, with the feeder beside its driver.
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        set best ""
        set best_error 1e30
        foreach candidate $nets {
            lassign [[[$candidate getFirstOutput] getInst] getLocation] driver_x driver_y
            $feeder setLocation [expr {$driver_x + $step}] $driver_y
            $feeder setPlacementStatus PLACED
            [$feeder findITerm A] disconnect
            [$feeder findITerm A] connect $candidate
            estimate_parasitics -placement
            set error_value [expr {abs([clock_arrival_at $pin $clock_name $corner] - $target)}]
            if {$error_value < $best_error} {
                set best $candidate
                set best_error $error_value
            }
        }
        lassign [[[$best getFirstOutput] getInst] getLocation] driver_x driver_y
        $feeder setLocation [expr {$driver_x + $step}] $driver_y
        [$feeder findITerm A] disconnect
        [$feeder findITerm A] connect $best
        lappend hung [list $iterm $best]
    }
    estimate_parasitics -placement
    foreach pair $hung {
        lassign $pair iterm feed
        set inst [$iterm getInst]
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        puts [format "%s/%s hangs on %s: %.1f ps against a target of %.1f ps at %s" \
            [$inst getName] [[$iterm getMTerm] getName] [$feed getName] \
            [expr {[clock_arrival_at $pin $clock_name $corner] * 1e12}] [expr {$target * 1e12}] $corner]
    }
}

# The registers on the clock port's own net move behind one buffer at their
# centre. The tree builder then takes that buffer for a branch like a clock
# gate's, so free-running and gated registers sit the same number of levels
# below the root, and no delay chain is needed to balance them.
proc buffer_free_running {port_name master_name name} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $port_name] getNet]
    set pins {}
    set x_sum 0
    set y_sum 0
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || ![sequential_inst $inst]
            || [string match ICG* [[$inst getMaster] getName]]} continue
        lappend pins $iterm
        lassign [$inst getLocation] x y
        incr x_sum $x
        incr y_sum $y
    }
    set count [llength $pins]
    if {$count == 0} {
        error "no register on the $port_name net"
    }
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
    }
    set buffer [new_buffer $master_name ${name}_root [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    puts "$count free-running registers moved behind [$buffer getName]"
    return $count
}

proc new_buffer {master_name name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# A chain of buffers between a clock net's driver and all its loads, placed
# on a line from one point to another. Returns the chain's buffers.
proc insert_clock_chain {net master_name count prefix from to} {
    set block [ord::get_db_block]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    lassign $from x0 y0
    lassign $to x1 y1
    set chain {}
    set input_net $net
    for {set index 0} {$index < $count} {incr index} {
        set fraction [expr {($index + 1.0) / ($count + 1.0)}]
        set buffer [new_buffer $master_name ${prefix}_$index \
            [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
        set output_net [odb::dbNet_create $block ${prefix}_net_$index]
        $output_net setSigType CLOCK
        [$buffer findITerm A] connect $input_net
        [$buffer findITerm Y] connect $output_net
        lappend chain $buffer
        set input_net $output_net
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input_net
    }
    return $chain
}

proc remove_clock_chain {net chain} {
    if {[llength $chain] == 0} {
        return
    }
    set last_net [[[lindex $chain end] findITerm Y] getNet]
    foreach iterm [$last_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    foreach buffer $chain {
        set output_net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output_net
    }
}

# Register clock latency by corner (the spread is the global skew), with the
# latency at each macro clock pin beside it.
proc report_clock_tree {file clock_name {macro_pins {}}} {
    set channel [open $file w]
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict exists $latencies $clock_name]} {
        close $channel
        error "clock $clock_name reaches no register through a built tree"
    }
    set by_corner {}
    dict for {pin corners} [dict get $latencies $clock_name] {
        dict for {corner time} $corners {
            dict lappend by_corner $corner $time
        }
    }
    set summary {}
    puts $channel [format "%-6s %8s %8s %8s %8s %6s" corner min_ps mean_ps max_ps spread_ps sinks]
    dict for {corner times} $by_corner {
        set low [expr {[tcl::mathfunc::min {*}$times] * 1e12}]
        set high [expr {[tcl::mathfunc::max {*}$times] * 1e12}]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
        puts $channel [format "%-6s %8.1f %8.1f %8.1f %8.1f %6d" $corner $low $mean $high \
            [expr {$high - $low}] [llength $times]]
        dict set summary $corner [list $low $mean $high]
    }
    foreach name $macro_pins {
        set pin [get_pins $name]
        sta::worst_slack_cmd max
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $arrivals $clock_name]} {
            close $channel
            error "$name is not reached by clock $clock_name"
        }
        dict for {corner time} [dict get $arrivals $clock_name] {
            puts $channel [format "%-40s %-4s %8.1f ps" $name $corner [expr {$time * 1e12}]]
        }
    }
    close $channel
    report_clock_skew -setup -digits 1 >> $file
    report_clock_skew -hold -digits 1 >> $file
    return $summary
}

proc report_stage_timing {stage} {
    global report_dir
    report_timing_summary $report_dir/${stage}_timing.txt
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
        -format full_clock_expanded > $report_dir/${stage}_setup_paths.txt
    report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} \
        -format full_clock_expanded > $report_dir/${stage}_hold_paths.txt
    set channel [open $report_dir/${stage}_area.txt w]
    puts $channel [format "utilization %.1f%%" [design_utilization]]
    puts $channel [format "slvt %.1f%% of cells" [slvt_share]]
    close $channel
}

# Fill, decap and tap cells, which the netlist leaves out
proc physical_only_masters {} {
    set names {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}
                || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
                lappend names [$master getName]
            }
        }
    }
    return $names
}

# Parasitics of a routed database, one SPEF a corner from the platform's rules
proc extract_corners {spef_pattern corners} {
    global kit_dir
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    set first [string map [list CORNER [lindex $corners 0]] $spef_pattern]
    write_spef $first
    foreach corner $corners {
        set spef [string map [list CORNER $corner] $spef_pattern]
        if {$spef ne $first} {
            file copy -force $first $spef
        }
    }
}

proc read_corner_spefs {spef_pattern corners} {
    foreach corner $corners {
        read_spef -corner $corner [string map [list CORNER $corner] $spef_pattern]
    }
}

# Port registers
# A port register is a flop that a port reaches through logic alone, with no
# other flop between. Sign-off holds each one within 5% of the period of the
# mean register latency at every corner.
proc sequential_inst {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
}

proc registers_after {net depth} {
    set found {}
    if {$depth > 32} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[sequential_inst $inst]} {
            if {![[$inst getMaster] isBlock]} {
                lappend found [$inst getName]
            }
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[registers_after [$output getNet] [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

proc registers_before {net depth} {
    set driver [$net getFirstOutput]
    if {$depth > 32 || $driver eq "NULL"} {
        return {}
    }
    set inst [$driver getInst]
    if {[sequential_inst $inst]} {
        return [expr {[[$inst getMaster] isBlock] ? {} : [list [$inst getName]]}]
    }
    set found {}
    foreach input [$inst getITerms] {
        set input_net [$input getNet]
        if {[$input isInputSignal] && $input_net ne "NULL" && [$input_net getSigType] ni {POWER GROUND}} {
            lappend found {*}[registers_before $input_net [expr {$depth + 1}]]
        }
    }
    return $found
}

proc port_registers {skip} {
    set found [dict create]
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getName] in $skip || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$bterm getIoType] eq "INPUT"} {
            set registers [registers_after $net 0]
        } else {
            set registers [registers_before $net 0]
        }
        foreach name $registers {
            dict set found $name 1
        }
    }
    return [dict keys $found]
}

# First driver above a clock net that is not a buffer: a clock gate, or the
# clock port itself.
proc clock_domain {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return port
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return [$inst getName]
        }
    }
    error "a clock net has no domain within 40 buffers"
}

# Port register clocks
# A port register that lands too far from the mean latency is moved to the
# nearby clock net of its own gating domain whose arrival, plus the wire that
# the register had, comes nearest the mean at both corners. An early register
# with no later net near it gets pad buffers in front of its clock pin.
proc trim_port_clocks {registers clock_name limit_ps radius_um estimate} {
    set block [ord::get_db_block]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set radius [expr {$radius_um * $dbu}]
    set corners {ss ff}
    {*}$estimate
    lassign [::clock_arrival::measure $clock_name] name pins means
    set mean_ps [dict create]
    foreach corner $corners {
        dict set mean_ps $corner [expr {[dict get $means $corner] * 1e12}]
    }

    # Clock nets by domain, with their drivers' places and arrivals
    set nets_by_domain [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]] && ![string match ICG* [[$inst getMaster] getName]]} continue
        set pin [driver_pin $net]
        set arrivals {}
        foreach corner $corners {
            dict set arrivals $corner [expr {[clock_arrival_at $pin $clock_name $corner] * 1e12}]
        }
        dict lappend nets_by_domain [clock_domain $net] [list $net [$inst getLocation] $arrivals]
    }

    set moved 0
    set padded 0
    set worst_before 0.0
    foreach name $registers {
        set inst [$block findInst $name]
        set clock_iterm ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set clock_iterm $iterm
            }
        }
        if {$clock_iterm eq ""} continue
        set net [$clock_iterm getNet]
        set pin [get_pins "$name/[[$clock_iterm getMTerm] getName]"]
        set driver [driver_pin $net]
        set error_now 0.0
        set own {}
        set deviation {}
        foreach corner $corners {
            set arrival [expr {[clock_arrival_at $pin $clock_name $corner] * 1e12}]
            dict set own $corner [expr {$arrival - [clock_arrival_at $driver $clock_name $corner] * 1e12}]
            dict set deviation $corner [expr {$arrival - [dict get $mean_ps $corner]}]
            set error_now [expr {max($error_now, abs([dict get $deviation $corner]))}]
        }
        set worst_before [expr {max($worst_before, $error_now)}]
        if {$error_now <= $limit_ps} continue

        lassign [$inst getLocation] x y
        set best ""
        set best_error $error_now
        set domain [clock_domain $net]
        if {[dict exists $nets_by_domain $domain]} {
            foreach candidate [dict get $nets_by_domain $domain] {
                lassign $candidate other place arrivals
                if {$other eq $net} continue
                lassign $place cx cy
                if {abs($cx - $x) + abs($cy - $y) > $radius} continue
                set error_value 0.0
                foreach corner $corners {
                    set predicted [expr {[dict get $arrivals $corner] + [dict get $own $corner]}]
                    set error_value [expr {max($error_value, abs($predicted - [dict get $mean_ps $corner]))}]
                }
                if {$error_value < $best_error - 2.0} {
                    set best $other
                    set best_error $error_value
                }
            }
        }
        if {$best ne ""} {
            $clock_iterm disconnect
            $clock_iterm connect $best
            incr moved
            continue
        }

        # Pads for an early register, about 20 ps each at SS, two at most,
        # so that no clock path runs through more than two buffers in series
        set early [dict get $deviation ss]
        if {$early < -$limit_ps} {
            set count [expr {min(2, int(ceil((-$early - $limit_ps / 2.0) / 20.0)))}]
            set stem [string map {. _ [ _ ] _ $ _} $name]
            set feed $net
            set first 0
            while {[$block findInst ${stem}_clkpad_$first] ne "NULL"} {
                incr first
            }
            for {set index $first} {$index < $first + $count} {incr index} {
                set pad [new_buffer BUFx2_ASAP7_75t_L ${stem}_clkpad_$index $x $y]
                set pad_net [odb::dbNet_create $block ${stem}_clkpad_net_$index]
                $pad_net setSigType CLOCK
                [$pad findITerm A] connect $feed
                [$pad findITerm Y] connect $pad_net
                set feed $pad_net
            }
            $clock_iterm disconnect
            $clock_iterm connect $feed
            incr padded
        }
    }

    {*}$estimate
    lassign [::clock_arrival::measure $clock_name] name pins means
    set worst_after 0.0
    foreach name $registers {
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set pin [get_pins "$name/[[$iterm getMTerm] getName]"]
                set text ""
                set far 0
                foreach corner $corners {
                    set distance [expr {([clock_arrival_at $pin $clock_name $corner] - [dict get $means $corner]) * 1e12}]
                    set worst_after [expr {max($worst_after, abs($distance))}]
                    append text [format " %s %+.1f ps" $corner $distance]
                    set far [expr {$far || abs($distance) > $limit_ps}]
                }
                if {$far} {
                    puts "port register $name on [[$iterm getNet] getName]:$text"
                }
            }
        }
    }
    puts [format "port registers: %d, %d moved, %d padded; worst distance from the mean %.1f ps before, %.1f ps after" \
        [llength $registers] $moved $padded $worst_before $worst_after]
    return [list $worst_before $worst_after]
}

# Clock-path slew
# A clock net whose loads see more than the limit gets a larger driver, up to
# the largest buffer. Beyond that, its loads over the limit move behind a new
# buffer halfway from the driver to their centre, which is a branch of its
# own, so that each round halves the wire in front of them. A buffer that
# drives one load alone never moves, since the new buffer would make a run of
# three in series.
proc single_load_buffer {inst} {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        return 0
    }
    # A dummy load of the tree drives nothing.
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return [expr {$loads == 1}]
}

proc repair_clock_slew {limit_ps estimate {registers_only 0}} {
    set ladder {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
    set block [ord::get_db_block]
    set sized 0
    set split 0
    for {set round 0} {$round < 8} {incr round} {
        {*}$estimate
        set changed 0
        set worst 0.0
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            set net_worst 0.0
            set over {}
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                if {$registers_only && ![sequential_inst [$iterm getInst]]} continue
                set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                set slew [get_property $pin slew_max]
                set net_worst [expr {max($net_worst, $slew)}]
                if {$slew > $limit_ps && ![single_load_buffer [$iterm getInst]]} {
                    lappend over $iterm
                }
            }
            set worst [expr {max($worst, $net_worst)}]
            if {$net_worst <= $limit_ps} continue
            if {![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} {
                puts [format "clock slew: %s at %.1f ps, driven by %s" [$net getName] $net_worst [$inst getName]]
                continue
            }
            set step [lsearch $ladder $size]
            if {$step >= 0 && $step < [llength $ladder] - 1} {
                $inst swapMaster [[ord::get_db] findMaster [lindex $ladder $step+1]_ASAP7_75t_$flavour]
                incr changed
                continue
            }
            # With every load over, the farther half moves, so that the driver
            # keeps a branch. A single load is left as it is.
            if {[llength $over] == [llength [$net getITerms]] - 1} {
                if {[llength $over] < 2} {
                    puts [format "clock slew: %s at %.1f ps on its one load, driven by the largest size" [$net getName] $net_worst]
                    continue
                }
                lassign [$inst getLocation] driver_x driver_y
                set by_distance {}
                foreach iterm $over {
                    lassign [[$iterm getInst] getLocation] load_x load_y
                    lappend by_distance [list [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}] $iterm]
                }
                set sorted [lsort -real -index 0 $by_distance]
                set over [lmap pair [lrange $sorted [expr {[llength $sorted] / 2}] end] {lindex $pair 1}]
            }
            if {[llength $over] == 0} {
                puts [format "clock slew: %s at %.1f ps only at buffers that drive one load, left as it is" \
                    [$net getName] $net_worst]
                continue
            }
            set x 0
            set y 0
            foreach iterm $over {
                lassign [[$iterm getInst] getLocation] load_x load_y
                incr x $load_x
                incr y $load_y
            }
            set stem [string map {. _ [ _ ] _ \\ {}} [$net getName]]_split
            set index 0
            while {[$block findInst ${stem}_$index] ne "NULL"} {
                incr index
            }
            set name ${stem}_$index
            lassign [$inst getLocation] driver_x driver_y
            set buffer [new_buffer BUFx12f_ASAP7_75t_L $name [expr {($driver_x + $x / [llength $over]) / 2}] \
                [expr {($driver_y + $y / [llength $over]) / 2}]]
            set branch [odb::dbNet_create $block ${name}_net]
            $branch setSigType CLOCK
            foreach iterm $over {
                $iterm disconnect
                $iterm connect $branch
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $branch
            incr split
            incr changed
        }
        incr sized $changed
        if {$changed == 0} break
    }
    puts [format "clock slew: %d changes, %d of them new branches, worst clock load slew %.1f ps at the slowest corner" \
        $sized $split $worst]
    return $worst
}

# Routed ECO bookkeeping
# Cells and nets are recorded before an edit, so that afterwards only the new,
# resized and moved cells are legalized and only the nets whose pins changed
# or moved lose their wires.
proc eco_snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $cells $nets]
}

proc eco_lock_cells {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}

# New and resized cells are freed for legalization, the rest stay locked.
proc eco_free_changed {snapshot} {
    lassign $snapshot cells nets
    set freed 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name] || [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] in {LOCKED NONE UNPLACED}} {
                $inst setPlacementStatus PLACED
            }
            incr freed
        }
    }
    return $freed
}

proc eco_unlock_cells {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}

proc eco_touched_nets {snapshot} {
    lassign $snapshot cells nets
    set changed [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $cells $name] && [dict get $cells $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set changed [$net getName] 1
            }
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {[dict exists $changed $name] || [$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        if {![dict exists $nets $name] || [dict get $nets $name] ne [lsort $pins]} {
            dict set changed $name 1
        }
    }
    return [dict keys $changed]
}

# Registers far from the tree
# Clock pins of registers taken off the clock net before the tree is built,
# as {iterm net} pairs
proc detach_register_clocks {names} {
    set detached {}
    foreach name $names {
        set inst [[ord::get_db_block] findInst $name]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                lappend detached [list $iterm $net]
                $iterm disconnect
            }
        }
    }
    return $detached
}

# Picture of a routed level: cells by kind, macros or partitions, clock
# buffers and gates, and each clock net as lines from its driver to its loads.
proc write_tree_picture {name {wire_um 0.3}} {
    global build_dir report_dir
    set block [ord::get_db_block]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set clock_drivers [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            dict set clock_drivers [[$driver getInst] getName] 1
        }
    }
    set channel [open $build_dir/$name.boxes w]
    set die [$block getDieArea]
    puts $channel [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] \
        [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set cell [$master getName]
        if {[$master isBlock]} {
            set kind macro
        } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
            continue
        } elseif {[string match ICG* $cell]} {
            set kind clock_gate
        } elseif {[dict exists $clock_drivers [$inst getName]]} {
            set kind clock_buffer
        } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
            set kind flop
        } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
            set kind buffer
        } else {
            set kind logic
        }
        set box [$inst getBBox]
        puts $channel [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / double($dbu)}] \
            [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [iterm_center $driver] x0 y0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [iterm_center $iterm] x1 y1
            puts $channel [format "clock_wire %.3f %.3f %.3f %.3f" [expr {$x0 / double($dbu)}] \
                [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
        }
    }
    close $channel
    exec env QT_QPA_PLATFORM=offscreen PICTURE_BOXES=$build_dir/$name.boxes PICTURE_WIRE=$wire_um \
        PICTURE_PNG=$report_dir/$name.png klayout -z -r $::flow_root/scripts/tree_picture.py
}

# Port budgets take their reference pin, the register nearest the mean
# latency, when the constraints are read. After the tree moved under global
# route that pin was no longer near the mean and hold repair buffered the
# inputs for skew that was not there, so the constraints are read again
# whenever the parasitics change and before every repair.
# Hold repair by endpoint class
# Paths from the level's data inputs are repaired to the boundary margin and
# every other path to the internal one. The inputs' minimum delay, 0 in the
# SDC, is moved by the difference while the repair runs, and the constraints
# are read again afterwards.
proc repair_hold_by_class {internal_ps boundary_ps args} {
    set extra [expr {$boundary_ps - $internal_ps}]
    if {$extra != 0} {
        set inputs {}
        foreach port [all_inputs] {
            if {[get_full_name $port] ni {clk scan_en}} {
                lappend inputs $port
            }
        }
        source /opt/signoff/sdc.tcl
        set_input_delay {*}[at_mean_arrival clk] -min [expr {-$extra}] $inputs
    }
    repair_timing -hold -hold_margin $internal_ps {*}$args
    reread_constraints
}

proc reread_constraints {} {
    set ::clock_tree_built 1
    read_constraints $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
}
