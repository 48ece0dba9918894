# Tables of cells and flops by unit from the hierarchical Yosys statistics

proc fail {message} {
    puts stderr "unit_cells_report: $message"
    exit 1
}

proc kind_of {cell} {
    switch -glob $cell {
        DFF* - SDF* { return flops }
        BUF* - HB* { return buffers }
        TIE* { return ties }
        ICG* { return clock_gates }
        default { return logic }
    }
}

proc group {number} {
    set text [format %d $number]
    while {[regsub {^(-?\d+)(\d{3})} $text {\1,\2} text]} {}
    return $text
}

set kinds {logic flops buffers ties clock_gates}
set stat_keys {wires {wire bits} {public wires} {public wire bits} ports {port bits} memories {memory bits} processes}

# Statistics of one level
# Each module section lists its own cells and then its submodules. The
# design hierarchy section at the end gives the count with submodules, which
# the sum over the tree must reproduce.
proc read_level {level path} {
    global kinds stat_keys local macros children listed module_names
    if {![file readable $path]} {
        fail "$level: cannot read $path"
    }
    set channel [open $path]
    set lines [split [read $channel] "\n"]
    close $channel

    set module_names($level) {}
    set section ""
    set hierarchy_total ""
    foreach line $lines {
        if {[regexp {^=== (.+) ===$} $line -> name]} {
            set section $name
            set part cells
            if {$name eq "design hierarchy"} continue
            if {$name in $module_names($level)} {
                fail "$level: module $name listed twice"
            }
            lappend module_names($level) $name
            set key $level|$name
            foreach kind [concat $kinds area] {
                set local($key|$kind) 0
            }
            set macros($key) {}
            set children($key) {}
            set listed($key) ""
            continue
        }
        if {$section eq ""} continue
        if {$section eq "design hierarchy"} {
            if {$hierarchy_total eq "" && [regexp {^\s+(\d+)\s+\S+\s+(\S+)$} $line -> count name]} {
                if {$name ne $level} {
                    fail "$level: design hierarchy starts at $name"
                }
                set hierarchy_total $count
            }
            continue
        }
        if {[regexp {^\s*$|^\s+[+|]|Chip area for|of which used for|Area for cell type .* is unknown} $line]} continue
        if {![regexp {^\s+(\d+|-)\s+(\S+)\s+(\S.*)$} $line -> count type_area name]} {
            fail "$level: line not understood in $section: $line"
        }
        set name [string trim $name]
        set key $level|$section
        if {$name in $stat_keys} {
            if {$name in {memories processes} && $count ni {0 -}} {
                fail "$level: $section still holds $count $name"
            }
            continue
        }
        if {$name eq "cells"} {
            set listed($key) $count
            continue
        }
        if {$name eq "submodules"} {
            set part submodules
            continue
        }
        if {![string is integer -strict $count]} {
            fail "$level: no count for $name in $section"
        }
        if {$part eq "submodules"} {
            lappend children($key) {*}[lrepeat $count $name]
        } elseif {[string match *_ASAP7_75t_* $name]} {
            if {![string is double -strict $type_area]} {
                fail "$level: no area for $name in $section"
            }
            incr local($key|[kind_of $name]) $count
            set local($key|area) [expr {$local($key|area) + $type_area}]
        } elseif {[string match fakeram* $name] || $name eq "dir_bank"} {
            dict incr macros($key) $name $count
        } else {
            fail "$level: cell $name in $section is neither a kit cell, a macro nor a submodule"
        }
    }

    if {$level ni $module_names($level)} {
        fail "$level: no section for the top module in $path"
    }
    if {$hierarchy_total eq ""} {
        fail "$level: no design hierarchy section in $path"
    }
    foreach name $module_names($level) {
        set key $level|$name
        set own 0
        foreach kind $kinds {
            incr own $local($key|$kind)
        }
        foreach {macro count} $macros($key) {
            incr own $count
        }
        if {$listed($key) ne $own} {
            fail "$level: $name lists $listed($key) cells, its cell lines add up to $own"
        }
        foreach child $children($key) {
            if {$child ni $module_names($level)} {
                fail "$level: submodule $child of $name has no section"
            }
        }
    }
    lassign [subtree $level $level] counts
    set with_macros [dict get $counts cells]
    foreach {macro count} [dict get $counts macros] {
        incr with_macros $count
    }
    if {$with_macros != $hierarchy_total} {
        fail "$level: the tree adds up to $with_macros cells, the design hierarchy gives $hierarchy_total"
    }
}

# Counts of a module with everything below it
proc subtree {level name} {
    global kinds local macros children
    set key $level|$name
    set counts [dict create cells 0 area $local($key|area) macros $macros($key)]
    foreach kind $kinds {
        dict set counts $kind $local($key|$kind)
        dict incr counts cells $local($key|$kind)
    }
    foreach child $children($key) {
        lassign [subtree $level $child] below
        foreach field [concat cells $kinds] {
            dict incr counts $field [dict get $below $field]
        }
        dict set counts area [expr {[dict get $counts area] + [dict get $below area]}]
        set merged [dict get $counts macros]
        foreach {macro count} [dict get $below macros] {
            dict incr merged $macro $count
        }
        dict set counts macros $merged
    }
    return [list $counts]
}

# Instance name below its parent, module and full path of a module kept per
# instance (module$path)
proc instance_of {level name {parent ""}} {
    if {$name eq $level} {
        return [list $level $level $level]
    }
    if {![regexp {^([^$]+)\$(.+)$} $name -> module path]} {
        fail "$level: module $name carries no instance path"
    }
    if {$parent eq ""} {
        set parent $level
    }
    lassign [instance_of $level $parent] - - parent_path
    if {[string first $parent_path. $path] != 0} {
        fail "$level: instance $path does not lie under $parent_path"
    }
    return [list [string range $path [string length $parent_path.] end] $module $path]
}

proc macro_text {macros} {
    set parts {}
    foreach {macro count} $macros {
        lappend parts "$count $macro"
    }
    return [join $parts ", "]
}

# Arguments
set out_dir ""
set levels {}
for {set index 0} {$index < [llength $argv]} {incr index} {
    set argument [lindex $argv $index]
    if {$argument eq "-out"} {
        set out_dir [lindex $argv [incr index]]
    } elseif {[regexp {^([^=]+)=(.+)$} $argument -> level path]} {
        lappend levels $level $path
    } else {
        fail "unknown argument $argument"
    }
}
if {$out_dir eq "" || [llength $levels] == 0} {
    fail "usage: -out DIR LEVEL=STAT_FILE ..."
}
foreach {level path} $levels {
    read_level $level $path
}
file mkdir $out_dir

# Every instance, indented by depth
proc tree_rows {level name depth {parent ""}} {
    global children local kinds
    lassign [subtree $level $name] counts
    lassign [instance_of $level $name $parent] instance module
    set rows [list [format "%-44s %-16s %7d %6d %7d %5d %9.1f  %s" \
        "[string repeat {  } $depth]$instance" $module [dict get $counts cells] [dict get $counts flops] \
        [dict get $counts buffers] [dict get $counts clock_gates] [dict get $counts area] \
        [macro_text [dict get $counts macros]]]]
    set key $level|$name
    if {[llength $children($key)] > 0} {
        set own 0
        foreach kind $kinds {
            incr own $local($key|$kind)
        }
        lappend rows [format "%-44s %-16s %7d %6d %7d %5d %9.1f" \
            "[string repeat {  } [expr {$depth + 1}]](own cells)" $module $own $local($key|flops) \
            $local($key|buffers) $local($key|clock_gates) $local($key|area)]
    }
    foreach child [lsort -dictionary $children($key)] {
        lappend rows {*}[tree_rows $level $child [expr {$depth + 1}] $name]
    }
    return $rows
}

set channel [open $out_dir/unit_cells.txt w]
puts $channel "# Standard cells by instance, synthesized with the hierarchy kept; every count includes the instances below"
foreach {level path} $levels {
    puts $channel ""
    puts $channel [format "%-44s %-16s %7s %6s %7s %5s %9s  %s" instance module cells flops buffers gates area_um2 macros]
    foreach row [tree_rows $level $level 0] {
        puts $channel [string trimright $row]
    }
}
close $channel

# Table for the implementation plan: each unit under a level's top, the
# level's own cells and the total. A level that holds another level as a
# macro also gets a row with those copies counted in.
set table {}
lappend table ".. list-table::" "   :header-rows: 1" ""
lappend table "   * - Level" "     - Unit" "     - Cells" "     - Flops" "     - Macros"
proc table_row {level unit cells flops macros} {
    upvar table table
    lappend table "   * - $level" "     - $unit" "     - [group $cells]" "     - [group $flops]" [string trimright "     - $macros"]
}
set totals {}
foreach {level path} $levels {
    foreach child [lsort -dictionary -unique $children($level|$level)] {
        set copies [llength [lsearch -all -exact $children($level|$level) $child]]
        lassign [subtree $level $child] counts
        lassign [instance_of $level $child] instance module
        set unit "``$instance`` (``$module``)"
        if {$copies > 1} {
            set unit "$copies x $unit"
        }
        table_row $level $unit [expr {$copies * [dict get $counts cells]}] \
            [expr {$copies * [dict get $counts flops]}] [macro_text [dict get $counts macros]]
    }
    set own 0
    foreach kind $kinds {
        incr own $local($level|$level|$kind)
    }
    table_row $level "cells of ``$level`` itself" $own $local($level|$level|flops) ""
    lassign [subtree $level $level] counts
    table_row $level "**total**" [dict get $counts cells] [dict get $counts flops] \
        [macro_text [dict get $counts macros]]
    dict set totals $level $counts
}
foreach {level path} $levels {
    set counts [dict get $totals $level]
    set cells [dict get $counts cells]
    set flops [dict get $counts flops]
    set held 0
    set all_macros {}
    foreach {macro count} [dict get $counts macros] {
        if {![dict exists $totals $macro]} {
            dict incr all_macros $macro $count
            continue
        }
        incr cells [expr {$count * [dict get $totals $macro cells]}]
        incr flops [expr {$count * [dict get $totals $macro flops]}]
        foreach {inner inner_count} [dict get $totals $macro macros] {
            dict incr all_macros $inner [expr {$count * $inner_count}]
        }
        incr held
    }
    if {$held > 0} {
        table_row $level "**total with every partition**" $cells $flops [macro_text $all_macros]
    }
}
set channel [open $out_dir/unit_cells.rst w]
puts $channel [join $table "\n"]
close $channel
puts [join $table "\n"]
