# Release 1.2 top: the BIST failure record as an ECO of the routed top
include = "signoff/dir_slice.limits.toml"
name = "dir_slice-eco"
design = "designs/dir_slice_eco.json"
patience = 4

[files]
synth = "build/eco/1_synth.v"
odb = "build/eco/6_final.odb"
gds = "build/eco/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/src/tb/macros/fakeram7_64x256.v"]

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
files = ["build/eco/src/model/dir_ref.sv", "build/eco/src/tb/dir_slice_tb.sv", "build/eco/src/tb/gate_load_monitor.sv"]
inc = ["build/eco/src/rtl"]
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

# The ECO keeps release 1.1's routed top: every start cell stays where it
# was, apart from the gates of the old reply-register cones, which nothing
# reads once their registers take the new cones (eco/bist_diag.tcl records
# them). Fill and decap give way to the new cells and are put back; the
# check does not count them.
[frozen]
start = "build/dir_slice/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "diag_*", "u_bist_ctrl.trail_*", "u_bist_ctrl.fail_seen*", "u_bist_ctrl.record_valid*",
  "_8626_", "_8573_", "_8563_", "_8560_", "_8541_", "_8539_", "_8536_", "_8533_",
  "_8620_", "_8615_", "_8502_", "_8604_", "_8598_", "_8594_", "_8591_", "_8587_",
  "_8583_", "_8577_", "_8625_", "_8572_", "_8562_", "_8559_", "_8540_", "_8538_",
  "_8535_", "_8532_", "_8619_", "_8614_", "_8501_", "_8603_", "_8597_", "_8593_",
  "_8588_", "place785", "_8584_", "place786", "_8582_", "_8576_", "_8624_", "_8571_",
  "_8561_", "_8558_", "place1058", "_8534_", "place1056", "_8618_", "_8613_", "place1047",
  "place784", "_8596_", "_8592_", "_8590_", "_8586_", "place787", "_8575_", "_8622_",
  "_8623_", "_8570_", "_8617_", "_8605_", "_8609_", "_8612_", "_8602_", "_8589_",
  "_8585_", "_8581_", "_8574_", "_8621_", "_8616_", "_8608_", "_8611_", "_8599_",
  "_8601_", "_8579_", "_8580_", "_8607_", "_8610_", "_8600_", "_8606_",
]
reason = "the old cones of the changed reply-register bits are removed, and the new flops are sinks of existing leaf buffers"

# ECO targets
[[goal]]
figure = "cells_moved"
max = 0

# Kept cells may change threshold flavour in place where a new path needs
# hold (eco/bist_diag_fix.tcl), and slew repair on a touched net may size a
# kept driver within its footprint: two at most.
[[goal]]
figure = "cells_resized"
max = 2
