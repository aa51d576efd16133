# cmc_bank at 900 MHz: the revision after the timing ECO rounds, with CORE_PERIOD=1111 in the SDC
include = "signoff/cmc_bank_900.limits.toml"
design = "build/900/design/cmc_bank.json"

# The ECO rounds keep the netlist, so equivalence is proved against the
# base's synthesized netlist.
[files]
synth = "build/cmc_bank/1_synth.v"
odb = "build/900/cmc_bank/6_final.odb"
gds = "build/900/cmc_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cmc_bank.func.sdc"]
vars = { CORE_PERIOD = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/cmc_bank.shift.sdc"]
vars = { CORE_PERIOD = "1111" }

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
[[timing.port]]
name = ["req_*"]
input_pct = [0, 55]

[[timing.port]]
name = ["rst_n"]
input_pct = [0, 20]

[[timing.port]]
name = ["line_data*"]
input_pct = [0, 35]

[[timing.port]]
name = ["rsp_*", "evt_*"]
output_pct = [0, 80]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The bench runs the whole design, so the tracker's memory needs its model too
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
