# Fill, final database, netlist, parasitics, GDS and picture
source [file join [pwd] flow common.tcl]

# The repaired database, or the stage that the make rule names (the top's
# touch-up)
set finish_input $build/6_repair.odb
if {[info exists ::env(FINISH_INPUT)] && $::env(FINISH_INPUT) ne ""} { set finish_input $::env(FINISH_INPUT) }
read_db $finish_input
set block [ord::get_db_block]
set start [clock seconds]

# Fill
# The platform's filler and decap list in each threshold voltage, since the
# filler in a gap must carry the implant of the cells beside it.
set fill_masters {}
foreach tag $vt_tags {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${name}_ASAP7_75t_$tag
  }
}
filler_placement $fill_masters
check_placement

# Supplies
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected} { error "$unconnected supply pins are not connected" }

# Database and DEF
# Both are written before extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def

# Netlist without the cells that have no function
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build/6_final.v

# Parasitics
# The platform's rules hold one process corner, so the fast corner's SPEF
# is the same extraction as the slow one's.
define_process_corner -ext_model_index 0 WC
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final_WC.spef
if {![file exists $build/6_final_WC.spef]} { error "extraction wrote no SPEF" }
file copy -force $build/6_final_WC.spef $build/6_final_BC.spef

# Signal wire length and vias
# Lengths are summed between the points of each wire path, as the router
# writes them.
set wire_length 0
set vias 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        set wire_length [expr {$wire_length + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      incr vias
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last {}
    }
  }
}

# Supply vias
set special_vias 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} { incr special_vias }
    }
  }
}

# GDS
# LEF paths are given whole, because a .lyt counts them from the DEF's
# folder and a miss loses the vias with only a warning. The platform ships
# no layout for its fakeram macros, so those cells stay empty. gds.py
# holds the via count of the GDS to the database's.
set lefs [list $tech_lef {*}$cell_lefs {*}[lmap lef $macro_lefs {file normalize $lef}]]
set cell_gds {}
foreach tag $vt_tags {
  lappend cell_gds $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
set block_gds {}
if {$level eq "cmc_top"} {
  foreach partition $partitions {
    lappend block_gds [file normalize [file dirname $build]/$partition/6_final.gds]
  }
}
set gds_log [exec klayout -zz -r $flow_dir/gds.py \
  -rd def=[file normalize $build/6_final.def] -rd lefs=[join $lefs ,] \
  -rd layers=$platform/KLayout/asap7.lyt -rd cells=[join $cell_gds ,] \
  -rd blocks=[join $block_gds ,] -rd empty=fakeram.* -rd top=$level -rd vias=[expr {$vias + $special_vias}] \
  -rd out=[file normalize $build/6_final.gds] 2>@ stderr]
puts $gds_log
if {![regexp {gds via shapes total (\d+)} $gds_log -> gds_vias]} { error "gds.py gave no via count" }

# Picture
# The top's shows each partition's cells from the partition's own DEF.
set block_defs {}
set block_lefs {}
if {$level eq "cmc_top"} {
  foreach partition $partitions {
    lappend block_defs $partition:[file normalize [file dirname $build]/$partition/6_final.def]
    foreach macro [dict get $plan $partition macros] {
      lappend block_lefs $platform/lef/$macro.lef
    }
  }
}
exec klayout -zz -r $flow_dir/picture.py -rd def=[file normalize $build/6_final.def] \
  -rd lefs=[join $lefs ,] -rd blocks=[join $block_defs ,] -rd blocklefs=[join [lsort -unique $block_lefs] ,] \
  -rd out=[file normalize $build/reports/finish.png] 2>@ stderr

# Report
set figures [area_figures]
set fill_count 0
set decap_count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match FILLER* $name]} { incr fill_count }
  if {[string match DECAP* $name]} { incr decap_count }
}
set report [open $build/reports/finish.txt w]
puts $report "level $level"
puts $report "run time [expr {[clock seconds] - $start}] s"
puts $report "cells [dict get $figures cells] (without taps, fill and decap)"
puts $report "cell area [format %.1f [dict get $figures cell_area]] um2 (taps [format %.1f [dict get $figures tap_area]])"
puts $report "free core area [format %.1f [dict get $figures free_area]] um2"
puts $report "utilization [format %.1f [dict get $figures utilization]] %"
puts $report "fill cells $fill_count, decap cells $decap_count"
puts $report "signal wire length [format %.1f [microns $wire_length]] um"
puts $report "signal vias $vias, supply vias $special_vias"
puts $report "GDS [format %.1f [expr {[file size $build/6_final.gds] / 1048576.0}]] MB, $gds_vias via shapes in the level's own wiring"
close $report
puts [exec cat $build/reports/finish.txt]
