# A hand-off SDC read in plain OpenSTA, as an integrator reads it
source $::env(FLOW_ROOT)/flow/common/kit_asap7.tcl

proc setting {name {default ""}} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set level $::env(HANDOFF_LEVEL)
set sdc $::env(HANDOFF_SDC)
set corners [setting HANDOFF_CORNERS ss]
set extra_libs [setting HANDOFF_LIBS]
set blackboxes [setting HANDOFF_BLACKBOXES]
set spef_pattern [setting HANDOFF_SPEF]
set faults {}

proc quiet {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        append text [expr {[string match "Error*" $message] ? $message : "Error: $message"}] \n
    }
    return $text
}

# Liberty
dict set kit_corner_tag tt TT
suppress_msg 1212
define_corners {*}$corners
foreach corner $corners {
    foreach vt {lvt rvt slvt} {
        foreach lib [kit_libs $corner $vt] {
            read_liberty -corner $corner $lib
        }
    }
    foreach master $macro_masters {
        read_liberty -corner $corner [macro_lib $master]
    }
    if {[dict exists $extra_libs $corner]} {
        foreach lib [dict get $extra_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# Netlist
# Only the modules named as black boxes may be missing.
set text [quiet {
    read_verilog $::env(HANDOFF_NETLIST)
    link_design $level
}]
set boxed {}
foreach line [split $text \n] {
    if {[regexp {module (\S+) not found\. Creating black box} $line -> module] && $module in $blackboxes} {
        lappend boxed $module
        continue
    }
    if {[regexp {Warning|Error} $line]} {
        lappend faults "netlist: $line"
    }
}
foreach module [lsort -unique $boxed] {
    puts "$module read as a black box"
}

if {$spef_pattern ne "" && $faults eq {}} {
    foreach corner $corners {
        set text [quiet {read_spef -corner $corner [string map [list CORNER $corner] $spef_pattern]}]
        foreach line [split $text \n] {
            if {[regexp {Warning|Error} $line]} {
                lappend faults "parasitics: $line"
            }
        }
    }
}

# Constraints
# A hand-off SDC stands alone, so source is refused while it is read, and the
# sign-off procedures are not defined here.
if {$faults eq {}} {
    rename source source_allowed
    proc source {args} {
        error "the SDC sources [lindex $args end]"
    }
    set text [quiet {read_sdc $sdc}]
    rename source {}
    rename source_allowed source
    foreach line [split $text \n] {
        if {[regexp {Warning|Error|not found|matches nothing} $line]} {
            lappend faults "constraints: $line"
        }
    }
}

# Reference pins
# Each must be the clock pin of a register in this netlist.
if {$faults eq {}} {
    set channel [open $sdc]
    set content [read $channel]
    close $channel
    set clock_pins {}
    foreach pin [all_registers -clock_pins] {
        dict set clock_pins [get_full_name $pin] 1
    }
    set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^{}]+\}\]} $content]]
    foreach reference $references {
        regexp {\{([^{}]+)\}} $reference -> name
        if {![dict exists $clock_pins $name]} {
            lappend faults "reference pin $name is not a register clock pin of $level"
        }
    }
    if {[regexp -- {-reference_pin [^\[]} $content]} {
        lappend faults "a reference pin is given other than as one \[get_pins {NAME}\]"
    }
    if {[llength [all_clocks]] == 0} {
        lappend faults "no clock defined"
    }
    puts "$sdc: [llength [all_clocks]] clocks, [llength $references] reference pins"
}

if {$faults eq {} && [setting HANDOFF_TIMING] ne ""} {
    set channel [open $::env(HANDOFF_TIMING) w]
    foreach corner $corners {
        foreach side {max min} check {setup hold} {
            set slack [sta::worst_slack_scene [sta::find_scene $corner] $side]
            puts $channel [format "%s %s %.3f" $corner $check [expr {$slack * 1e12}]]
        }
    }
    close $channel
}

if {$faults eq {} && [setting HANDOFF_CONSTRAINTS] ne ""} {
    set snapshot [setting HANDOFF_CONSTRAINTS].sdc
    write_sdc -no_timestamp $snapshot
    set channel [open $snapshot]
    set text [read $channel]
    close $channel
    set commands {}
    foreach line [split [string map [list "\\\n" " "] $text] \n] {
        set line [regsub -all {\s+} [string trim $line] " "]
        if {$line eq "" || [string index $line 0] eq "#" || [string match "current_design *" $line]} continue
        lappend commands $line
    }
    set channel [open $::env(HANDOFF_CONSTRAINTS) w]
    puts $channel [join [lsort -unique $commands] \n]
    close $channel
}

foreach fault $faults {
    puts "FAIL: $fault"
}
if {$faults ne {}} {
    exit 1
}
puts "PASS: $sdc reads in OpenSTA against $::env(HANDOFF_NETLIST)"
exit 0
