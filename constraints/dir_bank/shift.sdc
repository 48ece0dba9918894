# Scan enable in shift and in the flow

source /opt/signoff/sdc.tcl
set clock_period [get_property [get_clocks clk] period]
set test_side [at_mean_arrival clk]

# The test controller moves scan_en on the falling edge of the shift clock, so
# we launch it there, and setup and hold are checked from scan_en to every scan
# flop, clock gate and chip-enable gate. The controller's route and the spine's
# take a fifth of the period. That leaves the bank 3 ns in shift for its
# scan_en tree, or 300 ps when the flow times it at 1.0 GHz.
set_input_delay {*}$test_side -clock_fall -max [expr {0.2 * $clock_period}] [get_ports scan_en]
set_input_delay {*}$test_side -clock_fall -min 0 [get_ports scan_en]
