include = "signoff/cmc_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/cmc_top/1_synth.v"
odb = "build/cmc_top/6_final.odb"
gds = "build/cmc_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cmc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cmc_top.shift.sdc"]

# Hardened partitions
[[macro]]
name = "cmc_bank"
lef = "build/cmc_bank/cmc_bank.lef"
gds = "build/cmc_bank/6_final.gds"
lib = { slow = "build/cmc_bank/cmc_bank_WC.lib", typical = "build/cmc_bank/cmc_bank_TT.lib", fast = "build/cmc_bank/cmc_bank_BC.lib" }

[[macro]]
name = "cmc_tracker"
lef = "build/cmc_tracker/cmc_tracker.lef"
gds = "build/cmc_tracker/6_final.gds"
lib = { slow = "build/cmc_tracker/cmc_tracker_WC.lib", typical = "build/cmc_tracker/cmc_tracker_TT.lib", fast = "build/cmc_tracker/cmc_tracker_BC.lib" }

# Memories inside the partitions
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted on the placed database by flow/scan_insert.tcl"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous resets, released through two-flop synchronizers in both clock domains"

# Shift mode: the locked budgets name the functional mode only
[[timing.port]]
name = ["trace_*"]
modes = ["shift"]
input_pct = [0, 65]
output_pct = [0, 65]

[[timing.port]]
name = ["line_*"]
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 40]

[[timing.port]]
name = ["trig_*"]
modes = ["shift"]
output_pct = [0, 50]

[[timing.port]]
name = ["ahb_*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 50]
output_pct = [0, 50]
