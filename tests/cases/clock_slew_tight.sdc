# Clock-path slew limit below what a placement-estimated tree reaches, to see scripts/clock_slew.tcl fail (ps)

set_max_transition -clock_path 60 [get_clocks clk]
