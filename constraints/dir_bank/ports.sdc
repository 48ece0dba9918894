# Partition pins of dir_bank, against the mean clock arrival

# Every output drives a spine repeater and about 20 um of M5.
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set spine [at_mean_arrival clk]

# Request bus and reset from the spine
set request_pins [get_ports {rst_n req_valid req_op* req_addr* req_core* req_tag* req_inject}]
set_input_delay {*}$spine -max 600 $request_pins
set_input_delay {*}$spine -min 0 $request_pins
set_output_delay {*}$spine -max 600 [get_ports req_credit]
set_output_delay {*}$spine -min 0 [get_ports req_credit]

# Response lane to the arbiter
set lane_pins [get_ports {rsp_valid rsp_flit* parity_error}]
set_output_delay {*}$spine -max 600 $lane_pins
set_output_delay {*}$spine -min 0 $lane_pins
set_input_delay {*}$spine -max 600 [get_ports lane_credit]
set_input_delay {*}$spine -min 0 [get_ports lane_credit]

# BIST controller
set bist_pins [get_ports {bist_sel bist_ce bist_we bist_addr* bist_bg* bist_inv bist_cmp bist_clear}]
set_input_delay {*}$spine -max 600 $bist_pins
set_input_delay {*}$spine -min 0 $bist_pins
set_output_delay {*}$spine -max 600 [get_ports bist_fail*]
set_output_delay {*}$spine -min 0 [get_ports bist_fail*]

# Scan data
# Scan budgets are a share of the period, so that one file serves shift and the
# flow's 1.0 GHz. The chains run straight through the spine to the south edge.
set clock_period [get_property [get_clocks clk] period]
set_input_delay {*}$spine -max [expr {0.4 * $clock_period}] [get_ports scan_in*]
set_input_delay {*}$spine -min 0 [get_ports scan_in*]
set_output_delay {*}$spine -max [expr {0.4 * $clock_period}] [get_ports scan_out*]
set_output_delay {*}$spine -min 0 [get_ports scan_out*]
