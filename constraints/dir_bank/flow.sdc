# Flow constraints of dir_bank

# scan_en stays free, so that the shift paths are timed at 1.0 GHz and get
# their hold repair in placement and after the clock tree.
set constraints_dir [file dirname [file normalize [info script]]]
foreach part {clock derate drive ports shift} {
    source $constraints_dir/$part.sdc
}
