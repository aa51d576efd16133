# cmc_top at 900 MHz: the revision after the timing ECO rounds, with CORE_PERIOD=1111 in the SDC
include = "signoff/cmc_top_900.limits.toml"
design = "build/900/design/cmc_top.json"
patience = 3

# The ECO rounds keep the netlist, so equivalence is proved against the
# base's synthesized netlist.
[files]
synth = "build/cmc_top/1_synth.v"
odb = "build/900/cmc_top/6_final.odb"
gds = "build/900/cmc_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cmc_top.func.sdc"]
vars = { CORE_PERIOD = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/cmc_top.shift.sdc"]
vars = { CORE_PERIOD = "1111" }

# Hardened partitions
# levels reads each partition's own 900 MHz run, not the base's.
[[macro]]
name = "cmc_bank"
lef = "build/900/cmc_bank/cmc_bank.lef"
gds = "build/900/cmc_bank/6_final.gds"
lib = { slow = "build/900/cmc_bank/cmc_bank_WC.lib", typical = "build/900/cmc_bank/cmc_bank_TT.lib", fast = "build/900/cmc_bank/cmc_bank_BC.lib" }
report = "build/signoff/cmc_bank_900/report.json"

[[macro]]
name = "cmc_tracker"
lef = "build/900/cmc_tracker/cmc_tracker.lef"
gds = "build/900/cmc_tracker/6_final.gds"
lib = { slow = "build/900/cmc_tracker/cmc_tracker_WC.lib", typical = "build/900/cmc_tracker/cmc_tracker_TT.lib", fast = "build/900/cmc_tracker/cmc_tracker_BC.lib" }
report = "build/signoff/cmc_tracker_900/report.json"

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
ports = ["scan_in[7]", "scan_out*"]
stage = "layout"
reason = "the RTL joins the partitions' chains through lockup latches (cmc_scan_links); flow/scan_insert.tcl swaps the top's flops for scan flops on the placed database and stitches them after each core chain's last latch to scan_out[0] to scan_out[6], and from scan_in[7] to scan_out[7] for the hclk chain"

# Scan structure and the bus slave
[[allow]]
what = "latch"
names = ["u_scan_links.*"]
reason = "the RTL's lockup latch after each of the 20 partition scan chains (cmc_scan_links, DLLx1); open while the clock is low, so that shift data reaches the next partition or the top's flops with clock skew safely. They sit on the chains only, and no functional path passes through them"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave decodes htrans[1] only: SEQ and NONSEQ are answered alike, and so are BUSY and IDLE (AMBA AHB transfer types)"

# Core clock to AHB clock: the bridge's toggle handshake
[[crossing]]
scheme = "synchroniser"
from = ["request_toggle", "acknowledge_toggle"]
reason = "the bridge's request and acknowledge toggles: each is a flop of its own domain that enters a two-flop synchronizer of the other (u_request_sync, u_acknowledge_sync)"

[[crossing]]
scheme = "qualified"
from = ["held_write", "held_wdata", "held_address"]
reason = "the AHB side's holding registers of a register access: loaded before the request toggle flips and held until the acknowledge comes back; the core side loads them only on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["response_rdata", "response_error"]
reason = "the core side's response registers: loaded before the acknowledge toggle flips and held until the next request; the AHB side reads them only on the synchronized acknowledge"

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
