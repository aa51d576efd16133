# 900 MHz round 3: sizing on the routed database of round 2, with the
# level's own timing
# Under the top's context on its inputs (eco/common.tcl) a level's worst
# paths are those into the trace and bank-result inputs, and the sizing of
# round 2 kept a size only where that worst slack held and the total
# improved. The tracker's own worst paths (the queue lanes into the
# park_row registers of u_issue) were left at -4.7 ps after round 2. On a
# copy of that database, sizing with the context and then with the
# level's own timing, and swaps with its own timing, read -0.6 ps before
# any routing, the context's worst unchanged (runs/ninth_pass.rst).
source [file join [pwd] eco common.tcl]
source [file join [pwd] eco sizing.tcl]
routed_edit_begin

# The moves before routing aim at a margin over the SDC's setup uncertainty,
# for what routing the changed nets takes back: in the tenth pass the round
# read +0.1 ps before routing and -4.6 ps after it (867 changed nets), and
# its sign-off -4.2 ps (signoff-6 of cmc_tracker_900, runs/tenth_pass.rst).
# The margin is taken off again before the round routes, and every figure
# that the round reports after this point is read without it.
set routing_margin 6.0
if {![info exists ::core_setup_margin]} { error "the SDC set no core_setup_margin" }
set_clock_uncertainty -setup [expr {$::core_setup_margin + $routing_margin}] [get_clocks core_clk]

set touched $touched_before
eco_context 1
size_paths 0 3 [budget_left] touched 0
eco_context 0
foreach passes {3 2 2} {
  size_paths 0 $passes [budget_left] touched 0
  swap_paths_deep 5 4 [budget_left] touched 5
}
puts "setup before routing, with the margin of $routing_margin ps: [timing_figures]"
set_clock_uncertainty -setup $::core_setup_margin [get_clocks core_clk]
puts "setup before routing: [timing_figures], cells touched in all rounds [dict size $touched]"
eco_context 1
puts "with the context: [timing_figures]"
eco_context 0

finish_round
swaps_after_routing 1
