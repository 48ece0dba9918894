# Flow constraints of dir_slice

# scan_en stays free, so that the shift paths are timed at 1.0 GHz and get
# their hold repair in placement and after the clock tree.
set constraints_dir [file dirname [file normalize [info script]]]
foreach part {clock derate drive ports shift} {
    source $constraints_dir/$part.sdc
}

# scan_en only changes during shift at 10 ns, and shift mode signs off its
# setup there. Timed at the flow's 1.0 GHz it would make repair buffer a
# whole-die net for a rate it never runs at, so only its setup is cut here.
# Its hold and every shift path between flops stay timed.
set_false_path -setup -from [get_ports scan_en]
