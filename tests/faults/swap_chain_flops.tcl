# Deliberate test fault: swaps the flops at positions 10 and 11 of the first
# chain in a copy of a chain file, so that the file no longer matches the netlist
set channel [open $::env(FAULT_IN)]
set lines [split [read $channel] "\n"]
close $channel

set first {}
set second {}
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^flop (\d+) (\d+) (\S+)$} $line -> bit position name]} {
        if {$position == 10 && $first eq ""} {
            set first [list $index $bit $name]
        } elseif {$position == 11 && $first ne "" && $bit == [lindex $first 1]} {
            set second [list $index $bit $name]
            break
        }
    }
}
if {$second eq ""} {
    error "swap_chain_flops: $::env(FAULT_IN) has no chain of 12 flops or more"
}

lassign $first first_index bit first_name
lassign $second second_index bit second_name
lset lines $first_index "flop $bit 10 $second_name"
lset lines $second_index "flop $bit 11 $first_name"
set channel [open $::env(FAULT_OUT) w]
puts -nonewline $channel [join $lines "\n"]
close $channel
puts "swap_chain_flops: chain $bit, $first_name and $second_name swapped at positions 10 and 11"
