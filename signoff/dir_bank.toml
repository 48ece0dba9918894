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
