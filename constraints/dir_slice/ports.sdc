# Top-level ports of dir_slice, against the mean clock arrival

set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West edge, mesh stop
set_input_delay {*}$outside -max 450 [get_ports {req_valid req_flit*}]
set_input_delay {*}$outside -min 0 [get_ports {req_valid req_flit*}]
set_output_delay {*}$outside -max 400 [get_ports req_credit]
set_output_delay {*}$outside -min 0 [get_ports req_credit]

# East edge, home agent
set_output_delay {*}$outside -max 500 [get_ports {rsp_valid rsp_flit*}]
set_output_delay {*}$outside -min 0 [get_ports {rsp_valid rsp_flit*}]
set_input_delay {*}$outside -max 450 [get_ports rsp_credit]
set_input_delay {*}$outside -min 0 [get_ports rsp_credit]

# South edge, scan data
# The chiplet's test controller takes 30% of the period for its route. The
# spine's route to a bank pin takes up to 10% more, which gives the 40% that
# the bank's scan pins assume.
set clock_period [get_property [get_clocks clk] period]
set_input_delay {*}$outside -max [expr {0.3 * $clock_period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.3 * $clock_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# South edge, reset
# rst_n is asynchronous to clk and reaches only the first synchronizer stage.
# The zero input delay only makes the path visible. We bound the route to half
# a period in place of setup, so that the synchronizer stays next to its port,
# and drop the hold check, which has no meaning for an asynchronous input.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 500
set_false_path -hold -from [get_ports rst_n]
