# Flow constraints of dir_bank

# scan_en stays free, so that the shift paths are timed at 1.0 GHz and get
# their hold repair in placement and after the clock tree.
set constraints_dir [file dirname [file normalize [info script]]]
foreach part {clock derate drive ports shift} {
    source $constraints_dir/$part.sdc
}

# scan_en only changes during shift at 10 ns, and shift mode signs off its
# setup there. At the flow's 1.0 GHz its 2,400-load net would take repair
# effort for a rate it never runs at, so only its setup is cut here. Its hold
# and every shift path between flops stay timed.
set_false_path -setup -from [get_ports scan_en]
