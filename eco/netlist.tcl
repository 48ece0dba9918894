# Flat netlist, cone and scan chain procedures of the ECO

# Database name of a netlist name: brackets inside a name are escaped there.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc net_name {text} {
    set text [string trim $text]
    if {[string index $text 0] eq "\\"} {
        return [string range $text 1 end]
    }
    return $text
}

# A Yosys netlist of one flat module: cells with master and pins, and each
# net's driver as {port NAME} or {cell|bank INSTANCE PIN}. Only the forms
# that write_verilog -noattr -noexpr gives are read; anything else stops.
proc read_flat_netlist {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text {} text
    set cells [dict create]
    set drivers [dict create]
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {$statement eq "" || $statement eq "endmodule"} continue
        if {[regexp {^(module|wire)\s} $statement]} continue
        if {[regexp {^input\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> high low port]} {
            if {$high eq ""} {
                dict set drivers $port [list port $port]
            } else {
                for {set bit $low} {$bit <= $high} {incr bit} {
                    dict set drivers "$port\[$bit\]" [list port "$port\[$bit\]"]
                }
            }
            continue
        }
        if {[regexp {^output\s} $statement]} continue
        if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master instance connections]} {
            error "netlist: can't read '[string range $statement 0 80]'"
        }
        set instance [net_name $instance]
        set db_master [[ord::get_db] findMaster $master]
        if {$db_master eq "NULL"} {
            error "netlist: no master $master for $instance"
        }
        set kind [expr {[$db_master isBlock] ? "bank" : "cell"}]
        set pins [dict create]
        foreach {match pin value} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)\s*(?:,|$)} $connections] {
            set mterm [$db_master findMTerm $pin]
            set bits {}
            if {[string index $value 0] eq "\{"} {
                set bits [lmap item [split [string trim $value "{} "] ,] {net_name $item}]
            } elseif {[regexp {^(\w+)\[(\d+):(\d+)\]$} $value -> bus high low]} {
                for {set bit $high} {$bit >= $low} {incr bit -1} {
                    lappend bits "$bus\[$bit\]"
                }
            }
            if {[llength $bits] > 0} {
                set width [llength $bits]
                for {set index 0} {$index < $width} {incr index} {
                    set bit_pin "$pin\[[expr {$width - 1 - $index}]\]"
                    set net [lindex $bits $index]
                    dict set pins $bit_pin $net
                    set mterm [$db_master findMTerm $bit_pin]
                    if {$mterm ne "NULL" && [$mterm getIoType] eq "OUTPUT"} {
                        dict set drivers $net [list $kind $instance $bit_pin]
                    }
                }
                continue
            }
            if {$mterm eq "NULL"} {
                error "netlist: $master has no pin $pin ($instance)"
            }
            set net [net_name $value]
            if {[regexp {^\d+'} $net]} {
                error "netlist: constant $net on $instance/$pin"
            }
            dict set pins $pin $net
            if {[$mterm getIoType] eq "OUTPUT"} {
                dict set drivers $net [list $kind $instance $pin]
            }
        }
        dict set cells $instance [dict create master $master kind $kind pins $pins]
    }
    return [dict create cells $cells drivers $drivers]
}

# Combinational cells behind a net, back to registers, banks and ports. The
# boundary is the list of nets where the cone stops.
proc fanin_cone {netlist net} {
    set cells [dict create]
    set boundary [dict create]
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {![dict exists $netlist drivers $net]} {
            error "netlist: net $net has no driver"
        }
        lassign [dict get $netlist drivers $net] kind cell pin
        if {$kind ne "cell" || [string match DFF* [dict get $netlist cells $cell master]]} {
            dict set boundary $net 1
            continue
        }
        if {[dict exists $cells $cell]} continue
        dict set cells $cell 1
        set master [[ord::get_db] findMaster [dict get $netlist cells $cell master]]
        dict for {input input_net} [dict get $netlist cells $cell pins] {
            if {[[$master findMTerm $input] getIoType] eq "INPUT"} {
                lappend pending $input_net
            }
        }
    }
    return [dict create cells [dict keys $cells] boundary [dict keys $boundary]]
}

# Scan chain file of flow/scan/stitch.tcl
proc read_chain_file {path} {
    set chains [dict create]
    set partitions {}
    set channel [open $path]
    foreach line [split [read $channel] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        switch [lindex $line 0] {
            chain {
                dict set chains [lindex $line 1] inversions [lindex $line 3]
                dict set chains [lindex $line 1] flops {}
            }
            flop {
                dict with chains [lindex $line 1] {
                    lappend flops [lindex $line 3]
                }
            }
            partition {
                lappend partitions [lrange $line 1 end]
            }
            default {
                error "chains: can't read '$line' in $path"
            }
        }
    }
    close $channel
    return [dict create chains $chains partitions $partitions]
}

# Every flop on the path inverts, since the scan twin has QN only.
proc write_chain_file {chains path} {
    set channel [open $path w]
    puts $channel "# dir_slice scan chains after the release 1.2 ECO, written by eco/bist_diag.tcl"
    puts $channel "# chain BIT FLOPS INVERSIONS: scan_out\[BIT\] gives scan_in\[BIT\] after FLOPS shifts, inverted if INVERSIONS is odd"
    puts $channel "# flop BIT POSITION INSTANCE: position 0 is next to scan_in, names without Verilog escapes"
    puts $channel "# partition BIT INSTANCE PIN: the top-level chain bit runs through that partition pin"
    dict for {bit chain} [dict get $chains chains] {
        set flops [dict get $chain flops]
        set inversions [dict get $chain inversions]
        if {[dict exists $chain added]} {
            incr inversions [dict get $chain added]
        }
        puts $channel "chain $bit [llength $flops] $inversions"
        set position 0
        foreach name $flops {
            puts $channel "flop $bit $position $name"
            incr position
        }
    }
    foreach entry [dict get $chains partitions] {
        puts $channel "partition [join $entry { }]"
    }
    close $channel
}

# Flops in nearest-neighbour order from a start flop, by their places.
proc nearest_order {names start} {
    set block [ord::get_db_block]
    lassign [[$block findInst [db_name $start]] getLocation] x y
    set order {}
    while {[llength $names] > 0} {
        set best 0
        set best_distance 1e18
        for {set index 0} {$index < [llength $names]} {incr index} {
            lassign [[$block findInst [db_name [lindex $names $index]]] getLocation] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        set name [lindex $names $best]
        lappend order $name
        set names [lreplace $names $best $best]
        lassign [[$block findInst [db_name $name]] getLocation] x y
    }
    return $order
}
