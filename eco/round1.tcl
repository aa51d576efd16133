# 900 MHz round 1: setup by threshold-voltage swaps
source [file join [pwd] eco common.tcl]
routed_edit_begin

# Cells touched earlier cost no budget again
set touched $touched_before
swap_paths 5 6 $budget touched

finish_round
