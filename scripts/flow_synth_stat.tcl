# Cell and flop counts of a synthesized netlist, from Yosys's own statistics

set out_dir $::env(FLOW_OUT)
set channel [open $out_dir/synth_yosys_stat.txt]
set text [read $channel]
close $channel

set counts [dict create logic 0 flops 0 buffers 0 ties 0 clock_gates 0 macros 0]
set area 0.0
set found 0
foreach line [split $text "\n"] {
    if {![regexp {^\s+(\d+)\s+(\S+)\s+(\S+_ASAP7_75t_\S+|fakeram\S*|dir_bank)$} $line -> count cell_area cell]} continue
    set found 1
    switch -glob $cell {
        DFF* - SDF* { set kind flops }
        BUF* - HB* { set kind buffers }
        TIE* { set kind ties }
        ICG* { set kind clock_gates }
        fakeram* - dir_bank { set kind macros }
        default { set kind logic }
    }
    dict incr counts $kind $count
    if {[string is double -strict $cell_area]} {
        set area [expr {$area + $cell_area}]
    }
}
if {!$found} {
    error "no cells found in $out_dir/synth_yosys_stat.txt"
}

set channel [open $out_dir/synth_stat.txt w]
puts $channel "# Written by scripts/flow_synth_stat.tcl from synth_yosys_stat.txt"
puts $channel [format "%-12s %8s" kind cells]
dict for {kind count} $counts {
    puts $channel [format "%-12s %8d" $kind $count]
}
puts $channel [format "%-12s %8d" "logic+flops" [expr {[dict get $counts logic] + [dict get $counts flops]}]]
puts $channel [format "standard cell area %.1f um2" $area]
close $channel
puts [read [open $out_dir/synth_stat.txt]]
