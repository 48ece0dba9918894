# Release 1.2 ECO, second round: hold on the new paths, on the routed database
# Only endpoints on the ECO's nets are mended, by swapping the threshold
# voltage of a flop in place. The flavours share one layout, so the routing
# stays as the first round left it. Delay cells were tried first: their
# placement took a pin access from a new flop (DRT-1231), and the route
# that followed stopped at 76 spacing violations on kept clock nets.
source $::env(FLOW_ROOT)/flow/common/openroad.tcl
source $flow_root/flow/common/backend.tcl
source $flow_root/flow/dir_slice/setup.tcl

set extra_libs [dict create ss $bank_build/views/dir_bank_slow.lib ff $bank_build/views/dir_bank_fast.lib]
open_built_stage $build_dir/5_0_eco.odb $::env(FLOW_SDC) $extra_libs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
read_corner_spefs $build_dir/5_0_eco_CORNER.spef {ss ff}
reread_constraints
set ss [sta::find_scene ss]
set ff [sta::find_scene ff]
puts [format "first round: setup %.1f ps at ss, hold %.1f ps at ff" \
    [expr {[sta::worst_slack_scene $ss max] * 1e12}] [expr {[sta::worst_slack_scene $ff min] * 1e12}]]

# The ECO's cells, from the first round's record, by their names without
# the database's escapes
proc plain {name} {
    return [string map {\\[ [ \\] ]} $name]
}
set added [dict create]
set channel [open $report_dir/eco_changes.txt]
foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] eq "added"} {
        dict set added [lindex $line 1] 1
    }
}
close $channel
if {[dict size $added] == 0} {
    error "eco fix: the first round's record lists no added cell"
}

# Hold endpoints on the ECO's nets under the margin
# Kept endpoints on kept nets are left alone, and the margin stays under the
# tightest of them (+5.9 ps after the first round in run 27, +5.2 ps in run
# 40).
set hold_margin_ps 5.0
proc on_eco_net {iterm} {
    global added
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach other [$net getITerms] {
        if {[dict exists $added [plain [[$other getInst] getName]]]} {
            return 1
        }
    }
    return 0
}
# A swap can leave another endpoint of the same flops under the margin (in
# run 40, trail_row[22]/D at 3.5 ps after its scan input was mended), so the
# endpoints are gathered again after each pass, three passes at most.
proc hold_endpoints {} {
    global block added hold_margin_ps
    set endpoints {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        foreach pin_name {D SI} {
            set iterm [$inst findITerm $pin_name]
            if {![dict exists $added [plain [$inst getName]]] && ![on_eco_net $iterm]} continue
            set pin [get_pins "[$inst getName]/$pin_name"]
            set slack [get_property $pin slack_min]
            if {$slack ne "" && $slack < $hold_margin_ps} {
                lappend endpoints [list $pin $slack]
            }
        }
    }
    return $endpoints
}

# Threshold swaps
# The capturing flop of the ECO goes to SLVT, whose hold requirement is
# lower. Where that is not enough and the launching flop is an LVT flop that
# drives the ECO's net, it goes to RVT, which launches later, provided the
# worst setup slack does not fall. A kept capturing flop stays as it is, and
# only the ECO's own cells that launch into it may change: in run 40 a scan
# link from a new flop on leaf 1 into a kept flop on leaf 8, whose clock
# comes 48 ps later at FF, had 0.5 ps of hold slack after this round.
proc flavour_of {inst flavour} {
    regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] _ASAP7_75t_$flavour name
    return $name
}
proc setup_ps {} {
    return [expr {[sta::worst_slack_scene [sta::find_scene ss] max] * 1e12}]
}
set swaps {}
set mended {}
set seen [dict create]
for {set pass 1} {$pass <= 3} {incr pass} {
    set endpoints {}
    foreach entry [hold_endpoints] {
        set key [sta::get_full_name [lindex $entry 0]]
        if {![dict exists $seen $key]} {
            dict set seen $key 1
            lappend endpoints $entry
        }
    }
    puts "eco fix: pass $pass, [llength $endpoints] endpoints on the ECO's nets under $hold_margin_ps ps"
    if {[llength $endpoints] == 0} break
    lappend mended {*}$endpoints
    foreach entry $endpoints {
        lassign $entry pin slack
        set name [string map {[ \\[ ] \\]} [sta::get_full_name [$pin instance]]]
        set inst [$block findInst $name]
        set kept_endpoint [expr {![dict exists $added [plain $name]]}]
        if {$kept_endpoint} {
            puts "eco fix: [sta::get_full_name $pin] at [format %.1f $slack] ps is on a kept flop, which stays; the ECO's cells that launch into it may change"
        } else {
            replace_cell [get_cells $name] [flavour_of $inst SL]
            lappend swaps "$name [flavour_of $inst SL]"
            set slack_now [get_property $pin slack_min]
            if {$slack_now >= $hold_margin_ps} continue
        }
        # Back along the path: the ECO's buffers and inverters, then the
        # launching flop, each to RVT while that helps and setup does not fall
        set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
        for {set depth 0} {$depth < 8 && $net ne "NULL" && [get_property $pin slack_min] < $hold_margin_ps} {incr depth} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set launch [$driver getInst]
            set master [[$launch getMaster] getName]
            set single [regexp {^(BUF|HB|INV)} $master]
            if {!$single && ![string match SDFH* $master]} break
            if {[regexp {_(L|SL)$} $master] && (($single || $kept_endpoint) ? [dict exists $added [plain [$launch getName]]] : 1)} {
                set setup_before [setup_ps]
                set slack_before [get_property $pin slack_min]
                replace_cell [get_cells [$launch getName]] [flavour_of $launch R]
                puts [format "eco fix: %s to RVT: hold %.1f ps (%.1f before), setup %.1f ps (%.1f before)" \
                    [$launch getName] [get_property $pin slack_min] $slack_before [setup_ps] $setup_before]
                if {[setup_ps] < $setup_before || [get_property $pin slack_min] <= $slack_before} {
                    replace_cell [get_cells [$launch getName]] $master
                } else {
                    lappend swaps "[$launch getName] [flavour_of $launch R]"
                }
            }
            if {!$single} break
            set net NULL
            foreach iterm [$launch getITerms] {
                if {[$iterm isInputSignal]} {
                    set net [$iterm getNet]
                }
            }
        }
    }
}
foreach entry $mended {
    lassign $entry pin slack
    puts [format "eco fix: %s %.1f ps, now %.1f ps" [sta::get_full_name $pin] $slack [get_property $pin slack_min]]
}
save_stage 5_eco

# Record
set channel [open $report_dir/eco_fix_changes.txt w]
puts $channel "# Threshold swaps of the ECO's hold round, written by eco/bist_diag_fix.tcl"
foreach entry $swaps {
    puts $channel "swapped $entry"
}
close $channel

# Extracted timing after both rounds
set spef_pattern $build_dir/5_eco_CORNER.spef
extract_corners $spef_pattern {ss ff}
read_corner_spefs $spef_pattern {ss ff}
reread_constraints
report_stage_timing 5_eco
report_clock_tree $report_dir/5_eco_clock.txt clk
set setup_ps [expr {[sta::worst_slack_scene $ss max] * 1e12}]
set hold_ps [expr {[sta::worst_slack_scene $ff min] * 1e12}]
puts [format "after eco: setup %.1f ps at ss, hold %.1f ps at ff" $setup_ps $hold_ps]
if {$setup_ps < 0.0 || $hold_ps < 0.0} {
    error "eco: timing is not met after the route"
}
