# cmc_tracker at 900 MHz: the revision after the timing ECO rounds, with CORE_PERIOD=1111 in the SDC
include = "signoff/cmc_tracker_900.limits.toml"
design = "build/900/design/cmc_tracker.json"

# The ECO rounds keep the netlist, so equivalence is proved against the
# base's synthesized netlist.
[files]
synth = "build/cmc_tracker/1_synth.v"
odb = "build/900/cmc_tracker/6_final.odb"
gds = "build/900/cmc_tracker/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cmc_tracker.func.sdc"]
vars = { CORE_PERIOD = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/cmc_tracker.shift.sdc"]
vars = { CORE_PERIOD = "1111" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted on the placed database by flow/scan_insert.tcl"
[[timing.port]]
name = ["trace_valid*", "trace_record*"]
input_pct = [0, 67]

[[timing.port]]
name = ["trace_ready"]
output_pct = [0, 70]

[[timing.port]]
name = ["trig_*"]
output_pct = [0, 52]

[[timing.port]]
name = ["iss_*"]
output_pct = [0, 80]

[[timing.port]]
name = ["lev_*"]
input_pct = [0, 35]

[[timing.port]]
name = ["rsp*"]
input_pct = [0, 45]

[[timing.port]]
name = ["csr_valid", "csr_write", "csr_addr*", "csr_wdata*", "rst_n"]
input_pct = [0, 25]

[[timing.port]]
name = ["csr_ack", "csr_error", "csr_rdata*", "evt_*"]
output_pct = [0, 60]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The bench runs the whole design, so the banks' memories need their models too
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# CTRL, the tracker's one register with stored write data, is three bits
# wide, and LOG_POP takes any write; the bridge carries the whole AHB word.
[[allow]]
what = "unread_input"
names = [
  "csr_wdata[3]", "csr_wdata[4]", "csr_wdata[5]", "csr_wdata[6]",
  "csr_wdata[7]", "csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]",
  "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]",
  "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]",
  "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]",
  "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]",
  "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]",
  "csr_wdata[31]"
]
reason = "CTRL stores bits 2 to 0 of the written word and LOG_POP acts on any write, so bits 31 to 3 are not stored (interface, Registers)"
