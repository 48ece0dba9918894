# Timing view of a hardened level whose input constraints follow the input slew
#
# write_timing_model gives every setup and hold check at an input pin one
# scalar value, taken at the input slew that the constraints set. The views
# used to be written at an ideal slew, so the top read a bank's setup at
# bist_addr[2] as -86 ps, where the bank's own logic needs +16 ps at 320 ps
# of slew and more beyond it (run 18: the top's timing through the views read
# +2.1 ps, flat timing -11.8 ps, with 1.10 ns at the pin). The views also gave
# the inputs no slew limit, so nothing held the top to one.
#
# write_slew_model therefore writes the model once for each input slew in
# $slews (ps, in one session of one corner), and merges them: every input
# check becomes a table over constrained_pin_transition, and every data input
# gets a max_transition of $limit_ps. The clock input keeps the slew of the
# constraints, and the clock-to-output arcs do not depend on the data inputs'
# slew, so they are taken from the first model. A combinational arc from a
# data input would keep the first model's delays too; neither level has one.

# Every cell Liberty of the kit gives its pins a max_transition of 320 ps at
# each corner: a view holds its data inputs to that, and tables its input
# checks over these input slews (ps).
set kit_max_transition_ps 320
set view_input_slews {5 20 40 80 160 320 640}

proc write_slew_model {library_name cell_name path slews limit_ps} {
    set data_inputs [all_inputs -no_clocks]
    set models {}
    foreach slew $slews {
        set_input_transition $slew $data_inputs
        set part $path.slew$slew
        write_timing_model -library_name $library_name -cell_name $cell_name $part
        lappend models $part
    }
    set_input_transition 0 $data_inputs
    set clock_names {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_names [get_full_name $source]
        }
    }
    merge_slew_models $models $slews $limit_ps $clock_names $path
    foreach part $models {
        file delete $part
    }
}

# Scalar constraint values of one model, keyed by pin, the check's number in
# the pin, its timing type and rise or fall.
proc read_model_constraints {path} {
    set channel [open $path]
    set values [dict create]
    set pin ""
    set check -1
    set type ""
    set edge ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name]} {
            set pin $name
            set check -1
        } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
            incr check
        } elseif {[regexp {^\s*timing_type\s*:\s*(\S+);} $line -> value]} {
            set type $value
        } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> value]} {
            set edge $value
        } elseif {$edge ne "" && [regexp {^\s*values\("([^"]+)"\);} $line -> value]} {
            dict set values [list $pin $check $type $edge] $value
            set edge ""
        }
    }
    close $channel
    return $values
}

proc merge_slew_models {models slews limit_ps clock_names path} {
    set tables {}
    foreach model $models {
        lappend tables [read_model_constraints $model]
    }
    set first [lindex $tables 0]
    if {[dict size $first] == 0} {
        error "$path: the timing model has no input constraint to index by slew"
    }
    foreach table [lrange $tables 1 end] {
        if {[lsort [dict keys $table]] ne [lsort [dict keys $first]]} {
            error "$path: the models at different input slews have different checks"
        }
    }
    set index [join [lmap slew $slews {format %.5f $slew}] ", "]

    set in [open [lindex $models 0]]
    set out [open $path w]
    set pin ""
    set check -1
    set type ""
    set edge ""
    set direction ""
    set limited 0
    set indexed 0
    set templated 0
    while {[gets $in line] >= 0} {
        if {[regexp {^(\s*)lu_table_template\(template_1\)} $line -> indent]} {
            puts $out "${indent}lu_table_template(input_slew) \{"
            puts $out "${indent}  variable_1 : constrained_pin_transition;"
            puts $out "${indent}  index_1(\"$index\");"
            puts $out "${indent}\}"
            incr templated
        }
        if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name]} {
            set pin $name
            set check -1
        } elseif {[regexp {^\s*bus\(} $line]} {
            # A bus's own direction line gets no limit: its bits get theirs.
            set pin ""
        } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
            incr check
        } elseif {[regexp {^\s*timing_type\s*:\s*(\S+);} $line -> value]} {
            set type $value
        }
        if {[regexp {^(\s*)direction\s*:\s*input;} $line -> indent] && $pin ne ""} {
            puts $out $line
            set port [regsub {\[\d+\]$} $pin ""]
            if {$pin ni $clock_names && $port ni $clock_names} {
                puts $out "${indent}max_transition : $limit_ps;"
                incr limited
            }
            continue
        }
        if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)(.*)$} $line -> indent value rest]} {
            set edge $value
            puts $out "${indent}${edge}_constraint(input_slew)$rest"
            continue
        }
        if {$edge ne "" && [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent value]} {
            set key [list $pin $check $type $edge]
            set row [lmap table $tables {dict get $table $key}]
            puts $out "${indent}index_1(\"$index\");"
            puts $out "${indent}values(\"[join $row {, }]\");"
            set edge ""
            incr indexed
            continue
        }
        puts $out $line
    }
    close $in
    close $out
    if {!$templated} {
        error "$path: the timing model has no template_1 to place the slew template beside"
    }
    if {$indexed != [dict size $first]} {
        error "$path: $indexed of [dict size $first] constraints indexed by slew"
    }
    puts "$path: $indexed input constraints indexed by slew at [llength $slews] points, $limited inputs held to $limit_ps ps"
}

# Early clock-to-output arcs for the fast view
# write_timing_model gives each clock-to-output arc the slowest path at
# nominal delay, and the top takes the same arc for hold, scaled by its early
# derate. The bank's own earliest arrival at the pin is earlier still: the
# early clock tree and the faster of rise and fall paths (11.6 ps at
# req_credit on the tree's placement estimate, up to 24.8 ps after routing
# in run 41, where flat timing then missed hold at the top). The fast view,
# which the top reads for hold, therefore has each output's delay tables
# moved down so that the top's early derate of the arc gives the bank's own
# earliest arrival. Arcs are never moved later.
#
# The earliest arrival is taken at the load that the constraints give the
# port, and it is matched to the table where the parent indexes it for that
# load: the port's load plus the pin capacitance that the view gives the
# output (the bank's own wire), since the parent adds that capacitance to its
# net. The session's load is not changed: the timer keeps the reduced
# parasitics of a net from its first delay calculation, so an arrival after
# set_load on an extracted net still belongs to the old load (run 53's fast
# view gave each arc at 0.72 fF the arrival at the constraints' 4 fF, and the
# top read hold on the bank's outputs up to 13 ps later than flat timing).
# Linear in load between the table's points and beyond its ends, as the
# timer reads a table.
proc table_at {index values load} {
    set count [llength $index]
    for {set i 1} {$i < $count - 1} {incr i} {
        if {$load <= [lindex $index $i]} break
    }
    set x0 [lindex $index $i-1]
    set x1 [lindex $index $i]
    set y0 [lindex $values $i-1]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc early_output_arcs {path top_early_derate} {
    set channel [open $path]
    set lines [split [read $channel] "\n"]
    close $channel
    set cap_unit [sta::capacitance_ui_sta 1.0]
    set pin ""
    set output 0
    set pin_cap ""
    set table ""
    set index ""
    set moved 0
    set tables 0
    set shifts {}
    set result {}
    foreach line $lines {
        if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name]} {
            set pin $name
            set output 0
            set pin_cap ""
        } elseif {[regexp {^\s*direction\s*:\s*output;} $line]} {
            set output 1
        } elseif {$output && [regexp {^\s*capacitance\s*:\s*([0-9.eE+-]+);} $line -> value]} {
            set pin_cap $value
        } elseif {$output && [regexp {^\s*cell_(rise|fall)\(} $line -> table]} {
            set index ""
        } elseif {$table ne "" && [regexp {^\s*index_1\("([^"]+)"\);} $line -> value]} {
            set index [lmap item [split $value ,] {string trim $item}]
        } elseif {$table ne "" && [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent value]} {
            set values [lmap item [split $value ,] {string trim $item}]
            if {$pin_cap eq "" || [llength $index] != [llength $values]} {
                error "$path: output $pin ($table) has no pin capacitance or a table of another length"
            }
            set port [get_ports $pin]
            set port_load [expr {[sta::port_ext_pin_cap $port min] / $cap_unit}]
            set path_end [lindex [find_timing_paths -to $port -path_delay min -${table}_to $port] 0]
            if {$path_end eq ""} {
                error "$path: no path reaches output $pin ($table)"
            }
            set earliest [expr {[$path_end data_arrival_time] * 1e12}]
            incr tables
            set load [expr {$port_load + $pin_cap}]
            set shift [expr {[table_at $index $values $load] - $earliest / $top_early_derate}]
            if {$shift > 0} {
                set values [lmap item $values {format %.5f [expr {$item - $shift}]}]
                incr moved
                lappend shifts $shift
            }
            set line "${indent}values(\"[join $values ,]\");"
            set table ""
        }
        lappend result $line
    }
    set channel [open $path w]
    puts -nonewline $channel [join $result "\n"]
    close $channel
    if {$tables == 0} {
        error "$path: no output delay table found"
    } elseif {[llength $shifts] == 0} {
        puts "$path: none of $tables output delay tables moved"
    } else {
        puts [format "%s: %d of %d output delay tables moved earlier, by %.1f ps at most and %.1f ps on average" \
            $path $moved $tables [tcl::mathfunc::max {*}$shifts] [expr {[tcl::mathop::+ {*}$shifts] / [llength $shifts]}]]
    }
}
