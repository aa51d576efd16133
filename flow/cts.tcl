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
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer \
  -sink_clustering_enable -repair_clock_nets

# SRAM clock pins on the register tree
# Each SRAM gets a buffer of its own, driven from the input of the buffer
# that feeds the leaf nearest its clk pin. The SRAM is then clocked one
# buffer ahead of the flops around it, about 35 ps at the slow corner, which
# gives the read path that much more time and takes as much off the 50 ps of
# hold that every SRAM input needs.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set output [$inst findITerm Y]
  set load_net [$output getNet]
  if {$load_net eq "NULL"} continue
  set drives_flops 0
  foreach load [$load_net getITerms] {
    if {[[$load getInst] isBlock]} continue
    if {[[$load getMTerm] getName] eq "CLK"} {
      set drives_flops 1
      break
    }
  }
  if {$drives_flops} { lappend leaf_buffers $inst }
}
if {[llength $sram_clocks] > 0 && [llength $leaf_buffers] == 0} {
  error "the tree has no leaf buffers for the SRAM clock pins"
}

set sram_index 0
foreach entry $sram_clocks {
  lassign $entry sram_name root_net
  set sram [$block findInst $sram_name]
  lassign [pin_centre [$sram findITerm clk]] pin_x pin_y
  set nearest ""
  set nearest_distance 0
  foreach leaf $leaf_buffers {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set leaf_input [[$nearest findITerm A] getNet]
  set parent ""
  foreach iterm [$leaf_input getITerms] {
    if {[$iterm isOutputSignal]} { set parent [$iterm getInst] }
  }
  if {$parent eq "" || [$parent findITerm A] eq "NULL"} {
    set feed_net [$leaf_input getName]
  } else {
    set feed_net [[[$parent findITerm A] getNet] getName]
  }
  set buffer_name clkbuf_sram_$sram_index
  set net_name clknet_sram_$sram_index
  make_instance $buffer_name [[$nearest getMaster] getName]
  odb::dbNet_create $block $net_name
  connect_pin $feed_net $buffer_name/A
  connect_pin $net_name $buffer_name/Y
  connect_pin $net_name $sram_name/clk
  [$block findNet $net_name] setSigType CLOCK
  set buffer [$block findInst $buffer_name]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  incr sram_index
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
