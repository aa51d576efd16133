# Setup repair on the routed database with extracted parasitics, by
# threshold-voltage swaps alone
# A swap keeps a cell's footprint and pins, so the routed wires stay valid and
# nothing is routed again. Repairs that add, resize or move cells need their
# nets routed again, and three ways of doing that on a routed database read
# from disk failed on the bank (runs/third_routed_pass.rst): the router's
# incremental mode gave the removed nets no guides (1,358 nets left open), a
# full global route with the wires kept left 468,096 violations after the
# first detailed-route iteration, and the incremental mode from the start of
# the session left 1,108,484. Hold, slew and capacitance are therefore not
# repaired here.
source [file join [pwd] flow common.tcl]
source $flow_dir/corners.tcl

# Swaps applied to the routed database in a session of its own
# Extraction drops the router's patches from the database in memory: the
# bank's database written after it gave a GDS with five M2 shapes missing,
# which sign-off's lvs check found. The swaps are chosen on the extracted session below, written to a
# list, and applied here to the routed database as read from disk.
if {[info exists ::env(REPAIR_SWAPS)]} {
  read_db $build/6_route.odb
  set block [ord::get_db_block]
  set file [open $::env(REPAIR_SWAPS)]
  while {[gets $file line] >= 0} {
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} { error "cannot swap $name to $master_name" }
    $inst swapMaster $master
  }
  close $file
  write_db $build/6_repair.odb
  exit
}

set ::clock_tree_built 1
load_stage_corners $build/6_route.odb
set_dont_use $dont_use_cells
set start [clock seconds]
set block [ord::get_db_block]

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
extract_for_timing $build/6_repair.spef
set before [list [worst_slack_ps max] [worst_slack_ps min]]
puts "before repair: worst setup [lindex $before 0] ps, worst hold [lindex $before 1] ps"

# Cells as they stand
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}

# Swaps
# The cells on each path under 20 ps of slack take the next faster threshold
# voltage (R to L, L to SL), a few rounds over, with SLVT kept under a quarter
# of the cells. repair_timing's own swap move crashed (signal 11 in the
# global router's callback on swapMaster) in one of two runs on the bank.
proc faster_master {master} {
  set name [$master getName]
  if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} faster] == 0 &&
      [regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} faster] == 0} {
    return ""
  }
  set found [[ord::get_db] findMaster $faster]
  return [expr {$found eq "NULL" ? "" : $found}]
}

set slvt_ceiling [expr {int(0.25 * [llength [$block getInsts]])}]
for {set round 0} {$round < 4} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 20]
  if {[llength $paths] == 0} break
  set cells [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} { dict set cells [$inst getName] $inst }
    }
  }
  set slvt 0
  foreach inst [$block getInsts] {
    if {[string match *_SL [[$inst getMaster] getName]]} { incr slvt }
  }
  set changed 0
  dict for {name inst} $cells {
    set faster [faster_master [$inst getMaster]]
    if {$faster eq ""} continue
    if {[string match *_SL [$faster getName]]} {
      if {$slvt >= $slvt_ceiling} continue
      incr slvt
    }
    $inst swapMaster $faster
    incr changed
  }
  puts "repair round $round: [llength $paths] endpoints under 20 ps, $changed cells swapped, worst setup [worst_slack_ps max] ps"
  if {$changed == 0} break
}

# Every cell must keep its name and footprint
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} { error "repair added [$inst getName]" }
  set old [dict get $masters $name]
  set new [$inst getMaster]
  if {$old eq $new} continue
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    error "repair changed the footprint of $name from [$old getName] to [$new getName]"
  }
  incr swapped
}
if {[llength [$block getInsts]] != [dict size $masters]} { error "repair removed cells" }
set swap_list $build/reports/repair_swaps.txt
set file [open $swap_list w]
foreach inst [$block getInsts] {
  if {[dict get $masters [$inst getName]] ne [$inst getMaster]} {
    puts $file [list [$inst getName] [[$inst getMaster] getName]]
  }
}
close $file
file delete $build/6_repair.odb
exec env REPAIR_SWAPS=$swap_list openroad -exit -no_init -threads $::env(THREADS) [info script] >@ stdout 2>@ stderr
if {![file exists $build/6_repair.odb]} { error "the swaps were not applied" }

# Reports
set near [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 38]
report_check_types -max_slew -max_capacitance -violators > $build/reports/repair_electrical.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 > $build/reports/repair_paths_setup.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $build/reports/repair_paths_hold.txt
set report [open $build/reports/repair.txt w]
puts $report "level $level"
puts $report "run time [expr {[clock seconds] - $start}] s"
puts $report "before repair (extracted): worst setup [lindex $before 0] ps, worst hold [lindex $before 1] ps"
puts $report "cells swapped to another threshold voltage $swapped"
puts $report "after repair (extracted): worst setup [worst_slack_ps max] ps, worst hold [worst_slack_ps min] ps"
puts $report "endpoints under 38 ps of slack [llength $near]"
close $report
file delete $build/6_repair.spef
puts [exec cat $build/reports/repair.txt]
