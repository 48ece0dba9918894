# dir_slice power grid: the bank grid's layers in the channels, M7 straps over the whole die

add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Standard cell grid
define_pdn_grid -name slice -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid slice -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -followpins
# The channels carry twice the bank's M5 strap density, so that no cell is
# more than 1.35 um of rail from a strap. M6 keeps the bank's pitch, since it is the channel's only
# horizontal layer above M4 and the clock runs on it.
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 0.576 -pitch 10.8 -offset 2.0
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}
# pdngen's default V6 arrays put cuts 34 nm apart where the deck wants 45.
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

# Banks
# Each bank brings its supply pins up on M6, and the M7 straps cross them.
define_pdn_grid -name banks -macro -cells dir_bank -voltage_domains CORE \
    -halo [list $pdn_bank_halo $pdn_bank_halo $pdn_bank_halo $pdn_bank_halo]
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078

pdngen
