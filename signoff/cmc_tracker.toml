include = "signoff/cmc_tracker.limits.toml"
design = "designs/cmc_tracker.json"

[files]
synth = "build/cmc_tracker/1_synth.v"
odb = "build/cmc_tracker/6_final.odb"
gds = "build/cmc_tracker/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cmc_tracker.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cmc_tracker.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted on the placed database by flow/scan_insert.tcl"
