# Scan enable in shift and in the flow

source /opt/signoff/sdc.tcl
set clock_period [get_property [get_clocks clk] period]
set test_side [at_mean_arrival clk]

# The test controller moves scan_en on the falling edge of the shift clock, so
# we launch it there, and setup and hold are checked from scan_en to every scan
# flop, clock gate, chip-enable gate and bank scan_en pin. The controller's
# route takes a tenth of the period and the spine's route to the banks another.
set_input_delay {*}$test_side -clock_fall -max [expr {0.1 * $clock_period}] [get_ports scan_en]
set_input_delay {*}$test_side -clock_fall -min 0 [get_ports scan_en]
