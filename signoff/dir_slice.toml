# Slice top-level sign-off configuration
include = "signoff/dir_slice.limits.toml"
design = "designs/dir_slice.json"
patience = 4

[files]
synth = "build/dir_slice/1_synth.v"
odb = "build/dir_slice/6_final.odb"
gds = "build/dir_slice/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "dir_bank"
lef = "build/dir_bank/views/dir_bank.lef"
gds = "build/dir_bank/6_final.gds"
lib = { slow = "build/dir_bank/views/dir_bank_slow.lib", fast = "build/dir_bank/views/dir_bank_fast.lib", typical = "build/dir_bank/views/dir_bank_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/dir_slice/clock.sdc", "constraints/dir_slice/derate.sdc", "constraints/dir_slice/func.sdc", "constraints/dir_slice/drive.sdc", "constraints/dir_slice/ports.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/dir_slice/clock.sdc", "constraints/dir_slice/derate.sdc", "constraints/dir_slice/mbist.sdc", "constraints/dir_slice/drive.sdc", "constraints/dir_slice/ports.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dir_slice/clock_shift.sdc", "constraints/dir_slice/derate.sdc", "constraints/dir_slice/drive.sdc", "constraints/dir_slice/ports.sdc", "constraints/dir_slice/shift.sdc"]

# Reset synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.stage_first"]
reason = "rst_n is asynchronous at the port and enters only the two-flop synchronizer, whose output feeds the spine reset register"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# Scan ports and drivers, from the budget sheet
[[timing.port]]
name = "scan_in*"
input_pct = [0, 30]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 30]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_pct = [0, 10]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Functional ports in shift keep their functional budgets
[[timing.port]]
name = ["req_valid", "req_flit*", "rsp_credit"]
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "req_credit"
modes = ["shift"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["rsp_valid", "rsp_flit*"]
modes = ["shift"]
output_ns = [0.0, 0.50]

# Load bench: the bench again with a monitor bound into every clock gate cell, which
# counts the loads of the read-data and response payload registers
[[extra_bench]]
top = "dir_slice_tb"
files = ["model/dir_ref.sv", "tb/dir_slice_tb.sv", "tb/gate_load_monitor.sv"]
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
max = 81.9

[[goal]]
figure = "cell_area_um2"
max = 1680

[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.0
