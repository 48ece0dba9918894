# Clock buffers left without loads

# Moving port registers between clock nets can leave a leaf buffer with no
# load. Global route gives such a net no guide, and the detailed router then
# stops on the buffer's output pin (DRT-0222), so these buffers are removed,
# and any buffer above that loses its last load with them.
proc remove_unloaded_clock_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    while 1 {
        set found {}
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$loads == 0 && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
                lappend found [list [$driver getInst] $net]
            }
        }
        if {[llength $found] == 0} break
        foreach pair $found {
            lassign $pair inst net
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
    }
    puts "clock buffers without loads removed: $removed"
    return $removed
}

# Names of pads and their nets that were built from an escaped register name
# keep a backslash before an underscore, which the SPEF reader takes for a
# syntax error (STA-1670). Only those lose their backslashes. The escaped
# brackets of every other name stay as they are.
proc clean_clock_names {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach inst [$block getInsts] {
        if {[regexp {\\[^\[\]]} [$inst getName]]} {
            $inst rename [string map {"\\" ""} [$inst getName]]
            incr renamed
        }
    }
    foreach net [$block getNets] {
        if {[regexp {\\[^\[\]]} [$net getName]]} {
            $net rename [string map {"\\" ""} [$net getName]]
            incr renamed
        }
    }
    puts "pad names without backslashes: $renamed"
    return $renamed
}
