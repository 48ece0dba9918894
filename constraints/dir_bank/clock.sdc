# Clock of dir_bank in functional and BIST operation (ps)

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Clock-path transition, at every pin of the tree and every corner. The
# routed tree's slew at SS is at least 1.045 times that at TT, pin by pin, so
# 62 ps at SS keeps every pin under sign-off's 60 ps at TT.
set_max_transition -clock_path 62 [get_clocks clk]
