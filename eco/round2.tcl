# 900 MHz round 2: hold, slew and capacitance, and setup by sizing and
# buffering on the failing paths
source [file join [pwd] eco common.tcl]
source [file join [pwd] eco sizing.tcl]
routed_edit_begin
eco_context 1

# Slew and capacitance
# Without the base's rule of a buffer every 150 um at the top (flow/common.tcl),
# which stood in for the slew limits that the partitions' pins lack while
# nothing was routed. Here every wire is routed and read from its extracted
# parasitics, so slew and capacitance are judged on the wires themselves.
# With the rule, the top's round 2 put a BUFx2 on 17 scan wires longer than
# 150 um whose new nets it timed with no wire, and read -135.5 ps once they
# were routed (runs/eighth_pass.rst).
set scan_controls [get_ports -quiet {scan_en scan_mode}]
unset_case_analysis $scan_controls
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $scan_controls
read_spef_corners $eco_spef

# Setup by sizing
# Our own loop sizes each cell on a failing path (swapMaster, which keeps
# the nets' extracted parasitics) and keeps a size only where the worst
# slack holds and the total improves. repair_timing does not size here: it
# judged each later move on nets whose parasitics its earlier moves had
# dropped (see eco/common.tcl), and its pin swaps leave a net whose pins no
# longer match the extracted file. Sizing brings other paths of the same
# cone to the top, so sizing and swaps on several paths an endpoint take
# turns.
set touched $touched_before
lassign [routed_edit_changes] added resized
foreach inst [concat $added $resized] { dict set touched [$inst getName] 1 }
size_paths 0 3 [budget_left] touched 0
swap_paths_deep 5 4 [budget_left] touched 1

# Buffers for slow loads and long wires
# insert_buffer with a place of our own, as mend_hold does, since the
# resizer's buffering stopped with RSZ-0074 in the incremental global route.
# The far loads of a wide net on the failing paths (over 150 ps of slew at
# SS) go onto a BUFx12f at their centroid, at most ten a buffer, and a
# single load at the end of 30 um or more gets a BUFx4f beside its driver.
set split [split_slow_loads 0 12 150 10 BUFx12f_ASAP7_75t_SL eco${round}_split [budget_left]]
foreach name $split { dict set touched $name 1 }
set repeat [repeat_long_wires 0 30 80 BUFx4f_ASAP7_75t_SL eco${round}_repeat [budget_left]]
foreach name $repeat { dict set touched $name 1 }

foreach passes {1 2 3} {
  size_paths 0 $passes [budget_left] touched 0
  swap_paths_deep 5 4 [budget_left] touched
}
puts "setup before hold repair: [timing_figures], cells touched in all rounds [dict size $touched]"

# Hold with 5 ps kept at a partition for flat timing, where its paths meet
# the top's, and the buffers within what is left of the budget. The top's
# own hold is the one that flat timing adds nothing to, so it is repaired
# to 0 ps: round 1 left it at +1.1 ps at BC, and a margin of 5 ps there
# added 109 delay cells on 105 endpoints that the top's sign-off passes
# (runs/eighth_pass.rst).
set hold_margin [expr {$level eq "cmc_top" ? 0 : 5}]
lassign [routed_edit_changes] added resized removed
set left [expr {$budget - [llength $added] - [llength $resized]}]
if {$left > 0} {
  set delay_cells [get_lib_cells -quiet */HB*xp67_ASAP7*]
  unset_dont_use $delay_cells
  unset_case_analysis $scan_controls
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent [expr {max(0.01, 100.0 * $left / [llength [$block getInsts]])}]
  set_case_analysis 0 $scan_controls
  set_dont_use $delay_cells
  mend_hold eco${round}_hold $hold_margin 30 2
}

eco_context 0
finish_round

# Setup lost in routing again, mended by swaps on the routed database
swaps_after_routing 0
