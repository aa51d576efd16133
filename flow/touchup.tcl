# Touch-up of the top's repaired routed database: the last slew, setup and
# hold misses, with only the changed nets routed again
# (flow/routed_incremental.tcl)
#
# The repair stage routes every net again and loses setup and hold on nets
# that it did not change. Its result at the top (repair-7,
# runs/sixth_routed_pass.rst) misses on few pins: slew on five repeater
# inputs at the end of 167 um channel crossings routed on M3 (up to 0.465 ns
# against 0.32), setup on one bank-to-tracker path through a BUFx2 that
# drives 19.6 fF, and hold at FF on six line-buffer paths whose capture
# clock is 83 ps later than the launch. This stage mends them where they
# are and leaves the other wires alone.
source [file join [pwd] flow common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/routed_edit.tcl
source $flow_dir/routed_incremental.tcl
source $root/eco/sizing.tcl

set start [clock seconds]
set end_iteration 10
set input $build/6_repair.odb

extract_spef $input $build/6_touchup_in.spef
set ::clock_tree_built 1
load_stage_corners $input
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
read_spef_corners $build/6_touchup_in.spef
file delete $build/6_touchup_in.spef
set before [list [worst_slack_ps max] [worst_slack_ps min]]
puts "before touch-up (extracted): worst setup [lindex $before 0] ps, worst hold [lindex $before 1] ps"
report_check_types -max_slew -max_capacitance -violators > $build/reports/touchup_electrical_before.txt

routed_edit_begin

# Partition clocks on the final views
# The trunk (flow/cts_trunk.tcl) balances each partition's tap on the
# insertion delay of its layout view, written at the partition's clock tree
# stage on estimated wires. The final views give less: at WC the tracker's
# clock tree paths read 226.9 to 295.3 ps against 256.7 to 329.6 in its
# layout view, the bank's 203.5 to 287.1 against 266.8 to 366.7 (thirteenth
# pass). The partitions' registers are then clocked before the top's, and
# the trace inputs, whose budget counts from a register of the top, missed
# setup into the tracker by 6.4 ps after the repair stage (repair-8), where
# the paths out of the tracker kept 155.7 ps of setup at WC and the paths
# into it 29.8 ps of hold at BC. A partition whose inputs miss setup by
# more than the margin gets a clock buffer ahead of its clk pin, one at a
# time and at most three, while the setup of its outputs and the hold of
# its inputs keep their floors. The rest of this stage then sees the later
# clock.
set clock_setup_margin 5.0
set clock_hold_floor 15.0
set clock_out_floor 40.0
set clock_buffer BUFx4_ASAP7_75t_L
proc partition_worst {partition kind corner side} {
  set pins [get_pins -quiet $partition/* -filter "direction==$side"]
  if {![llength $pins]} { error "touch-up: $partition has no $side pins" }
  set through [expr {$side eq "input" ? "-to" : "-through"}]
  set paths [find_timing_paths -path_delay $kind -corner $corner $through $pins -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { return 1e30 }
  # the property is in the session's time unit (ps)
  return [get_property [lindex $paths 0] slack]
}
set clock_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set partition [$inst getName]
  set clock_pin [$inst findITerm clk]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} { error "touch-up: $partition has no clock net" }
  for {set added_here 0} {$added_here < 3} {incr added_here} {
    set into [partition_worst $partition max WC input]
    set hold [partition_worst $partition min BC input]
    set out [partition_worst $partition max WC output]
    puts [format "partition clock %s: setup into %.1f ps, hold into %.1f ps at BC, setup out of it %.1f ps" $partition $into $hold $out]
    if {$into >= $clock_setup_margin || $hold < $clock_hold_floor || $out < $clock_out_floor} break
    lassign [$clock_pin getAvgXY] found x y
    set name touchup_clock_${partition}_$added_here
    insert_buffer -buffer_cell [lindex [get_lib_cells */$clock_buffer] 0] -load_pins [list [sta::find_pin $partition/clk]] \
      -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_net
    # the clk pin's net is now the new buffer's output
    set new_net [$clock_pin getNet]
    set new_driver [$new_net getFirstOutput]
    if {$new_driver eq "NULL" || [[[$new_driver getInst] getMaster] getName] ne $clock_buffer} {
      error "touch-up: no $clock_buffer drives $partition/clk after the insertion"
    }
    $new_net setSigType CLOCK
    incr clock_buffers
  }
}
puts "partition clock buffers: $clock_buffers"

# Slew
# Every net with a load over 85% of the 320 ps limit at WC: its driver, if a
# buffer, becomes the 16-drive buffer of its threshold voltage, and its long
# guides go to M6 and M7 before it is routed again
# (flow/routed_incremental.tcl). The five repeater inputs over the limit sit
# at the end of 167 um channel crossings routed on M3 (36 ohm/um), whose
# wire sets most of the slew: 0.465 ns at SS and 0.455 ns at FF. A first run
# of this stage gave those nets a rule of double width and spacing; the
# router then stood at 702 rectangle-only violations on M5 after five
# iterations, since ASAP7's width tables allow 0.018 and then 0.09 um on M3
# (0.024 and 0.12 on M4 and M5) and no width in between. Moved to M7, the
# five crossings read 0.142, 0.261, 0.265, 0.320 and 0.129 ns with their
# drivers unchanged (runs/seventh_pass.rst).
set slew_limit_ps 320.0
set slew_aim_ps [expr {0.85 * $slew_limit_ps}]
set_max_transition $slew_aim_ps [current_design]
set slow_nets [dict create]
report_check_types -max_slew -violators > $build/reports/touchup_slow_pins.txt
set file [open $build/reports/touchup_slow_pins.txt]
set slow_report [read $file]
close $file
set slow_pins 0
foreach line [split $slow_report \n] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name slew]} continue
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] eq "CLOCK"} continue
  dict set slow_nets [$db_net getName] $db_net
  incr slow_pins
}
if {$slow_pins == 0 && [string match *VIOLATED* $slow_report]} { error "touch-up: no pin read from the slew report" }
set_max_transition $slew_limit_ps [current_design]

# Partition inputs
# The partitions' views carry no slew limit on their input pins and take
# their setup and hold values at zero input slew, so the top neither limits
# nor charges the slew that its wires bring into a partition, and the
# partition's own wire from the pin to its first cell adds to it; the
# report_check_types above does not see these pins. Flat timing of the
# thirteenth pass (runs/thirteenth_pass.rst) missed setup by 13.95 ps at WC
# (52.17 ps at 900 MHz) from bank 3 into the tracker: the top's net reached
# u_tracker/rsp3_addr[18] with 358.8 ps, and the hold delay cell behind the
# pin saw 501.3 ps and took 445.5 ps. The slew at each partition input pin
# is reported before and after this stage, with 200 ps as the mark.
set partition_pin_aim_ps 200.0
proc partition_input_slews {} {
  set slews {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set db_net [$iterm getNet]
      if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} continue
      set name [$inst getName]/[[$iterm getMTerm] getName]
      set pin [sta::find_pin $name]
      if {$pin eq "" || $pin eq "NULL"} { error "touch-up: no timing pin for $name" }
      # the property is in the session's time unit (ps)
      lappend slews [list $name [get_property $pin slew_max]]
    }
  }
  if {![llength $slews]} { error "touch-up: no partition input pin found" }
  return [lsort -real -decreasing -index 1 $slews]
}
proc partition_slews_over {slews mark} {
  set count 0
  foreach item $slews {
    if {[lindex $item 1] > $mark} { incr count }
  }
  return $count
}
set partition_slews [partition_input_slews]
set partition_worst_before [lindex $partition_slews 0]
set partition_over_before [partition_slews_over $partition_slews $partition_pin_aim_ps]
puts "partition input pins over $partition_pin_aim_ps ps: $partition_over_before, worst $partition_worst_before"

# Partition inputs with a long wire inside
# A partition's constraints time each input as driven by a BUFx4 at the pin
# (set_driving_cell in constraints/cmc_bank.sdc and cmc_tracker.sdc), and
# its view gives each input pin the capacitance of the partition's wire
# behind it. A long wire of the top before a pin whose wire inside is long
# breaks that: the tracker's rsp3_addr[18] carries 29.8 fF, most of it a
# wire of 29.1 fF to a hold delay cell 12 um from the pin, and in flat
# timing of the touch-up before this rule (the fourteenth pass) the five
# pins over the slew limit at WC all sat behind tracker inputs of 26 to
# 30 fF, which the top's wires reached with 189 to 359 ps (up to 501 ps at
# the delay cell). Promoting those wires to M6 and M7 did not help: they
# run through the crowded south strip below the tracker's pins. Each input
# pin whose view gives it more than 15 fF gets a 16-drive buffer beside it,
# 1 um out from the partition's edge, which then drives the wire inside as
# the partition's constraints assume.
set pin_buffer_cap_ff 15.0
set pin_buffer_cell BUFx16f_ASAP7_75t_L
set pin_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set partition [$inst getName]
  set cell [[$inst getMaster] getName]
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set db_net [$iterm getNet]
    if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} continue
    set port [[$iterm getMTerm] getName]
    set lib_pin [lindex [get_lib_pins -quiet ${cell}_WC/$cell/$port] 0]
    if {$lib_pin eq ""} { error "touch-up: no timing view pin for $cell/$port" }
    set cap [get_property $lib_pin capacitance]
    if {$cap eq "" || $cap <= $pin_buffer_cap_ff} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "touch-up: $partition/$port has no pin shape" }
    # out from the nearest edge
    set step [dbu 1.0]
    set edges [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $step}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $step}] $y] \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $step}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $step}]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance bx by
    set name touchup_pin_${partition}_
    insert_buffer -buffer_cell [lindex [get_lib_cells */$pin_buffer_cell] 0] -load_pins [list [sta::find_pin $partition/$port]] \
      -location [list [microns $bx] [microns $by]] -buffer_name $name
    set new_driver [[$iterm getNet] getFirstOutput]
    if {$new_driver eq "NULL" || [[[$new_driver getInst] getMaster] getName] ne $pin_buffer_cell} {
      error "touch-up: no $pin_buffer_cell drives $partition/$port after the insertion"
    }
    puts [format "pin buffer %s ahead of %s/%s (%.1f fF)" [[$new_driver getInst] getName] $partition $port $cap]
    incr pin_buffers
  }
}
puts "buffers ahead of partition input pins over $pin_buffer_cap_ff fF: $pin_buffers"
set slew_drivers 0
dict for {name db_net} $slow_nets {
  foreach iterm [$db_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUFx([0-9]+)f?_ASAP7_75t_(R|L|SL)$} $master -> drive vt] && $master ne "BUFx16f_ASAP7_75t_$vt"} {
      $inst swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$vt]
      incr slew_drivers
    }
  }
}
puts "slow nets: [dict size $slow_nets], $slew_drivers drivers resized to 16 drive"

# Setup with 5 ps kept: drive strengths kept only where the worst and total
# slack improve (eco/sizing.tcl), then threshold-voltage swaps
set setup_margin 5
set touched [dict create]
size_paths $setup_margin 3 -1 touched 0
swap_paths $setup_margin 4 -1 touched
set after_setup [worst_slack_ps max]

# Hold with 5 ps kept, by delay cells at the endpoints where setup can spare
# 30 ps
set hold_cells [mend_hold touchup_hold 5 30 3]
set estimated [list [worst_slack_ps max] [worst_slack_ps min]]
puts "estimated after touch-up: worst setup [lindex $estimated 0] ps, worst hold [lindex $estimated 1] ps"

lassign [routed_edit_end_incremental $build/6_touchup_failed.odb $build/reports/touchup_drc.rpt \
  $end_iteration {} [dict values $slow_nets]] added resized removed nets violations attempts promoted
check_antennas -report_file $build/reports/touchup_antenna.txt
write_db $build/6_touchup.odb

# Timing on the touched database's own extraction, with swaps for setup lost
# in routing
extract_spef $build/6_touchup.odb $build/6_touchup_out.spef
read_spef_corners $build/6_touchup_out.spef
file delete $build/6_touchup_out.spef
set routed [list [worst_slack_ps max] [worst_slack_ps min]]
set post_swapped [dict create]
swap_paths 0 4 -1 post_swapped
if {[dict size $post_swapped] > 0} { write_db $build/6_touchup.odb }

report_check_types -max_slew -max_capacitance -violators > $build/reports/touchup_electrical.txt
set partition_slews [partition_input_slews]
set partition_over [partition_slews_over $partition_slews $partition_pin_aim_ps]
set partition_worst_after [lindex $partition_slews 0]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 > $build/reports/touchup_paths_setup.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $build/reports/touchup_paths_hold.txt
set near [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 38]
set report [open $build/reports/touchup.txt w]
puts $report "level $level"
puts $report "run time [expr {[clock seconds] - $start}] s"
puts $report "before (extracted): worst setup [lindex $before 0] ps, worst hold [lindex $before 1] ps"
puts $report "clock buffers ahead of partition clk pins $clock_buffers"
puts $report "buffers ahead of partition input pins over [format %.0f $pin_buffer_cap_ff] fF $pin_buffers"
puts $report "partition input pins over [format %.0f $partition_pin_aim_ps] ps before $partition_over_before, worst [lindex $partition_worst_before 0] at [format %.1f [lindex $partition_worst_before 1]] ps"
puts $report "nets with a load over [format %.0f $slew_aim_ps] ps of slew [dict size $slow_nets], drivers resized to 16 drive $slew_drivers"
puts $report "after sizing and swaps (estimated on the unchanged wires): worst setup $after_setup ps"
puts $report "nets whose long guides went to M6 and M7 $promoted"
puts $report "hold delay cells $hold_cells"
puts $report "estimated after touch-up: worst setup [lindex $estimated 0] ps, worst hold [lindex $estimated 1] ps"
puts $report "cells added $added, resized or swapped $resized, removed $removed, nets routed again $nets in $attempts attempts"
puts $report "detailed route violations $violations"
puts $report "after routing (extracted): worst setup [lindex $routed 0] ps, worst hold [lindex $routed 1] ps"
puts $report "cells swapped after routing [dict size $post_swapped]"
puts $report "after touch-up (extracted): worst setup [worst_slack_ps max] ps, worst hold [worst_slack_ps min] ps"
puts $report "endpoints under 38 ps of slack [llength $near]"
puts $report "partition input pins over [format %.0f $partition_pin_aim_ps] ps after $partition_over, worst [lindex $partition_worst_after 0] at [format %.1f [lindex $partition_worst_after 1]] ps"
close $report
puts [exec cat $build/reports/touchup.txt]
