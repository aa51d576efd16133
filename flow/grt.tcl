# Global routing
source [file join [pwd] flow common.tcl]
source $flow_dir/corners.tcl

set ::clock_tree_built 1
load_stage_corners $build/5_cts.odb
set_dont_use $dont_use_cells
set start [clock seconds]
set block [ord::get_db_block]
source $flow_dir/grt_scan_ports.tcl

# Layers
# M1 carries the cells' own pins and rails only. The placement stage's
# estimate holds back a quarter of every layer, so that it errs on the safe
# side. Here 15% is held back: with a quarter the first bank run, with its
# hold buffers in the macro channels, ended with 12,225 overflowed edges.
#
# The tracker holds back more of M2 and M3. Its first detailed route, with
# 15% on every layer, ended iteration 0 with 26,930 violations, 87% of them
# on M2 and M3, where global routing had used 50% and 61% against 27, 22 and
# 5% on M4 to M6; with 45% and 35% held back it routed clean in eight
# iterations. The bank keeps 15%: with 45% and 35% its global route ended
# with 173 overflowed edges where channel 1's line_data pins come in, and
# with 45% and 15% or 30% and 25% (trials outside the flow) with 11 and 2.
# In the third pass the tracker is 84 um wide with 950 pins on its south
# edge, and its global route overflowed 96 gcell edges there (49 on M5, 20
# on M6, 17 on M3), so it holds back only 5% of M4 to M6 and 30% of M3.
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.15
if {$level eq "cmc_tracker"} {
  set_global_routing_layer_adjustment M4-$top_layer 0.05
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.30
}
set_macro_extension 2

# Global route
# Overflow is reported here and left to detailed routing rather than
# stopping the stage. In the third pass the tracker's M3 pins on its south
# edge under the log macro, which stands 1.1 um above that edge and blocks
# M1 to M4, could leave only sideways, and 73 gcell edges there overflowed.
pin_access
global_route -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $build/reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
set after_global [list [worst_slack_ps max] [worst_slack_ps min]]

# Repair on global-route parasitics
# Timing fell by 70 ps or more between the tree and sign-off at every level
# when nothing repaired after the tree (bank +34.1 ps after the tree, -36.5
# at global route, -98.5 at sign-off). Slew, capacitance and setup are
# repaired here on these parasitics, and hold after detailed routing
# (flow/repair.tcl): with hold repaired here too, legalization moved cells by
# 13,492 um in all on this pass's bank and global routing then overflowed 259
# gcell edges at the mouth of its east macro channel. Setup keeps the 40 ps margin of the
# earlier stages, which is about the 38 ps between the 870 and 900 MHz
# periods at SS.
#
# The repaired netlist is then routed again in full, which takes seconds
# here. The router's incremental mode served on the bank of the second pass
# (390 s for the stage), but on this pass's bank it had not ended after 30
# minutes, after legalization had moved cells on the clock nets, which carry
# the tree's non-default rules.
set scan_controls [get_ports -quiet {scan_en scan_mode}]
unset_case_analysis $scan_controls
repair_design {*}$repair_design_args
set_case_analysis 0 $scan_controls
repair_timing -setup -setup_margin 40 -repair_tns 100 -skip_buffer_removal
legalize $build/5_grt_failed.odb
global_route -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $build/reports/route_congestion_repair.rpt -verbose
estimate_parasitics -global_routing
set after_repair [list [worst_slack_ps max] [worst_slack_ps min]]

global_connect
write_db $build/5_grt.odb

# Reports
set report [open $build/reports/grt.txt w]
puts $report "level $level"
puts $report "run time [expr {[clock seconds] - $start}] s"
puts $report "after global route: worst setup [lindex $after_global 0] ps, worst hold [lindex $after_global 1] ps"
puts $report "after repair: worst setup [lindex $after_repair 0] ps, worst hold [lindex $after_repair 1] ps"
set overflow 0
if {[file exists $build/reports/route_congestion_repair.rpt]} {
  foreach {match amount} [regexp -all -inline {overflow:(\d+)} [exec cat $build/reports/route_congestion_repair.rpt]] {
    incr overflow $amount
  }
}
puts $report "global-route overflow $overflow"
puts $report "endpoints under 38 ps of slack [llength [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 38]]"
set figures [area_figures]
puts $report "cells [dict get $figures cells] (without taps)"
puts $report "utilization [format %.1f [dict get $figures utilization]] %"
puts $report "SLVT cells [dict get $figures slvt_cells] ([format %.1f [dict get $figures slvt_pct]] %)"
close $report
puts [exec cat $build/reports/grt.txt]
