# 900 MHz round 1: setup by threshold-voltage swaps
source [file join [pwd] eco common.tcl]
source [file join [pwd] eco sizing.tcl]
routed_edit_begin
# A swap keeps the cell's footprint, pins and place, so every wire stays
# valid and nothing is routed again. The router's incremental mode ends
# before the swaps: left running, it takes the wires of each swapped cell's
# nets and routes them again, which cost the tracker 2.4 ps (461 nets,
# runs/seventh_pass.rst).
global_route -end_incremental
set swaps_only 1

# Cells touched earlier cost no budget again
set touched $touched_before
eco_context 1
swap_paths_deep 5 6 $budget touched 1
eco_context 0

finish_round
