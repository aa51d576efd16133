# Clock trees, then setup and hold repair against the propagated clocks
source [file join [pwd] flow common.tcl]
source $flow_dir/corners.tcl

load_stage_corners $build/4_place.odb
set_dont_use $dont_use_cells
set start [clock seconds]
set block [ord::get_db_block]

# Clock wires
# The platform estimates clock wires at 51 ohm/um, but the tree runs on M5
# with 19.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree while it is built
# The tree builder gives macros a tree of their own, which clocked an SRAM
# some 150 ps before the flops that drive its address and data and cost
# hundreds of hold buffers. The pins go back on the register tree below.
set sram_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram* [$master getName]]} continue
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL"} { error "[$inst getName] has no clk pin" }
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "[$inst getName]/clk is not connected" }
  lappend sram_clocks [list [$inst getName] [$net getName]]
  disconnect_pin [$net getName] [$inst getName]/clk
}

# Tree
# The top builds its own trunk (flow/cts_trunk.tcl) and leaves the builder
# the trees below its taps.
# In the bank the builder places its branch buffers where the tree wants
# them, beat macros or not, and legalization below moves them to the nearest
# free rows. With the macros as obstructions it moved every branch point
# that fell on beat macros 1 and 2 to the lower corner of macro 1: in the
# eleventh pass four level-5 buffers sat at (37 to 39, 64 to 72) um and
# drove leaves in the east channel and the north strip 50 to 90 um away.
# Those leaves came last, e5_line up to 41 ps after e4_line at the slow
# corner on this stage's estimate, and on the routed database each of the
# 512 e4_line to e5_line hops (one inverter) needed hold buffers in the
# strip, whose detailed routing then did not close (repair-9, 272
# violations). On the same placed database, legalized, the tree without
# obstructions arrives at 322.2 ps mean, 13.2 ps deviation, where the tree
# with them gave 372.2 and 17.6, and no e5_line register is more than 3 ps
# after its e4_line register at the fast corner (35 ps with them). The
# macros block M1 to M4 only, so the tree's wires cross them on M5.
# The tracker keeps the tree it was signed off with (signoff-9).
set clock_buffer BUFx12_ASAP7_75t_L
set obstruction_args [expr {$level eq "cmc_bank" ? "-no_obstruction_aware" : ""}]
if {$level eq "cmc_top"} {
  source $flow_dir/cts_trunk.tcl
} else {
  clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer \
    -sink_clustering_enable -repair_clock_nets {*}$obstruction_args
}
# Branch buffers that the bank's tree left on a macro go to free rows before
# the arrivals below are read.
if {$level eq "cmc_bank"} {
  detailed_placement -max_displacement {1500 300}
}

global_connect

source $flow_dir/cts_scan_order.tcl

# Constraints with the tree built
# The port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $root/constraints/$level.func.sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source $flow_dir/cts_gate_skew.tcl
read_sdc $root/constraints/$level.func.sdc
estimate_parasitics -placement

# SRAM clock pins on the register tree
# Each SRAM gets a buffer of its own, fed from a net of its own clock's tree
# with no clock gate above it: a branch behind a gate clocks the SRAM only
# while the gate is open. The first pass hung each SRAM on the leaf nearest
# its pin, which in the bank was a branch of the line data gates; the SRAMs
# then wrote only in the cycles that those gates were open, and the bench
# failed on the bank's final netlist.
# The registers that drive an SRAM's inputs sit behind gates as well as on
# the free tree, and the gated branches are slower at the slow corner and
# faster at the fast one, so no net suits them at both. Each candidate net
# near the SRAM is tried with the buffer between its driver and the clk pin,
# and the one kept is nearest the mean arrival of those registers at the
# slow corner while it comes no later than that mean at the fast corner,
# where the SRAM's 50 ps of hold binds: lateness there counts twice.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The net at the head of a branch: up through buffers only, so that a branch
# behind a clock gate ends at the gate's output, not at the root.
proc branch_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return [$net getName] }
    set net [$input getNet]
  }
}

# Rising clock arrival at a pin, in s: the latest over the loaded corners
# (the slow one) for max, the earliest (the fast one) for min
proc rise_arrival {pin kind} {
  set found 0
  set value 0.0
  set paths [[lindex [$pin vertices] 0] path_iterator rise $kind]
  while {[$paths has_next]} {
    set arrival [[$paths next] arrival]
    if {!$found} {
      set value $arrival
      set found 1
    } elseif {$kind eq "max"} {
      set value [expr {max($value, $arrival)}]
    } else {
      set value [expr {min($value, $arrival)}]
    }
  }
  $paths finish
  if {!$found} { return -1.0 }
  return $value
}

sta::worst_slack_cmd max
set register_mean {max 0.0 min 0.0}
set register_count 0
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input && name == CLK"] {
  set late [rise_arrival $pin max]
  set early [rise_arrival $pin min]
  if {$late <= 0.0 || $early <= 0.0} continue
  dict set register_mean max [expr {[dict get $register_mean max] + $late}]
  dict set register_mean min [expr {[dict get $register_mean min] + $early}]
  incr register_count
}
if {$register_count == 0} { error "no register has a clock arrival" }
foreach kind {max min} {
  dict set register_mean $kind [expr {[dict get $register_mean $kind] / $register_count}]
}

set micron [$block getDbUnitsPerMicron]
set sram_index 0
foreach entry $sram_clocks {
  lassign $entry sram_name root_net
  set sram [$block findInst $sram_name]
  lassign [pin_centre [$sram findITerm clk]] pin_x pin_y

  # Registers (or input ports) that drive the SRAM's inputs. The inputs are
  # endpoints only while the clk pin is connected, so the SRAM hangs on the
  # root net for this search.
  set sta_sram ""
  foreach cell [get_cells -filter "ref_name =~ fakeram*"] {
    if {[get_full_name $cell] eq [string map {\\ ""} $sram_name]} { set sta_sram $cell }
  }
  if {$sta_sram eq ""} { error "no timing instance $sram_name" }
  set inputs {}
  foreach pin [get_pins -of_objects $sta_sram -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} { lappend inputs $pin }
  }
  connect_pin $root_net $sram_name/clk
  set paths [find_timing_paths -to $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  set target {max 0.0 min 0.0}
  set count 0
  foreach path $paths {
    set start_pin [get_property $path startpoint]
    if {[get_property $start_pin is_port]} {
      # An input port's budget counts from the mean register arrival
      set late [dict get $register_mean max]
      set early [dict get $register_mean min]
    } else {
      set clock_pin [sta::find_pin "[[sta::sta_to_db_inst [$start_pin instance]] getName]/CLK"]
      if {$clock_pin eq "NULL"} continue
      set late [rise_arrival $clock_pin max]
      set early [rise_arrival $clock_pin min]
      if {$late <= 0.0 || $early <= 0.0} continue
    }
    dict set target max [expr {[dict get $target max] + $late}]
    dict set target min [expr {[dict get $target min] + $early}]
    incr count
  }
  disconnect_pin $root_net $sram_name/clk
  if {$count == 0} { error "no registers or ports drive the inputs of $sram_name" }
  foreach kind {max min} {
    dict set target $kind [expr {[dict get $target $kind] / $count}]
  }

  # Candidate nets: the free tree's buffer outputs whose driver lies within
  # 40 um of the clk pin, or the ten nearest if none does
  set near {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    if {[branch_root $net] ne $root_net} continue
    lassign [$inst getLocation] x y
    lappend near [list [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($micron)}] [$net getName] $x $y [[$inst getMaster] getName]]
  }
  set near [lsort -real -index 0 $near]
  set candidates {}
  foreach item $near {
    if {[lindex $item 0] <= 40.0 || [llength $candidates] < 10} { lappend candidates $item }
  }
  if {[llength $candidates] == 0} { error "no net of $root_net's tree without a clock gate for $sram_name" }

  set buffer_name clkbuf_sram_$sram_index
  set net_name clknet_sram_$sram_index
  make_instance $buffer_name [lindex $candidates 0 4]
  odb::dbNet_create $block $net_name
  connect_pin $net_name $buffer_name/Y
  connect_pin $net_name $sram_name/clk
  [$block findNet $net_name] setSigType CLOCK
  set buffer [$block findInst $buffer_name]
  set sram_clock_pin [sta::find_pin "$sram_name/clk"]
  set best ""
  foreach item $candidates {
    lassign $item distance feed_net x y
    connect_pin $feed_net $buffer_name/A
    $buffer setLocation [expr {round(($x + $pin_x) / 2.0)}] [expr {round(($y + $pin_y) / 2.0)}]
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set late [rise_arrival $sram_clock_pin max]
    set early [rise_arrival $sram_clock_pin min]
    set cost [expr {abs($late - [dict get $target max]) + 2.0 * max(0.0, $early - [dict get $target min])}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $feed_net $x $y $late $early]
    }
    disconnect_pin $feed_net $buffer_name/A
  }
  lassign $best cost feed_net x y late early
  connect_pin $feed_net $buffer_name/A
  $buffer setLocation [expr {round(($x + $pin_x) / 2.0)}] [expr {round(($y + $pin_y) / 2.0)}]
  $buffer setPlacementStatus PLACED
  puts [format "SRAM %s: drivers at %.1f / %.1f ps (slow / fast), clk at %.1f / %.1f ps from %s (%d candidates)" \
    $sram_name [expr {[dict get $target max] * 1e12}] [expr {[dict get $target min] * 1e12}] \
    [expr {$late * 1e12}] [expr {$early * 1e12}] $feed_net [llength $candidates]]
  incr sram_index
}
global_connect
read_sdc $root/constraints/$level.func.sdc
estimate_parasitics -placement

set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement
set before_setup [worst_slack_ps max]
set before_hold [worst_slack_ps min]

# Setup, then hold
# Setup keeps the 40 ps margin of the placement stage. Hold is repaired with
# the scan enable free, so that the shift paths between neighbouring flops get
# their buffers too. The 6 ps margin covers the few ps by which hold inside a
# partition reads worse in flat timing.
repair_timing -setup -setup_margin 40 -repair_tns 100
set scan_controls [get_ports -quiet {scan_en scan_mode}]
unset_case_analysis $scan_controls
set hold_pins {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 6] {
  dict incr hold_pins [get_property [get_property $path endpoint] lib_pin_name]
}
set_case_analysis 0 $scan_controls
repair_hold 6
legalize $build/5_cts_failed.odb
optimize_mirroring
check_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 40 -repair_tns 100 -skip_buffer_removal
legalize $build/5_cts_failed.odb
check_placement
estimate_parasitics -placement
global_connect

write_db $build/5_cts.odb

# Reports
set figures [area_figures]
set clock_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} { incr clock_buffers }
}
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} { incr hold_buffers }
}
set report [open $build/reports/cts.txt w]
puts $report "level $level"
puts $report "run time [expr {[clock seconds] - $start}] s"
puts $report "cells [dict get $figures cells] (without taps)"
puts $report "cell area [format %.1f [dict get $figures cell_area]] um2"
puts $report "utilization [format %.1f [dict get $figures utilization]] %"
puts $report "SLVT cells [dict get $figures slvt_cells] ([format %.1f [dict get $figures slvt_pct]] %)"
puts $report "clock buffers $clock_buffers, SRAM clock buffers $sram_index, hold buffers $hold_buffers"
puts $report "before repair: worst setup $before_setup ps, worst hold $before_hold ps"
puts $report "hold endpoints under 6 ps by pin: [lsort -stride 2 -index 1 -integer -decreasing $hold_pins]"
puts $report "worst setup slack [worst_slack_ps max] ps"
puts $report "total negative slack [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts $report "worst hold slack [worst_slack_ps min] ps"
set near [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 38]
puts $report "endpoints under 38 ps of setup slack [llength $near]"
close $report
report_clock_skew -setup > $build/reports/cts_skew.txt
report_clock_skew -hold >> $build/reports/cts_skew.txt
report_clock_latency >> $build/reports/cts_skew.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $build/reports/cts_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 >> $build/reports/cts_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/cts_electrical.txt
puts [exec cat $build/reports/cts.txt]
