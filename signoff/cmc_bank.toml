include = "signoff/cmc_bank.limits.toml"
design = "designs/cmc_bank.json"

[files]
synth = "build/cmc_bank/1_synth.v"
odb = "build/cmc_bank/6_final.odb"
gds = "build/cmc_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cmc_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cmc_bank.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted on the placed database by flow/scan_insert.tcl"
