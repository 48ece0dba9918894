# Test case for the clock delay chain check: a copy of a database in which the
# clock buffers that start a run of three or more are bypassed, until every run
# is two cells long at most. The timing of the copy means nothing.
read_db $::env(CASE_IN)
set block [ord::get_db_block]

proc signal_iterm {inst io_type} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $io_type} {
            return $iterm
        }
    }
    return NULL
}

# The one buffer or inverter that the output of inst drives, or NULL
proc single_successor {inst} {
    set output [signal_iterm $inst OUTPUT]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [llength [[$output getNet] getBTerms]] > 0} {
        return NULL
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1 || ![regexp {^(BUF|CKINV|INV)} [[[lindex $loads 0] getMaster] getName]]} {
        return NULL
    }
    return [lindex $loads 0]
}

proc clock_buffer {inst} {
    set input [signal_iterm $inst INPUT]
    return [expr {[regexp {^BUF} [[$inst getMaster] getName]] && $input ne "NULL"
        && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"}]
}

# One buffer at a time, since each bypass changes the loads of its neighbours.
set bypassed {}
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        if {![clock_buffer $inst]} continue
        set next [single_successor $inst]
        if {$next eq "NULL" || [single_successor $next] eq "NULL"} continue
        set output_net [[signal_iterm $inst OUTPUT] getNet]
        set load [signal_iterm $next INPUT]
        $load disconnect
        $load connect [[signal_iterm $inst INPUT] getNet]
        lappend bypassed [$inst getName]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
        set changed 1
        break
    }
}
if {[llength $bypassed] == 0} {
    error "clock_runs_bypass: $::env(CASE_IN) has no run of three clock buffers or more"
}
write_db $::env(CASE_OUT)
puts "clock_runs_bypass: [llength $bypassed] clock buffers bypassed: [join $bypassed {, }]"
