# Shared set-up of a 900 MHz timing ECO round on a routed database
source [file join [pwd] flow common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/routed_edit.tcl
source $flow_dir/routed_incremental.tcl

foreach name {ECO_ROUND BASE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "environment variable $name is not set" }
}
set round $::env(ECO_ROUND)
set base $::env(BASE)
set start [clock seconds]
# Round 1 reads the base's last routed database before fill: the repaired
# one, or the top's touch-up, as make names it in ECO_BASE_DB
set base_db $base/6_repair.odb
if {[info exists ::env(ECO_BASE_DB)] && $::env(ECO_BASE_DB) ne ""} { set base_db $::env(ECO_BASE_DB) }
set source [expr {$round == 1 ? $base_db : "$build/7_eco_[expr {$round - 1}].odb"}]
set end_iteration [expr {$level eq "cmc_top" ? 10 : 24}]

# Cell budget
# Over all rounds at most 3% of the base's functional cells may be added,
# resized or removed. Each round lists every cell touched so far in
# touched_ROUND.txt, and a cell touched again counts once.
set cap_percent 3.0
proc functional_cells {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [[$inst getMaster] getType]]} continue
    incr count
  }
  return $count
}
set touched_file $build/touched_$round.txt
set touched_before [dict create]
if {$round > 1} {
  set earlier $build/touched_[expr {$round - 1}].txt
  if {![file exists $earlier]} { error "no list of the cells touched before round $round" }
  set file [open $earlier]
  foreach name [split [string trim [read $file]] \n] {
    if {$name ne ""} { dict set touched_before $name 1 }
  }
  close $file
}

# The extracted parasitics stay on disk for the round: a command of the
# resizer (repair_design, repair_timing) drops the parasitics of every net
# on a cell it changes, and with no estimate set up those nets are then
# timed with no wire at all. Resizing four cells so took the tracker from
# -27.2 to +0.2 ps in the round, a gain that routing took back (-24.3 and
# -27.2 ps after routing, runs/eighth_pass.rst). Reading the file again
# after such a command gives the changed cells' nets their wires back.
set eco_spef $build/7_eco_${round}_in.spef
extract_spef $source $eco_spef
set ::clock_tree_built 1
load_stage_corners $source
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
read_spef_corners $eco_spef

if {$round == 1} {
  file copy -force $base/reports/scan_chains.txt $build/reports/scan_chains.txt
  set base_cells [functional_cells $block]
  set file [open $build/base_cells.txt w]
  puts $file $base_cells
  close $file
} else {
  set file [open $build/base_cells.txt]
  set base_cells [string trim [read $file]]
  close $file
}
set budget [expr {int($cap_percent / 100.0 * $base_cells) - [dict size $touched_before]}]

# Inputs that the top times tighter than the level's own constraints
# The top's sign-off read the tracker's trace inputs 39 to 58 ps lower than
# the tracker's own timing did, and rsp3_class[1] 63 ps lower (signoff-1 of
# cmc_top_900 against the tracker's 900 MHz database). The top's budgets
# count from a register clocked at 678.8 ps at SS (trace_record[362]),
# and the top's trunk reaches the tracker's clk pin at 336.4 ps, so the
# tracker's registers, some 260 to 290 ps inside it, are clocked earlier;
# the top's port and hold buffers add to that. The tracker's budgets (67%
# of the period on the trace inputs, 45% on the bank results,
# constraints/cmc_tracker.sdc) are therefore raised by 65 ps while a round
# picks its setup moves. Hold is not touched.
#   LEVEL  {patterns context_ps ...}
set eco_context [dict create cmc_tracker {{trace_valid* trace_record*} 65 {rsp*_class*} 65}]

# The port budgets as the sign-off reads them
# The level's SDC counts its core clock budgets from the register nearest
# the mean clock arrival (at_mean_arrival, from the sign-off's sdc.tcl,
# which the SDC sources). The sign-off chooses that register in a session
# of one corner with the extracted parasitics read; a round's session holds
# both corners and reads its SDC before the parasitics, and on the tracker
# it chose a register clocked 5.2 ps earlier at WC than the sign-off's, so
# every input read 5.2 ps easier in the round than at sign-off (lev_addr[27]
# into iss_request3[58]: +2.1 ps in the round, -3.2 ps in signoff-5 of
# cmc_tracker_900, runs/ninth_pass.rst). reference_offset is the WC clock
# arrival of the register that a session of WC alone would choose, less
# that of the register chosen here; the rounds add it to every core clock
# input budget (inputs later) and take it from every output budget.
proc chosen_reference {} {
  set chosen [array names ::clock_arrival::chosen core_clk,*]
  if {[llength $chosen] != 1} { error "[llength $chosen] reference registers for core_clk" }
  return $::clock_arrival::chosen([lindex $chosen 0])
}
proc rising_arrival_wc {pin clock} {
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $rising $clock WC]} { return "" }
  return [dict get $rising $clock WC]
}
proc signoff_reference_offset {} {
  lassign [::clock_arrival::measure core_clk] name pins means
  if {![dict exists $means WC]} { error "no mean clock arrival at WC for core_clk (corners: [dict keys $means])" }
  set mean [dict get $means WC]
  set ranked {}
  dict for {pin corners} $pins {
    set time [rising_arrival_wc $pin $name]
    if {$time eq ""} continue
    lappend ranked [list [expr {abs($time - $mean)}] [sta::get_full_name $pin] $time]
  }
  if {![llength $ranked]} { error "no register of core_clk has a rising clock arrival at WC" }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off best_name best_time
  set reference [chosen_reference]
  set chosen_time [rising_arrival_wc $reference $name]
  if {$chosen_time eq ""} { error "the chosen reference [sta::get_full_name $reference] has no rising clock arrival at WC" }
  # the session's time unit (ps), as the budgets are set in
  set best_time [sta::time_sta_ui $best_time]
  set chosen_time [sta::time_sta_ui $chosen_time]
  set offset [expr {$best_time - $chosen_time}]
  puts "port budgets: the round's reference [sta::get_full_name $reference] at [format %.1f $chosen_time] ps at WC, a session of WC alone would take $best_name at [format %.1f $best_time] ps: offset [format %.1f $offset] ps"
  return $offset
}

# The core clock budgets of the level's SDC: {input|output patterns percent ...}
proc sdc_core_budgets {} {
  global level root
  set file [open $root/constraints/$level.sdc]
  set text [read $file]
  close $file
  set budgets {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(input|output)_budget \$core \$core_period (\d+) \[port_list (.*)\]\s*$} $line -> side percent ports]} {
      lappend budgets $side $ports $percent
    }
  }
  if {![llength $budgets]} { error "no core clock budget found in constraints/$level.sdc" }
  return $budgets
}

# Budgets at the sign-off's reference, and with on, the top's context too
proc eco_context {on} {
  global level eco_context reference_offset core_budgets
  set reference [chosen_reference]
  set period [get_property [get_clocks core_clk] period]
  set percents [dict create]
  foreach {side patterns percent} $core_budgets {
    if {$side eq "input" && $reference_offset > 0} {
      set_input_delay -clock core_clk -reference_pin $reference -max [expr {$period * $percent / 100.0 + $reference_offset}] [port_list {*}$patterns]
    } elseif {$side eq "output" && $reference_offset < 0} {
      set_output_delay -clock core_clk -reference_pin $reference -max [expr {$period * $percent / 100.0 + $reference_offset}] [port_list {*}$patterns]
    }
    if {$side eq "input"} { foreach pattern $patterns { dict set percents $pattern $percent } }
  }
  if {![dict exists $eco_context $level]} return
  foreach {patterns context} [dict get $eco_context $level] {
    # the budget of the SDC pattern that covers these ports
    set percent ""
    dict for {pattern value} $percents {
      if {[string match $pattern [lindex $patterns 0]]} { set percent $value }
    }
    if {$percent eq ""} { error "eco_context: no input budget of the SDC covers $patterns" }
    set delay [expr {$period * $percent / 100.0 + max(0.0, $reference_offset) + ($on ? $context : 0)}]
    set_input_delay -clock core_clk -reference_pin $reference -max $delay [port_list {*}$patterns]
  }
}
set core_budgets [sdc_core_budgets]
set reference_offset [signoff_reference_offset]
eco_context 0

# Figures at both corners
proc timing_figures {} {
  set figures {}
  foreach corner {WC BC} {
    set setup [sta::worst_slack -corner $corner -max]
    set tns [sta::total_negative_slack -corner $corner -max]
    set hold [sta::worst_slack -corner $corner -min]
    lappend figures $corner [list [format %.1f $setup] [format %.1f $tns] [format %.1f $hold]]
  }
  return $figures
}
set before [timing_figures]
puts "round $round before: $before, budget $budget cells"

# End of a round: route, write, report
proc finish_round {} {
  global build round block start before base_cells touched_before touched_file level end_iteration eco_spef
  file delete $eco_spef
  # ECO_ROUTE=incremental routes only the changed nets again
  # (flow/routed_incremental.tcl); otherwise every net is routed again
  set incremental [expr {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "incremental"}]
  if {[info exists ::swaps_only] && $::swaps_only} {
    # A round of swaps alone, with the router's incremental mode ended
    # before them: every cell keeps its footprint and place, so every wire
    # stays as it was
    lassign [routed_edit_changes] added_cells resized_cells removed_names
    if {[llength $added_cells] > 0 || [llength $removed_names] > 0} {
      error "a round of swaps alone added [llength $added_cells] and removed [llength $removed_names] cells"
    }
    foreach inst $resized_cells {
      set name [$inst getName]
      set old [[ord::get_db] findMaster [dict get $::routed_edit_masters $name]]
      if {[$old getWidth] != [[$inst getMaster] getWidth] || [dict get $::routed_edit_places $name] ne [$inst getOrigin]} {
        error "a round of swaps alone changed the footprint or place of $name"
      }
    }
    set added 0
    set resized [llength $resized_cells]
    set removed 0
    set nets 0
    set violations 0
  } elseif {$incremental} {
    lassign [routed_edit_end_incremental $build/7_eco_${round}_failed.odb $build/reports/eco_${round}_drc.rpt \
      $end_iteration {}] added resized removed nets violations
  } else {
    lassign [routed_edit_end $build/7_eco_${round}_failed.odb $build/reports/eco_${round}_drc.rpt $end_iteration] \
      added resized removed nets violations
  }
  lassign [routed_edit_changes] added_cells resized_cells removed_names
  set touched $touched_before
  foreach inst [concat $added_cells $resized_cells] { dict set touched [$inst getName] 1 }
  foreach name $removed_names { dict set touched $name 1 }
  check_antennas -report_file $build/reports/eco_${round}_antenna.txt
  write_db $build/7_eco_$round.odb
  write_def $build/7_eco_$round.def
  set file [open $touched_file w]
  puts $file [join [dict keys $touched] \n]
  close $file

  extract_spef $build/7_eco_$round.odb $build/7_eco_${round}_out.spef
  read_spef_corners $build/7_eco_${round}_out.spef
  file delete $build/7_eco_${round}_out.spef
  set after [timing_figures]
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 > $build/reports/eco_${round}_paths_setup.txt
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $build/reports/eco_${round}_paths_hold.txt
  report_check_types -max_slew -max_capacitance -violators > $build/reports/eco_${round}_electrical.txt
  set report [open $build/reports/eco_$round.txt w]
  puts $report "level $level, 900 MHz round $round"
  puts $report "run time [expr {[clock seconds] - $start}] s"
  foreach {label figures} [list before $before after $after] {
    foreach {corner values} $figures {
      lassign $values wns tns hold
      puts $report "$label $corner: WNS $wns ps, TNS $tns ps, worst hold $hold ps"
    }
  }
  set routed [expr {[info exists ::swaps_only] && $::swaps_only ? "none: swaps alone" : ($incremental ? "the changed ones" : "every net, or none after swaps alone")}]
  puts $report "cells added $added, resized $resized, removed $removed, nets routed again $nets ($routed)"
  puts $report "detailed route violations $violations"
  puts $report "cells touched in this round [expr {$added + $resized + $removed}], in all rounds [dict size $touched] of $base_cells ([format %.2f [expr {100.0 * [dict size $touched] / $base_cells}]]%)"
  close $report
  puts [exec cat $build/reports/eco_$round.txt]
  if {[dict size $touched] > 0.03 * $base_cells} { error "round $round touched more than 3% of the base's cells" }
}

# Cells that a round may still touch, with the names touched so far in the
# global dict touched
proc budget_left {} {
  global budget touched touched_before
  return [expr {$budget - [dict size $touched] + [dict size $touched_before]}]
}

# Setup lost in routing, mended by swaps on the routed database as in the
# base's repair stage, within what is left of the budget; a swap keeps
# every wire. They keep 5 ps: the bank's sign-off read its input path
# req_tag[18] 4.1 ps lower than the round's +0.9 ps (signoff-3 of
# cmc_bank_900). The swaps choose their paths with the top's context on
# the level's inputs; with own_timing 1 they go on with the level's own
# timing, since under the context the paths into the inputs take the first
# place and no cell of the level's own worst paths may be reached.
proc swaps_after_routing {own_timing} {
  global build round touched_file cap_percent base_cells
  set touched [dict create]
  foreach name [split [string trim [exec cat $touched_file]] \n] { dict set touched $name 1 }
  set left [expr {int($cap_percent / 100.0 * $base_cells) - [dict size $touched]}]
  if {$left <= 0} return
  eco_context 1
  swap_paths_deep 5 4 $left touched 1
  eco_context 0
  if {$own_timing} {
    set left [expr {int($cap_percent / 100.0 * $base_cells) - [dict size $touched]}]
    if {$left > 0} { swap_paths_deep 5 4 $left touched 5 }
  }
  write_db $build/7_eco_$round.odb
  write_def $build/7_eco_$round.def
  set file [open $touched_file w]
  puts $file [join [dict keys $touched] \n]
  close $file
  set file [open $build/reports/eco_$round.txt a]
  puts $file "after the swaps that follow routing: [timing_figures], cells touched in all rounds [dict size $touched] of $base_cells"
  close $file
}
