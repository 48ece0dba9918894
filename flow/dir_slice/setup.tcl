# dir_slice block settings

set design dir_slice
set bank_build $::env(FLOW_BANK_BUILD)
set bank_lef $bank_build/dir_bank.lef
set model_libs [dict create ss $bank_build/dir_bank_ss.lib ff $bank_build/dir_bank_ff.lib]

# Floorplan
# Banks 0 and 2 stand north of the spine, 1 and 3 south of it, 0 and 1 in the west pair.
set bank_places [dict create \
    u_bank0 {west north R0} \
    u_bank1 {west south MX} \
    u_bank2 {east north R0} \
    u_bank3 {east south MX}]
set spine_channel 12.0
set pair_channel 12.0
set die_margin 4.0
set core_margin 1.08
set bank_halo 1.0
# The channel straps stop this far from a bank, inside the placement halo,
# so that they reach past the outermost rail of the channel's last row and
# take its vias. Stopped at the placement halo (1.0 um), they ended 8 nm
# short of the via's enclosure, that rail had no via under any bank, and VSS
# dropped 2.81% in the middle of the spine channel (run 14).
set pdn_bank_halo 0.5

# Pins
set side_pin_layer M4
set side_pin_pitch 0.144
set south_pin_layer M5
set south_pin_pitch 0.144
set pin_depth 0.384

# Routing and supply
set min_route_layer M2
set max_route_layer M7
set supply_pin_layer M7
set tap_distance 25
# Global-route capacity kept back on every layer. At 0.25 the channel's
# horizontal tracks overflowed where the four banks' pins meet the spine
# (3,817 overflow before any congestion iteration, run 20), and the router
# cleared it with detours round the die margin: the top's first clock net
# ran 400 um round u_bank1 for a 70 um span, the clock spread reached 614 ps
# at SS under global route, and the port trim, the repairs and legalization
# that followed failed (runs 20 and 21). At 0.15 the same placement routed
# globally with the clock's spread at 190 ps and setup at -82 ps.
set route_layer_adjustment 0.15

# Placement
set place_density 0.50
# The banks count as used area, so the top is at 88% before any repair.
set max_repair_utilization 95

# Clock tree
# The clock-path transition limit of every mode's SDC, at every corner
set clock_path_slew_ps 62
