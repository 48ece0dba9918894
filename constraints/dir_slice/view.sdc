# Timing views of dir_slice for chip integration

# The views leave out set_driving_cell, because write_timing_model would add the
# clock driver to every arc. scan_en stays free, so the views keep the scan arcs.
set constraints_dir [file dirname [file normalize [info script]]]
foreach part {clock derate ports shift} {
    source $constraints_dir/$part.sdc
}
