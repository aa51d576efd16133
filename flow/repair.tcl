# Repair on the routed database: slew, capacitance, setup and hold on
# extracted parasitics, with the changed nets routed again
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

extract_for_timing $build/6_repair_before.spef
set before [list [worst_slack_ps max] [worst_slack_ps min]]
puts "before repair: worst setup [lindex $before 0] ps, worst hold [lindex $before 1] ps"
report_check_types -max_slew -max_capacitance -violators > $build/reports/repair_electrical_before.txt

# Cells as they stand
# Every cell is locked while new and resized cells are legalized, so that
# only those move and the wires of the rest stay valid.
set masters [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Repair
# The router's incremental mode follows the edits from here on, so that the
# nets they change get new guides.
global_route -start_incremental
set scan_controls [get_ports -quiet {scan_en scan_mode}]
unset_case_analysis $scan_controls
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $scan_controls
repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_buffer_removal
repair_hold 2
set resized_locked 0
foreach inst $locked {
  if {[[$inst getMaster] getName] ne [dict get $masters [$inst getName]]} {
    $inst setPlacementStatus PLACED
    incr resized_locked
  }
}
legalize $build/6_repair_failed.odb
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Nets to route again: those of every new or resized cell
set touched [dict create]
set new_cells 0
set resized_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr new_cells
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized_cells
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
set removed_cells [expr {[dict size $masters] + $new_cells - [llength [$block getInsts]]}]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "repair: $new_cells new cells, $resized_cells resized, $removed_cells removed, [dict size $touched] nets to route again"
global_connect

# Guides for the changed nets
# A net whose wire was removed and that the incremental route gave no guide
# would be left open by detailed routing, so then every net is routed again
# from a full global route.
global_route -end_incremental
set unguided 0
dict for {name net} $touched {
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[llength [$net getGuides]] == 0} { incr unguided }
}
set full_reroute [expr {$unguided > 0}]
if {$full_reroute} {
  puts "repair: $unguided changed nets have no guide; every net is routed again"
  set_global_routing_layer_adjustment M2-$top_layer 0.15
  if {$level eq "cmc_tracker"} {
    set_global_routing_layer_adjustment M2 0.45
    set_global_routing_layer_adjustment M3 0.35
  }
  set_macro_extension 2
  global_route -congestion_iterations 50
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}

detailed_route -output_drc $build/reports/repair_drc.rpt -droute_end_iter $end_iteration -verbose 1
set violations [drt::detailed_route_num_drvs]
check_antennas -report_file $build/reports/repair_antenna.txt
write_db $build/6_repair.odb

# Reports
extract_for_timing $build/6_repair_after.spef
set near [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 38]
report_check_types -max_slew -max_capacitance -violators > $build/reports/repair_electrical_after.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 > $build/reports/repair_paths_setup.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $build/reports/repair_paths_hold.txt
set report [open $build/reports/repair.txt w]
puts $report "level $level"
puts $report "run time [expr {[clock seconds] - $start}] s"
puts $report "before repair (extracted): worst setup [lindex $before 0] ps, worst hold [lindex $before 1] ps"
puts $report "cells added $new_cells, resized $resized_cells, removed $removed_cells, nets routed again [dict size $touched]"
puts $report "full reroute [expr {$full_reroute ? "yes ($unguided changed nets without a guide)" : "no"}]"
puts $report "detailed route violations $violations"
puts $report "after repair (extracted): worst setup [worst_slack_ps max] ps, worst hold [worst_slack_ps min] ps"
puts $report "endpoints under 38 ps of slack [llength $near]"
close $report
file delete $build/6_repair_before.spef $build/6_repair_after.spef
puts [exec cat $build/reports/repair.txt]
