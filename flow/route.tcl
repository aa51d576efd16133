# Detailed routing of the globally routed database
source [file join [pwd] flow common.tcl]
source $flow_dir/corners.tcl

set ::clock_tree_built 1
load_stage_corners $build/5_grt.odb
set start [clock seconds]
set block [ord::get_db_block]

# The routing layers come from set_routing_layers, which this OpenROAD
# requires in place of detailed_route's own layer flags (DRT-0509).
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer

# Antennas
# The kit's technology LEF has no antenna rules and the library no diode, so
# there is nothing to repair. check_antennas runs after detailed routing.

# Detailed route
# A run stops after 24 iterations, 10 at the top, with the violations that
# are left, which the sign-off lists. The tracker routed clean in eight; the
# bank at 117 um with the earlier global-route settings still had 1,593 after
# eighteen and was taking 4 to 5 minutes an iteration at four threads. The
# top's first iteration took 17 minutes at four threads and left 10,001.
set end_iteration [expr {$level eq "cmc_top" ? 10 : 24}]
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter $end_iteration -verbose 1
set violations [drt::detailed_route_num_drvs]
check_antennas -report_file $build/reports/route_antenna.txt

write_db $build/6_route.odb

# Reports
estimate_parasitics -global_routing
set report [open $build/reports/route.txt w]
puts $report "level $level"
puts $report "run time [expr {[clock seconds] - $start}] s"
puts $report "detailed route violations $violations"
puts $report "worst setup [worst_slack_ps max] ps, worst hold [worst_slack_ps min] ps (global-route parasitics)"
close $report
puts [exec cat $build/reports/route.txt]
