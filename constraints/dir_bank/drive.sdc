# Spine drivers at the partition pins

# Every input, clk included, is driven by a spine repeater that stands in the channel at the partition edge.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
