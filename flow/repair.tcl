# Repair on the routed database: slew, capacitance, setup and hold on
# extracted parasitics, with every net routed again
# (flow/routed_edit.tcl gives the order of a round and why)
source [file join [pwd] flow common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/routed_edit.tcl
source $flow_dir/clock_nets.tcl

set start [clock seconds]
set end_iteration [expr {$level eq "cmc_top" ? 10 : 24}]

# Sessions: this one loads no design and starts the others. The first
# repairs the database as it is unless it mends clock nets (below); then it
# routes them, writes 6_repair_clock.odb and ends, and a second session
# repairs that database. The first session used to start the second itself
# and held its design meanwhile: about 14.7 GB on the bank, beside the
# second's 13 GB.
if {![info exists ::env(REPAIR_SESSION)]} {
  file delete $build/6_repair_clock.odb $build/6_repair_clock.nets
  set session [list openroad -exit -no_init -threads $::env(THREADS) [info script]]
  exec env REPAIR_SESSION=first {*}$session >@ stdout 2>@ stderr
  if {[file exists $build/6_repair_clock.odb]} {
    set nets [string trim [exec cat $build/6_repair_clock.nets]]
    exec env REPAIR_SESSION=second REPAIR_CLOCK_ROUTED=$build/6_repair_clock.odb REPAIR_CLOCK_NETS=$nets \
      {*}$session >@ stdout 2>@ stderr
    file delete $build/6_repair_clock.odb $build/6_repair_clock.nets
  }
  exit 0
}

# The database repaired: the routed one, or, in the second session, the
# first one's with the mended clock nets routed
set repair_input $build/6_route.odb
set clock_routed [info exists ::env(REPAIR_CLOCK_ROUTED)]
if {$clock_routed} { set repair_input $::env(REPAIR_CLOCK_ROUTED) }

extract_spef $repair_input $build/6_repair_in.spef
set ::clock_tree_built 1
load_stage_corners $repair_input
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
read_spef_corners $build/6_repair_in.spef
set before [list [worst_slack_ps max] [worst_slack_ps min]]
puts "before repair: worst setup [lindex $before 0] ps, worst hold [lindex $before 1] ps"
report_check_types -max_slew -max_capacitance -violators > \
  $build/reports/repair_electrical_before[expr {$clock_routed ? "_repair" : ""}].txt

routed_edit_begin

# Clock nets whose sinks lie far from their driver (flow/clock_nets.tcl),
# with the same 25% of the slew limit kept as the repair of the data nets
# below
# The mended nets are routed and extracted before anything else is
# repaired, in a session of their own, and this script then runs again on
# that database in another. Repair estimates a changed net's wire, and the
# long clock wire that a moved buffer's input then has came out slower
# when routed: on the fifth pass's bank, hold repaired to +10.0 ps on the
# estimate stood at -13.1 ps at FF after routing (a beat macro's clock 50 ps
# after the registers that drive it).
# At the top the clock pins' own limit of 60 ps (at TT) counts too; the
# partitions pass it at sign-off (bank signoff-7, tracker signoff-5) and
# their trees stay as they are.
set clock_pin_limit_ps [expr {$level eq "cmc_top" ? 60 : 0}]
if {$clock_routed} {
  set clock_nets_mended $::env(REPAIR_CLOCK_NETS)
} else {
  set clock_nets_mended [mend_far_clock_sinks BUFx12_ASAP7_75t_L 25 $clock_pin_limit_ps]
  if {$clock_nets_mended > 0} {
    lassign [routed_edit_end $build/6_repair_failed.odb $build/reports/repair_clock_drc.rpt $end_iteration] \
      added resized removed nets violations
    set report [open $build/reports/repair_clock.txt w]
    puts $report "before (extracted): worst setup [lindex $before 0] ps, worst hold [lindex $before 1] ps"
    puts $report "clock nets mended $clock_nets_mended; cells added $added, resized $resized, nets routed again $nets"
    puts $report "detailed route violations $violations"
    puts $report "run time [expr {[clock seconds] - $start}] s"
    close $report
    write_db $build/6_repair_clock.odb
    set count [open $build/6_repair_clock.nets w]
    puts $count $clock_nets_mended
    close $count
    file delete $build/6_repair_in.spef
    exit 0
  }
}

# Port registers far from their mean clock arrival (flow/clock_nets.tcl),
# on the timing of the routed clock nets: moved to a nearer leaf of the
# same gate when more than 90% of the sign-off's window from the mean, 30 um
# at most, before the repair of hold below
set port_clocks_moved [mend_port_register_clocks 30 0.9]
puts "port register clock pins moved: $port_clocks_moved"

# Slew and capacitance, with the scan controls free so that the shift nets
# count too
# The wires that routing every net again gives come out longer than the
# estimate that repair works on, so this repair keeps 25% of each limit
# rather than the 10% of the earlier stages: in the fourth pass the bank's
# e5_line[296] and [304] QN pins came out at 48.1 and 47.6 fF against
# 46.08, with 56 pins over 320 ps of slew behind them, and the top's new
# repeaters at up to 626 ps at their inputs. The top's repeaters here are at
# most 120 um apart, not 150.
set routed_design_args {-slew_margin 25 -cap_margin 25}
if {$level eq "cmc_top"} {
  lappend routed_design_args -max_wire_length 120
}
set scan_controls [get_ports -quiet {scan_en scan_mode}]
unset_case_analysis $scan_controls
repair_design {*}$routed_design_args
set_case_analysis 0 $scan_controls

# Setup
# The cells on each path under the margin first take the next faster
# threshold voltage (flow/routed_edit.tcl), and repair_timing then sizes
# what is left. Its own swap moves stay off, since they crashed in one of
# two runs on the bank (signal 11 in the global router's callback on
# swapMaster), and so does its buffering, which stopped with RSZ-0074 on the
# tracker's routed database (a global route that reached 1 of a net's 7
# pins). The margin of 38 ps is the difference between the 870 and 900 MHz
# periods at SS, which the 900 MHz rounds stand on.
set setup_margin 38
set swapped_cells [dict create]
swap_paths $setup_margin 4 -1 swapped_cells
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal \
  -skip_vt_swap -skip_crit_vt_swap -skip_buffering
set after_setup [worst_slack_ps max]

# Hold at both corners, scan shift included, with 10 ps kept: flat timing
# reads hold inside a block 4 to 6 ps worse than the block alone. Routing
# every net again took 14.5 ps from the bank's hold into a beat macro's
# addr_in and wd_in in the fourth pass (+10.0 ps estimated, -4.5 ps routed),
# but 20 ps kept on the fifth pass's bank (-61.7 ps before repair, 4,778
# endpoints under 20 ps) added cells that legalization spread over 4,579
# places (up to 39.3 um, HPWL +11%), and detailed routing then stood at
# 10,691 violations after 7 iterations, where the route stage had reached 0.
# A top run with 20 ps kept added 4,045 cells and still left -3.8 ps at FF
# after routing again (repair-6 of the top).
set hold_margin_ps 10
repair_hold $hold_margin_ps
mend_hold repair_hold $hold_margin_ps 50 3

# Long top wires
# The resizer buffers a net across a channel with the smallest buffer that
# meets the estimate. Routed again, a BUFx2 that drove the 166 um crossing
# from the south strip to the north one took its load to 313.8 ps of delay
# at SS (wire14761, repair-6 of the top), and another such input stood at
# 0.355 ns of slew (wire14406, signoff-5). At the top every buffer that
# drives more than 80 um of estimated wire takes the 16-drive buffer of its
# threshold voltage.
if {$level eq "cmc_top"} {
  set long_drivers 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^BUFx([0-9]+)f?_ASAP7_75t_(R|L|SL)$} $master -> drive vt] || $drive >= 12} continue
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    if {$output eq "" || $output eq "NULL" || [$output getSigType] eq "CLOCK"} continue
    set xs {}
    set ys {}
    foreach iterm [$output getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$output getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$length <= [dbu 80.0]} continue
    set stronger [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$vt]
    if {$stronger eq "NULL"} { error "no BUFx16f_ASAP7_75t_$vt" }
    $inst swapMaster $stronger
    incr long_drivers
  }
  puts "buffers on long top wires resized to 16 drive: $long_drivers"
}
set after_hold [list [worst_slack_ps max] [worst_slack_ps min]]
puts "estimated after repair: worst setup [lindex $after_hold 0] ps, worst hold [lindex $after_hold 1] ps"

lassign [routed_edit_end $build/6_repair_failed.odb $build/reports/repair_drc.rpt $end_iteration] \
  added resized removed nets violations
check_antennas -report_file $build/reports/repair_antenna.txt
write_db $build/6_repair.odb

# Setup lost in routing again
# Routing every net again moves wires under unchanged nets too: on the bank
# a path that the estimate put at +38.8 ps came out at -38.2 ps, through a
# NAND2 behind a 38-load net. Threshold-voltage swaps keep every footprint
# and pin, so they mend it on the routed database without routing again.
# This session never extracted, so its database is written again as it
# stands.
extract_spef $build/6_repair.odb $build/6_repair_out.spef
read_spef_corners $build/6_repair_out.spef
set routed [list [worst_slack_ps max] [worst_slack_ps min]]
set post_swapped [dict create]
swap_paths $setup_margin 4 -1 post_swapped
if {[dict size $post_swapped] > 0} {
  write_db $build/6_repair.odb
}

# Reports on the repaired database's own extraction
set near [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 38]
report_check_types -max_slew -max_capacitance -violators > $build/reports/repair_electrical.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 > $build/reports/repair_paths_setup.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $build/reports/repair_paths_hold.txt
set slvt 0
foreach inst [$block getInsts] {
  if {[string match *_SL [[$inst getMaster] getName]]} { incr slvt }
}
set report [open $build/reports/repair.txt w]
puts $report "level $level"
puts $report "run time [expr {[clock seconds] - $start}] s"
puts $report "before repair (extracted): worst setup [lindex $before 0] ps, worst hold [lindex $before 1] ps"
puts $report "after repair (estimated on the unchanged wires): worst setup [lindex $after_hold 0] ps, worst hold [lindex $after_hold 1] ps"
puts $report "clock nets mended $clock_nets_mended (driver moved to its sinks or a buffer added; routed first in a session of their own)"
if {$clock_routed} {
  puts $report [string trim [exec cat $build/reports/repair_clock.txt]]
  puts $report "the figures below count from the database with the mended clock nets routed"
}
puts $report "port register clock pins moved to a nearer leaf $port_clocks_moved"
puts $report "cells added $added, resized or swapped $resized, removed $removed, nets routed again $nets (every net, or none after swaps alone)"
puts $report "detailed route violations $violations"
puts $report "after routing (extracted): worst setup [lindex $routed 0] ps, worst hold [lindex $routed 1] ps"
puts $report "cells swapped after routing [dict size $post_swapped]"
puts $report "SLVT cells $slvt of [llength [$block getInsts]]"
puts $report "after repair (extracted): worst setup [worst_slack_ps max] ps, worst hold [worst_slack_ps min] ps"
puts $report "endpoints under 38 ps of slack [llength $near]"
close $report
file delete $build/6_repair_in.spef $build/6_repair_out.spef
puts [exec cat $build/reports/repair.txt]
