# Bank partition sign-off configuration
include = "signoff/dir_bank.limits.toml"
design = "designs/dir_bank.json"
patience = 3

[files]
synth = "build/dir_bank/1_synth.v"
odb = "build/dir_bank/6_final.odb"
gds = "build/dir_bank/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/dir_bank/clock.sdc", "constraints/dir_bank/derate.sdc", "constraints/dir_bank/func.sdc", "constraints/dir_bank/drive.sdc", "constraints/dir_bank/ports.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/dir_bank/clock.sdc", "constraints/dir_bank/derate.sdc", "constraints/dir_bank/mbist.sdc", "constraints/dir_bank/drive.sdc", "constraints/dir_bank/ports.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dir_bank/clock_shift.sdc", "constraints/dir_bank/derate.sdc", "constraints/dir_bank/drive.sdc", "constraints/dir_bank/ports.sdc", "constraints/dir_bank/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# Partition pin budgets, from the budget sheet
[[timing.port]]
name = "scan_in*"
input_pct = [0, 40]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 40]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_pct = [0, 20]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Load bench: the bench again with a monitor bound into every clock gate cell, which
# counts the loads of the read-data and response payload registers
[[extra_bench]]
top = "dir_slice_tb"
files = [
  "rtl/rst_sync.v",
  "rtl/req_ingress.v",
  "rtl/req_steer.v",
  "rtl/rsp_arbiter.v",
  "rtl/cfg_decoder.v",
  "rtl/bist_ctrl.v",
  "rtl/dir_slice.v",
  "model/dir_ref.sv",
  "tb/dir_slice_tb.sv",
  "tb/gate_load_monitor.sv"
]
inc = ["rtl"]
plusargs = [
  "+test=workload +seed=1 +gate_loads",
  "+test=latency +seed=2 +gate_loads",
  "+test=bist +seed=3 +gate_loads",
  "+test=one_bank +seed=4 +gate_loads",
  "+test=two_banks +seed=5 +gate_loads",
  "+test=cfg_lanes_full +seed=6 +gate_loads",
  "+test=credits_withheld +seed=7 +gate_loads",
  "+test=collisions +seed=8 +gate_loads",
  "+test=parity +seed=9 +gate_loads",
  "+test=opcodes +seed=10 +gate_loads",
  "+test=reset +seed=11 +gate_loads",
  "+test=mixed +seed=12 +sram_fault=u_bank0.u_sram_p0:200:17:1,u_bank0.u_sram_p1:131:126:0,u_bank0.u_sram_s:63:255:0,u_bank3.u_sram_p1:128:64:1,u_bank2.u_sram_p1:77:3:1:5650 +gate_loads"
]

# Release 1.3 goals: power in the workload run at TT, cell area with the
# spares, and slack at every corner (the implementation plan, Release 1.3)
[[goal]]
figure = "power_mw"
max = 19.80

[[goal]]
figure = "cell_area_um2"
max = 1830

[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.0
