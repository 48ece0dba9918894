# Memory BIST mode

# Scan shift is off while BIST runs, as in functional operation.
set_case_analysis 0 [get_ports scan_en]

# Collar select
set collar_select [get_cells -filter "ref_name =~ *DF*" *bist_sel_q*]
if {[llength $collar_select] != 1} {
    error "mbist.sdc: expected one collar-select register, found [llength $collar_select]"
}

# The registered bist_sel feeds all three collars and stays high for the whole
# march, so we time only the BIST source of every macro input. Synthesis maps
# the register onto a QN-only flop with the inverter after it, so QN low means BIST.
set_case_analysis 0 [get_pins -of_objects $collar_select -filter "name == QN"]
