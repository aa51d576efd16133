# Hold ECO on the routed database
# Hold was repaired after the clock tree on placement parasitics with a
# margin of 6 ps. On extracted wires the misses that are left are repaired
# here: delay cells are inserted and legalized, the wires of every net that
# a new or moved cell touches are removed, and global and detailed routing
# are run again on those nets only. Setup is held at its slack: no hold
# buffer may make a setup path fail.
# Not yet usable: in two trials on the bank's route-4 database the hold
# repair held, but detailed routing first left the rerouted nets open and
# then, after a full global route, ended its first iteration with 468,096
# violations (runs/second_routed_pass.rst). No landed layout uses it.
source [file join [pwd] flow common.tcl]
source $flow_dir/corners.tcl

set ::clock_tree_built 1
load_stage_corners $build/6_route.odb
set_dont_use $dont_use_cells
set start [clock seconds]
set block [ord::get_db_block]
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
set end_iteration [expr {$level eq "cmc_top" ? 10 : 24}]

# Extracted parasitics, the same for both corners (the platform's rules hold
# one process corner)
proc extract_for_timing {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  if {![file exists $spef]} { error "extraction wrote no SPEF" }
  foreach corner {WC BC} {
    read_spef -corner $corner $spef
  }
}
extract_for_timing $build/6_eco_before.spef
set before [list [worst_slack_ps max] [worst_slack_ps min]]
puts "before the ECO: worst setup [lindex $before 0] ps, worst hold [lindex $before 1] ps"

# Cells as they stand
set locations [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}

# Repair
repair_hold 2
legalize $build/6_eco_failed.odb

# Nets to route again: those of every new or moved cell
set touched [dict create]
set new_cells 0
set moved_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name]} {
    if {[dict get $locations $name] eq [$inst getLocation]} continue
    incr moved_cells
  } else {
    incr new_cells
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: $new_cells new cells, $moved_cells moved, [dict size $touched] nets to route again"
global_connect

# Guides for every net, with the global-route stage's layer settings
# (flow/grt.tcl). A routed database read from disk holds no global route, so
# global_route -start_incremental and -end_incremental gave the nets whose
# wires were removed no guides, and detailed routing left them open (a trial
# on the bank's route-4 database). Detailed routing keeps the wires that
# stand and routes the nets that have none.
set_global_routing_layer_adjustment M2-$top_layer 0.15
if {$level eq "cmc_tracker"} {
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.35
}
set_macro_extension 2
global_route -congestion_iterations 50

detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter $end_iteration -verbose 1
set violations [drt::detailed_route_num_drvs]
write_db $build/6_eco.odb

# Reports
extract_for_timing $build/6_eco_after.spef
set report [open $build/reports/eco.txt w]
puts $report "level $level"
puts $report "run time [expr {[clock seconds] - $start}] s"
puts $report "before the ECO (extracted): worst setup [lindex $before 0] ps, worst hold [lindex $before 1] ps"
puts $report "cells added $new_cells, moved $moved_cells, nets routed again [dict size $touched]"
puts $report "detailed route violations $violations"
puts $report "after the ECO (extracted): worst setup [worst_slack_ps max] ps, worst hold [worst_slack_ps min] ps"
close $report
file delete $build/6_eco_before.spef $build/6_eco_after.spef
puts [exec cat $build/reports/eco.txt]
