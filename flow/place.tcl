# Placement with scan: global, scan insertion, repair, detailed
source [file join [pwd] flow common.tcl]

load_stage $build/3_pdn.odb
set_dont_use $dont_use_cells
set start [clock seconds]

# Global placement
# A target density some 15 points over the utilization keeps related logic
# together and leaves room for the swap to scan flops and for repair.
set place_density [expr {min(0.8, [dict get [area_figures] utilization] / 100.0 + 0.15)}]
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement

# Scan
source $flow_dir/scan_insert.tcl

# Tie cells, one per load, of whichever threshold synthesis used
# This follows scan insertion, which deletes the tie cells that it leaves
# without loads. Deleting tie cells that repair_tie_fanout had made left a
# stale pin that stopped repair_design (ORD-2018).
foreach tie_pin [get_lib_pins {TIELOx1_ASAP7_75t_*/L TIEHIx1_ASAP7_75t_*/H}] {
  repair_tie_fanout -separation 5 $tie_pin
}

# Slew, capacitance and fanout
# The functional constraints hold the scan controls at 0, and repair skips a
# constant net. They are released while repair_design buffers their trees,
# then held again for timing repair.
set scan_controls [get_ports -quiet {scan_en scan_mode}]
unset_case_analysis $scan_controls

# Port buffers
# Every input port but the clocks drives one buffer and every output port is
# driven by one, so that a port's load and drive do not depend on the logic
# behind it. buffer_ports skips ports under case analysis, so this runs while
# the scan controls are free, and it needs parasitics for the netlist as scan
# insertion left it.
estimate_parasitics -placement
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design {*}$repair_design_args
set_case_analysis 0 $scan_controls

# Legal placement
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement

# Setup repair
# The margin is the difference between the 870 and 900 MHz periods, so that
# the later ECO rounds start from slack that repair has already paid for. A
# second round on the legal placement, with cloning and load splitting, took
# the tracker from -73 to -7 ps where the first round had stopped.
estimate_parasitics -placement
repair_timing -setup -setup_margin 40 -repair_tns 100 -verbose
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 40 -repair_tns 100 -sequence "unbuffer,sizeup,swap,buffer,vt_swap,clone,split"
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement

# Supplies of the cells that repair added
global_connect

write_db $build/4_place.odb
write_def $build/4_place.def

# Reports
set figures [area_figures]
set report [open $build/reports/place.txt w]
puts $report "level $level"
puts $report "run time [expr {[clock seconds] - $start}] s"
puts $report "cells [dict get $figures cells] (without taps)"
puts $report "cell area [format %.1f [dict get $figures cell_area]] um2 (taps [format %.1f [dict get $figures tap_area]])"
puts $report "free core area [format %.1f [dict get $figures free_area]] um2"
puts $report "utilization [format %.1f [dict get $figures utilization]] %"
puts $report "SLVT cells [dict get $figures slvt_cells] ([format %.1f [dict get $figures slvt_pct]] %)"
puts $report "worst slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
puts $report "total negative slack [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
set near [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 38]
puts $report "endpoints under 38 ps of slack [llength $near]"
close $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $build/reports/place_paths.txt

# Worst 20 endpoints in one line each: slack, arrival, cells on the path
set report [open $build/reports/place_worst20.txt w]
puts $report "slack_ps arrival_ps cells startpoint endpoint"
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1] {
  set cells 0
  foreach point [get_property $path points] {
    if {[get_property [get_property $point pin] direction] eq "output"} { incr cells }
  }
  puts $report [format "%.1f %.1f %d %s %s" [get_property $path slack] \
    [sta::time_sta_ui [[$path path] arrival]] $cells \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.txt

# Static drop estimate
# Cells take their power at the slow corner with default activity, SRAMs
# the specification's figures, and the supply enters on the top straps.
# Sign-off measures this on the routed database with the workload.
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}
set report [open $build/reports/place.txt a]
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.7 : 0.0}]
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $build/reports/ir_$net.csv
  set worst 0.0
  set file [open $build/reports/ir_$net.csv]
  gets $file
  while {[gets $file line] >= 0} {
    set volts [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? 0.7 - $volts : $volts}]
    if {$drop > $worst} { set worst $drop }
  }
  close $file
  puts $report "static drop $net [format {%.2f mV (%.2f %%)} [expr {$worst * 1000}] [expr {$worst / 0.007}]]"
}
close $report

# Congestion estimate
# Global routing of the placed cells, for the overflow and the map only, with
# few rip-up rounds to keep the stage short. The database is written already,
# so these routes are not kept. A run without congestion writes no report.
set_global_routing_layer_adjustment M2-$top_layer 0.25
file delete $build/reports/place_congestion.rpt
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $build/reports/place_congestion.rpt
set overflow 0
set edges 0
if {[file exists $build/reports/place_congestion.rpt]} {
  foreach {match amount} [regexp -all -inline {overflow:(\d+)} [exec cat $build/reports/place_congestion.rpt]] {
    incr overflow $amount
    incr edges
  }
}
set report [open $build/reports/place.txt a]
puts $report "global-route overflow $overflow on $edges edges"
close $report
puts [exec cat $build/reports/place.txt]

# Picture
set lefs [list $tech_lef {*}$cell_lefs {*}[lmap lef $macro_lefs {file normalize $lef}]]
exec klayout -zz -r $flow_dir/picture.py -rd def=[file normalize $build/4_place.def] \
  -rd lefs=[join $lefs ,] -rd out=[file normalize $build/reports/place.png] 2>@ stderr
