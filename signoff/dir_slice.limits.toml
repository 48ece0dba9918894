# Directory slice top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 24000

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# West edge, adjacent mesh stop
[[timing.port]]
name = "req_valid"
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "req_flit*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "req_credit"
modes = ["func", "mbist"]
output_ns = [0.0, 0.40]

# East edge, home agent
[[timing.port]]
name = "rsp_valid"
modes = ["func", "mbist"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "rsp_flit*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "rsp_credit"
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Sustained rate under migration-heavy traffic, from the workload run
[[goal]]
figure = "bench_requests_per_kcycle"
min = 1000

# Largest uncontended west-to-east latency over all four banks
[[goal]]
figure = "bench_latency_cycles"
max = 11

# Memory BIST from the starting configuration write to done
[[goal]]
figure = "bench_bist_cycles"
max = 12000

# Slice outline: four partitions, 12 um channels, ratio 1.2 (261.360 x 218.160 um), fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 57019
