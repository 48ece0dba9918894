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
sdc = ["constraints/dir_bank/clock.sdc", "constraints/dir_bank/drive.sdc", "constraints/dir_bank/ports.sdc", "constraints/dir_bank/derate.sdc", "constraints/dir_bank/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/dir_bank/clock.sdc", "constraints/dir_bank/drive.sdc", "constraints/dir_bank/ports.sdc", "constraints/dir_bank/derate.sdc", "constraints/dir_bank/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dir_bank/clock_shift.sdc", "constraints/dir_bank/drive.sdc", "constraints/dir_bank/derate.sdc", "constraints/dir_bank/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"
