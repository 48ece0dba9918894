# Picture of the spine after the ECO, new cells drawn apart from kept ones
set build_dir $::env(FLOW_BUILD)
read_db $build_dir/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set added [dict create]
set channel [open $build_dir/reports/eco_changes.txt]
foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] eq "added"} {
        dict set added [lindex $line 1] 1
    }
}
close $channel

set channel [open $build_dir/eco_spine.boxes w]
set die [$block getDieArea]
puts $channel [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] \
    [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    if {[$master isBlock]} {
        set kind macro
    } elseif {[dict exists $added [string map {\\[ [ \\] ]} [$inst getName]]]} {
        set kind [expr {[string match SDFH* [$master getName]] ? "new_flop" : "new_logic"}]
    } else {
        set kind kept
    }
    set box [$inst getBBox]
    puts $channel [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $channel
exec env QT_QPA_PLATFORM=offscreen PICTURE_BOXES=$build_dir/eco_spine.boxes \
    PICTURE_PNG=$build_dir/reports/eco_spine.png klayout -z -r $::env(FLOW_ROOT)/eco/picture.py
