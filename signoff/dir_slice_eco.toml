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

# The ECO keeps release 1.1's routed top: every start cell stays where it
# was, apart from fill and decap, which give way to the new cells and are put
# back, and the gates of the old reply-register cones, which nothing reads
# once their registers take the new cones (eco/bist_diag.tcl records both).
[frozen]
start = "build/dir_slice/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["FILLER_*"]
reason = "fill and decap give way to the new cells, the old cones of the changed reply-register bits are removed, and the new flops are sinks of existing leaf buffers"

# ECO targets
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
