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
#
# The LEF keeps the pins as they stand and obstructs the whole outline on
# every routing layer up to the partition's top layer, so it is the same
# from every stage: pins, supply pins and outline are fixed from the
# floorplan on. The top is laid out on the views of the clock tree stage and
# repaired and signed off on those of the finished layout, and both must
# then have one LEF. The obstruction that write_abstract_lef draws follows
# the shapes, and the fourth pass's bank moved it by up to 1.04 um between
# two layouts, which the top's LVS read as 7 shorts.
#   ABSTRACT_LEF            where the LEF goes (default beside the database);
#                           empty writes none
#   ABSTRACT_LEF_REFERENCE  a LEF that the one written must equal
#   ABSTRACT_LIBS           folder of the Liberty models (default the same)
#   ABSTRACT_CORNERS        corners to write (default WC BC TT)
set lef_out $build/$level.lef
if {[info exists ::env(ABSTRACT_LEF)]} { set lef_out $::env(ABSTRACT_LEF) }
set lib_folder $build
if {[info exists ::env(ABSTRACT_LIBS)] && $::env(ABSTRACT_LIBS) ne ""} { set lib_folder $::env(ABSTRACT_LIBS) }
set corners {WC BC TT}
if {[info exists ::env(ABSTRACT_CORNERS)] && $::env(ABSTRACT_CORNERS) ne ""} { set corners $::env(ABSTRACT_CORNERS) }

# Outline obstruction on the routing layers M1 to the top layer
proc outline_lef {drawn} {
  set file [open $drawn]
  set text [read $file]
  close $file
  if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
    error "abstract: no SIZE in $drawn"
  }
  set top [string range $::top_layer 1 end]
  set obstruction "  OBS\n"
  for {set metal 1} {$metal <= $top} {incr metal} {
    append obstruction "    LAYER M$metal ;\n     RECT  0 0 $width $height ;\n"
  }
  append obstruction "  END\nEND $::level\n"
  if {[regsub {  OBS\n.*?\n  END\nEND [A-Za-z0-9_]+\n} $text $obstruction text] != 1} {
    error "abstract: no single obstruction section in $drawn"
  }
  return $text
}

if {![info exists ::env(ABSTRACT_CORNER)]} {
  read_db $database
  set drawn $lib_folder/${level}_drawn.lef
  file mkdir $lib_folder
  write_abstract_lef -bloat_occupied_layers $drawn
  set text [outline_lef $drawn]
  file delete $drawn
  if {[info exists ::env(ABSTRACT_LEF_REFERENCE)] && $::env(ABSTRACT_LEF_REFERENCE) ne ""} {
    set reference $::env(ABSTRACT_LEF_REFERENCE)
    set file [open $reference]
    set expected [read $file]
    close $file
    if {$expected ne $text} {
      error "abstract: the LEF of $database differs from $reference, on which the top was laid out"
    }
    puts "abstract: the LEF of $database equals $reference"
  }
  if {$lef_out ne ""} {
    set file [open $lef_out w]
    puts -nonewline $file $text
    close $file
  }
  foreach corner $corners {
    exec env ABSTRACT_CORNER=$corner ABSTRACT_LIBS=$lib_folder openroad -exit -threads $::env(THREADS) [info script] >@ stdout 2>@ stderr
    if {![file exists $lib_folder/${level}_$corner.lib]} { error "no $corner model was written" }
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
file delete $lib_folder/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $lib_folder/${level}_$corner.lib
