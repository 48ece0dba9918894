# Memory BIST mode

# Scan shift is off while BIST runs, as in functional operation.
set_case_analysis 0 [get_ports scan_en]

# Collar select
# The spine register drives bist_sel of every bank. Read flat, the query also
# finds the collar-select register inside each bank.
set collar_select [get_cells -hierarchical -filter "ref_name =~ *DF*" *bist_sel*]
if {[llength $collar_select] ni {1 5}} {
    error "mbist.sdc: expected the spine's bist_sel register, and the four bank registers when read flat, found [llength $collar_select]"
}

# bist_sel stays high for the whole march, so we time only the BIST source of
# every macro input. Synthesis maps each register onto a QN-only flop with the
# inverter after it, so QN low means BIST.
set_case_analysis 0 [get_pins -of_objects $collar_select -filter "name == QN"]
