{
 "top": "cmc_top",
 "files": [
  "rtl/cmc_pkg.sv",
  "rtl/cmc_ahb_slave.sv",
  "rtl/cmc_bank.sv",
  "rtl/cmc_bank_byte_lanes.sv",
  "rtl/cmc_bank_data.sv",
  "rtl/cmc_bank_ecc_decode.sv",
  "rtl/cmc_bank_ecc_encode.sv",
  "rtl/cmc_bank_fill_rows.sv",
  "rtl/cmc_bank_line_state.sv",
  "rtl/cmc_bank_lookup.sv",
  "rtl/cmc_bridge_ahb.sv",
  "rtl/cmc_bridge_core.sv",
  "rtl/cmc_clock_gate.sv",
  "rtl/cmc_counters.sv",
  "rtl/cmc_line_buffer.sv",
  "rtl/cmc_registers.sv",
  "rtl/cmc_reset.sv",
  "rtl/cmc_scan_links.sv",
  "rtl/cmc_sram_data.sv",
  "rtl/cmc_sram_log.sv",
  "rtl/cmc_sram_tag.sv",
  "rtl/cmc_sync.sv",
  "rtl/cmc_sync_reset.sv",
  "rtl/cmc_top.sv",
  "rtl/cmc_tracker.sv",
  "rtl/cmc_tracker_csr.sv",
  "rtl/cmc_tracker_decode.sv",
  "rtl/cmc_tracker_inflight.sv",
  "rtl/cmc_tracker_issue.sv",
  "rtl/cmc_tracker_log.sv",
  "rtl/cmc_tracker_merge.sv",
  "rtl/cmc_tracker_mirror.sv",
  "rtl/cmc_tracker_order.sv",
  "rtl/cmc_tracker_queue.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.149,
   "target_ns": 1.149
  },
  {
   "port": "hclk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "cmc_tb",
  "files": [
   "model/cmc_model_pkg.sv",
   "model/cmc_cache_pkg.sv",
   "tests/cases/cmc_cases_pkg.sv",
   "tb/cmc_scoreboard_pkg.sv",
   "tb/cmc_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 20,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=traffic +seed=2",
   "+test=classes +seed=3",
   "+test=records +seed=4",
   "+test=ecc +seed=5",
   "+test=log +seed=6",
   "+test=enable +seed=7",
   "+test=resets +seed=8",
   "+test=ahb +seed=9",
   "+test=review +seed=10"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/cmc_model_pkg.sv",
 "macros": [
  "cmc_bank",
  "cmc_tracker",
  "fakeram_256x128",
  "fakeram7_64x256",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/cmc_top.func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}