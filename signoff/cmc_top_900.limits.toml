# cmc_top: the specification's limits for the top level (900 MHz revision)
kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.0333]

[[timing.clock]]
name = ["ahb_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = ["trace_*"]
modes = ["func"]
input_pct = [0, 65]
output_pct = [0, 65]

[[timing.port]]
name = ["line_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 40]

[[timing.port]]
name = ["trig_*"]
modes = ["func"]
output_pct = [0, 50]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_dual_bank_rate"
min = 2.0

[[goal]]
figure = "bench_single_bank_rate"
min = 1.0

[[goal]]
figure = "bench_fill_bank_cycles"
max = 1.0

[[goal]]
figure = "bench_trigger_latency_cycles"
max = 9

# Outline at RTL freeze: partitions at the specification's utilization, row about 2.5:1
[[goal]]
figure = "die_area_um2"
max = 138000

# Timing ECO rounds on the base's routed database
# placement is not kept. It holds every start cell, a resized one too, and an
# upsized cell moves whenever legalization finds no room beside it. except
# would need the resized cells' names before the round has chosen them.
[frozen]
start = "build/cmc_top/6_final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline", "clock_tree"]

# Cells touched over all rounds, as a share of the base's placed cells
[[goal]]
figure = "eco_touched_pct"
value = "100 * (cells_added + cells_removed + cells_resized) / (placed_cells - cells_added + cells_removed)"
max = 3.0
