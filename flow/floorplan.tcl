# Floorplan: outline, macros, keep-outs, taps and pins
source [file join [pwd] flow common.tcl]
suppress_message PPL 70

# Netlist
read_physical_libraries
read_timing_libraries WC
read_verilog $build/1_synth.v
link_design $level
read_sdc $root/constraints/$level.func.sdc

set netlist_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set netlist_area [expr {$netlist_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
puts "netlist cell area [format %.1f $netlist_area] um2"

# Macro keep-out, also the distance from a macro to the first row
set macro_halo 2.0

# Outline, macros and pins of the level
source $flow_dir/floorplan_$level.tcl

# Keep-outs and taps
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set halo [dbu $macro_halo]
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Cells that a level fixes in its rows, once the taps stand
# Fixed before tapcell, the trace_ready gate kept its row from being cut at
# the partitions, and that row's pieces between the partitions got no tap.
if {[llength [info procs place_after_taps]] > 0} {
  place_after_taps
}

# Routing layers
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
[ord::get_db_block] setMinRoutingLayer [[[ord::get_db_tech] findLayer M2] getRoutingLevel]
[ord::get_db_block] setMaxRoutingLayer [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]

# Reports
set figures [area_figures]
set report [open $build/reports/floorplan.txt w]
set die [[ord::get_db_block] getDieArea]
set core [[ord::get_db_block] getCoreArea]
puts $report "die [format {%.3f x %.3f} [microns [$die dx]] [microns [$die dy]]] um"
puts $report "core [format {%.3f %.3f %.3f %.3f} [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] um"
puts $report "netlist cell area [format %.1f $netlist_area] um2"
puts $report "free core area [format %.1f [dict get $figures free_area]] um2"
puts $report "utilization with taps [format %.1f [dict get $figures utilization]] %"
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report "macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [format {%.3f %.3f} [microns [$box xMin]] [microns [$box yMin]]]"
  }
}
close $report
puts [exec cat $build/reports/floorplan.txt]

write_db $build/2_floorplan.odb
