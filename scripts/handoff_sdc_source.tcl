# Hand-off SDC of one mode, written from the source constraints on a routed database
source $::env(FLOW_ROOT)/flow/common/openroad.tcl
source $flow_root/flow/common/backend.tcl

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corners $::env(HANDOFF_CORNERS)
set mode_files $::env(HANDOFF_FILES)
set out_sdc $::env(HANDOFF_SDC)

# Routed layout at every corner
dict set kit_corner_tag tt TT
read_timing $::env(HANDOFF_LIBS) $corners
read_db $::env(HANDOFF_DB)
set_parasitic_rc
read_corner_spefs $::env(HANDOFF_SPEF) $corners

# Paragraphs of a source file
# A paragraph is a run of commands under its comment lines, closed by a blank
# line or by the next comment. The comment travels with whatever the commands
# leave in the constraints.
proc paragraphs {file} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set found {}
    set comments {}
    set script ""
    set pending ""
    foreach line $lines {
        if {$pending ne ""} {
            append pending \n $line
            if {[info complete $pending]} {
                append script $pending \n
                set pending ""
            }
            continue
        }
        set text [string trim $line]
        if {$text eq "" || ([string index $text 0] eq "#" && $script ne "")} {
            if {$comments ne {} || $script ne ""} {
                lappend found [list $comments $script]
            }
            set comments {}
            set script ""
        }
        if {$text eq ""} continue
        if {[string index $text 0] eq "#"} {
            lappend comments $line
        } elseif {[info complete $line]} {
            append script $line \n
        } else {
            set pending $line
        }
    }
    if {$pending ne ""} {
        error "$file ends inside a command"
    }
    if {$comments ne {} || $script ne ""} {
        lappend found [list $comments $script]
    }
    return $found
}

# Constraints as write_sdc gives them, one command a list element
set snapshot_file $build_dir/${level}_${mode}.snapshot.sdc
proc snapshot {} {
    global snapshot_file
    write_sdc -no_timestamp $snapshot_file
    set channel [open $snapshot_file]
    set text [read $channel]
    close $channel
    set commands {}
    foreach line [split [string map [list "\\\n" " "] $text] \n] {
        set line [regsub -all {\s+} [string trim $line] " "]
        if {$line eq "" || [string index $line 0] eq "#" || [string match "current_design *" $line]} continue
        lappend commands $line
    }
    return [lsort -unique $commands]
}

proc run_paragraph {file script} {
    sta::redirect_string_begin
    set failed [catch {info script $file; uplevel #0 $script} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} {
        error "$file: $message"
    }
    if {[regexp -line {^.*(?:WARNING|Warning|not found|matches nothing).*$} $text line]} {
        error "$file: $line"
    }
}

# Source constraints, a paragraph at a time
# Every paragraph may only add constraints. One that replaces an earlier
# constraint would leave a line in the output that the next one overrides, so
# it stops the run.
set ::clock_tree_built 1
set sections {}
set before [snapshot]
foreach file $mode_files {
    set path $flow_root/$file
    if {![file exists $path]} {
        error "$file not found"
    }
    set blocks {}
    foreach paragraph [paragraphs $path] {
        lassign $paragraph comments script
        run_paragraph $path $script
        set after [snapshot]
        set added {}
        foreach command $after {
            if {[lsearch -exact -sorted $before $command] >= 0} continue
            if {[string match "set_propagated_clock *" $command]} continue
            lappend added $command
        }
        foreach command $before {
            if {[lsearch -exact -sorted $after $command] < 0} {
                error "$file changed an earlier constraint: $command"
            }
        }
        lappend blocks [list $comments [expr {[string trim $script] eq ""}] $added]
        set before $after
    }
    lappend sections $file $blocks
}
set_propagated_clock [all_clocks]
set source_constraints [snapshot]

# Worst slack at every corner
set channel [open $::env(HANDOFF_TIMING) w]
foreach corner $corners {
    foreach side {max min} check {setup hold} {
        set slack [sta::worst_slack_scene [sta::find_scene $corner] $side]
        puts $channel [format "%s %s %.3f" $corner $check [expr {$slack * 1e12}]]
    }
}
close $channel
set channel [open $::env(HANDOFF_CONSTRAINTS) w]
puts $channel [join $source_constraints \n]
close $channel

if {$out_sdc eq ""} {
    exit
}

# Hand-off file
# Port lists are merged where write_sdc gives one command a port with the same
# options, and wrapped, so that a bus reads as one command.
proc merge_ports {commands} {
    set order {}
    set ports [dict create]
    foreach command $commands {
        if {[regexp {^(.*) \[get_ports \{([^{}]*)\}\]$} $command -> head port]} {
            if {![dict exists $ports $head]} {
                lappend order $head
            }
            dict lappend ports $head $port
        } else {
            lappend order $command
        }
    }
    set lines {}
    foreach head $order {
        if {![dict exists $ports $head]} {
            lappend lines $head
            continue
        }
        set names [lsort -dictionary [dict get $ports $head]]
        if {[llength $names] == 1} {
            lappend lines "$head \[get_ports {[lindex $names 0]}\]"
            continue
        }
        set rows {}
        set row "   "
        foreach name $names {
            if {[string length $row] + [string length $name] > 100} {
                lappend rows $row
                set row "   "
            }
            append row " " $name
        }
        lappend rows $row
        lappend lines "$head \[get_ports {\\\n[join $rows " \\\n"]}\]"
    }
    return $lines
}

set database $::env(HANDOFF_ORIGIN)
set channel [open $out_sdc w]
puts $channel "# Generated by scripts/handoff_sdc.tcl from $database, do not edit"
puts $channel "# $level, mode $mode, reference pins nearest the mean clock arrival at [join $corners {, }]"
puts $channel ""
puts $channel "set_units -time ps -capacitance fF"
set clocks_done 0
foreach {file blocks} $sections {
    set title ""
    set body {}
    set clocks {}
    foreach block $blocks {
        lassign $block comments bare added
        if {$title eq "" && $body eq {} && [llength $comments] == 1 && $bare} {
            set title [string trim [string range [lindex $comments 0] 1 end]]
            continue
        }
        if {$added eq {}} continue
        lappend clocks {*}[lsearch -all -inline -glob $added "create_clock *"]
        lappend body [join [concat $comments [merge_ports $added]] \n]
    }
    if {$body eq {}} continue
    puts $channel ""
    if {$title ne ""} {
        puts $channel "# $title"
    }
    puts $channel "# from $file"
    puts $channel ""
    puts $channel [join $body \n\n]
    if {!$clocks_done && $clocks ne {}} {
        puts $channel ""
        puts $channel "# Routed layout"
        puts $channel "# The tree is built, so every clock is propagated."
        foreach command $source_constraints {
            if {[string match "set_propagated_clock *" $command]} {
                puts $channel $command
            }
        }
        set clocks_done 1
    }
}
close $channel
puts "wrote $out_sdc"
