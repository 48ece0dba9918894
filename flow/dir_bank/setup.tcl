# dir_bank block settings

set design dir_bank
set model_libs {}

# Floorplan
set target_utilization 0.53
set core_margin 1.08
set macro_halo 1.0
set hold_strip 5.0
set hold_strip_density 30

# The slice outline fixes the bank's aspect ratio. Two banks and one channel each
# way, plus the die margins, must give a slice 1.2 times as wide as tall.
set slice_ratio 1.2
set slice_channel 12.0
set slice_margin 4.0

# Pins on the spine (south) edge
set pin_layer M5
set pin_pitch 0.576
set pin_depth 0.384
set pin_end_margin 4.0

# Routing and supply
set min_route_layer M2
set max_route_layer M6
set supply_pin_layer M6
set tap_distance 25

# Placement
set place_density 0.62
set max_repair_utilization 75

# Views for the top level come from this stage.
set abstract_stage 3_place

# Clock tree
# The clock-path transition limit of every mode's SDC, at every corner
set clock_path_slew_ps 62
