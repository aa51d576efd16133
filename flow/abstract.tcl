# Partition views for the top: abstract LEF and a Liberty model for each corner
source [file join [pwd] flow common.tcl]

if {$level eq "cmc_top"} { error "the top has no abstract" }

# Placed database with estimated wires, the clock tree's database with
# estimated wires and propagated clocks, so that the top can try its stages
# before the partitions are routed, or the final one with its SPEF
set source place
if {[info exists ::env(ABSTRACT_FROM)] && $::env(ABSTRACT_FROM) ne ""} {
  set source $::env(ABSTRACT_FROM)
}
switch $source {
  place { set database $build/4_place.odb }
  cts { set database $build/5_cts.odb }
  finish { set database $build/6_final.odb }
  default { error "views are written from place, cts or finish, not $source" }
}

# Each corner is written in a session of its own. With both corners loaded,
# the fast model takes the slow clock-to-output and hides hold at the top.
# The flow times the top at WC and BC; sign-off also times it at TT.
if {![info exists ::env(ABSTRACT_CORNER)]} {
  read_db $database
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
  foreach corner {WC BC TT} {
    exec env ABSTRACT_CORNER=$corner openroad -exit -threads $::env(THREADS) [info script] >@ stdout 2>@ stderr
    if {![file exists $build/${level}_$corner.lib]} { error "no $corner model was written" }
  }
  exit
}

# Model of one corner
# The view constraints leave out the input drivers, which write_timing_model
# would otherwise count into every arc.
set corner $::env(ABSTRACT_CORNER)
if {$source in {cts finish}} {
  set ::clock_tree_built 1
}
load_stage $database $corner $root/constraints/$level.views.sdc
# One set of extraction rules serves every corner, so TT reads the WC SPEF.
if {$source eq "finish"} {
  read_spef $build/6_final_[expr {$corner eq "TT" ? "WC" : $corner}].spef
  report_parasitic_annotation
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
file delete $build/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib
