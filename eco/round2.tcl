# 900 MHz round 2: hold, slew and capacitance, and setup by sizing
source [file join [pwd] eco common.tcl]
routed_edit_begin

# Slew and capacitance
set scan_controls [get_ports -quiet {scan_en scan_mode}]
unset_case_analysis $scan_controls
repair_design {*}$repair_design_args
set_case_analysis 0 $scan_controls

# Setup by sizing
# Buffering and repair_timing's own swaps stay off, as in the base's repair
# stage (RSZ-0074 and a crash in the router's callback).
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal \
  -skip_vt_swap -skip_crit_vt_swap -skip_buffering

# Hold with 5 ps kept for flat timing, and the buffers within what is left
# of the budget
lassign [routed_edit_changes] added resized removed
set left [expr {$budget - [llength $added] - [llength $resized]}]
if {$left > 0} {
  set delay_cells [get_lib_cells -quiet */HB*xp67_ASAP7*]
  unset_dont_use $delay_cells
  unset_case_analysis $scan_controls
  repair_timing -hold -hold_margin 5 -max_buffer_percent [expr {max(0.01, 100.0 * $left / [llength [$block getInsts]])}]
  set_case_analysis 0 $scan_controls
  set_dont_use $delay_cells
  mend_hold eco${round}_hold 5 30 2
}

finish_round

# Setup lost in routing again, mended by swaps on the routed database as in
# the base's repair stage, within what is left of the budget
set touched [dict create]
foreach name [split [string trim [exec cat $touched_file]] \n] { dict set touched $name 1 }
set left [expr {int($cap_percent / 100.0 * $base_cells) - [dict size $touched]}]
if {$left > 0} {
  swap_paths 0 4 $left touched
  write_db $build/7_eco_$round.odb
  write_def $build/7_eco_$round.def
  set file [open $touched_file w]
  puts $file [join [dict keys $touched] \n]
  close $file
  set file [open $build/reports/eco_$round.txt a]
  puts $file "after the swaps that follow routing: [timing_figures], cells touched in all rounds [dict size $touched] of $base_cells"
  close $file
}
