# Final netlist of one level and revision, for the hand-off sessions
source [file join [pwd] flow common.tcl]

foreach name {REVISION CORE_PERIOD} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
}
set revision $::env(REVISION)
set core_period_ps $::env(CORE_PERIOD)

# Process corners and the flow's names for them
# The kit's extraction rules hold one process corner, so TT reads the slow
# corner's SPEF, which is the same extraction as the fast one's.
set handoff_corners {SS TT FF}
set flow_corner {SS WC TT TT FF BC}
set spef_corner {SS WC TT WC FF BC}

# Libraries of a hand-off corner
# The top of a revision reads the partitions' views of that same revision
# (VIEWS_NAME), never those beside the base's databases.
proc handoff_libraries {corner} {
  foreach partition $::partitions {
    if {$::level eq "cmc_top" && ![info exists ::env(VIEWS_$partition)]} {
      error "environment variable VIEWS_$partition is not set"
    }
  }
  set libs [corner_libraries [dict get $::flow_corner $corner]]
  foreach lib $libs {
    if {![file exists $lib]} { error "missing timing view $lib" }
  }
  return $libs
}

proc handoff_lefs {} {
  set lefs [list $::tech_lef {*}$::cell_lefs]
  foreach macro [dict get $::plan $::level macros] {
    lappend lefs $::platform/lef/$macro.lef
  }
  if {$::level eq "cmc_top"} {
    foreach partition $::partitions {
      lappend lefs [partition_folder $partition]/$partition.lef
    }
  }
  foreach lef $lefs {
    if {![file exists $lef]} { error "missing physical view $lef" }
  }
  return $lefs
}

proc spef_file {corner} {
  set spef $::build/6_final_[dict get $::spef_corner $corner].spef
  if {![file exists $spef]} { error "missing parasitics $spef" }
  return $spef
}

# Netlist with every corner's libraries and parasitics
# The SPEF goes in before the SDC, since a load set before it is timed
# wrongly until the SPEF is read again.
proc read_final_netlist {corners} {
  suppress_message STA 1212
  foreach lef [handoff_lefs] { read_lef $lef }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [handoff_libraries $corner] { read_liberty -corner $corner $lib }
  }
  set netlist $::build/6_final.v
  if {![file exists $netlist]} { error "missing netlist $netlist" }
  read_verilog $netlist
  link_design $::level
  foreach corner $corners {
    read_spef -corner $corner [spef_file $corner]
  }
}
