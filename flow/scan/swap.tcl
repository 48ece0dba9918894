# Scan flop swap, run on the floorplan before taps and placement

# scan_replace fails on ASAP7, so every plain flop is replaced by its SDFH twin
# here. The twins keep D, CLK and QN and add SI and SE. SE goes to scan_en now,
# and SI stays open until the chains are stitched after global placement.
set scan_block [ord::get_db_block]
set scan_enable_port [$scan_block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
    error "scan swap: [$scan_block getName] has no scan_en port"
}
set scan_enable_net [$scan_enable_port getNet]
if {$scan_enable_net eq "NULL"} {
    set scan_enable_net [odb::dbNet_create $scan_block scan_en]
    $scan_enable_port connect $scan_enable_net
}

# Every other sequential cell would be left off the chains without a word, so
# an unknown flop or latch stops the flow.
set swap_count 0
set swap_misfits {}
foreach inst [$scan_block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        if {$twin eq "NULL"} {
            error "scan swap: no SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
        }
        # dbInst swapMaster refuses a master with more pins, so the twin is a new
        # instance that takes the flop's nets, place and name.
        set name [$inst getName]
        set scan_flop [odb::dbInst_create $scan_block $twin "${name}.scan_swap"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        $scan_flop setOrient [$inst getOrient]
        $scan_flop setLocation {*}[$inst getLocation]
        $scan_flop setPlacementStatus [$inst getPlacementStatus]
        odb::dbInst_destroy $inst
        $scan_flop rename $name
        [$scan_flop findITerm SE] connect $scan_enable_net
        incr swap_count
    } elseif {[regexp {^(DFF|DH|DL|SDF|ASYNC)} $master_name] && ![string match SDFH* $master_name]} {
        lappend swap_misfits "[$inst getName] ($master_name)"
    }
}
if {[llength $swap_misfits] > 0} {
    error "scan swap: no scan twin for [llength $swap_misfits] sequential cells: [lrange $swap_misfits 0 9]"
}
puts "scan swap: $swap_count flops now SDFH, SE on scan_en"
