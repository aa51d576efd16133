# cmc_bank: the specification's limits for the bank partition (900 MHz revision)
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x256 = 2.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.0333]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Outline at RTL freeze: 54% utilization
[[goal]]
figure = "die_area_um2"
max = 18500

# Timing ECO rounds on the base's routed database
# placement is not kept. It holds every start cell, a resized one too, and an
# upsized cell moves whenever legalization finds no room beside it. except
# would need the resized cells' names before the round has chosen them.
[frozen]
start = "build/cmc_bank/6_final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline", "clock_tree"]

# Cells touched over all rounds, as a share of the base's placed cells
[[goal]]
figure = "eco_touched_pct"
value = "100 * (cells_added + cells_removed + cells_resized) / (placed_cells - cells_added + cells_removed)"
max = 3.0
