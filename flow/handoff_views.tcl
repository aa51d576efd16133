# Abstract LEF or the Liberty model of one corner for the hand-off
# The partitions' own views come from flow/abstract.tcl beside their
# databases. This writes the top's, which the flow does not need.
source [file join [pwd] flow handoff_common.tcl]

foreach name {VIEW OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
}
set view $::env(VIEW)
set out $::env(OUT)
set database $build/6_final.odb
if {![file exists $database]} { error "missing database $database" }
set origin "$build/6_final.odb"

proc write_with_title {body out title} {
  set handle [open $body]
  set text [read $handle]
  close $handle
  file delete $body
  set handle [open $out w]
  puts $handle $title
  puts -nonewline $handle $text
  close $handle
}

# Abstract
if {$view eq "lef"} {
  read_db $database
  write_abstract_lef -bloat_occupied_layers $out.body
  write_with_title $out.body $out \
    "# $level abstract, revision $revision, written by flow/handoff_views.tcl from $origin"
  exit
}

# Timing model of one corner
# Only this corner's libraries are loaded, because with several loaded the
# fast model takes the slow clock-to-output. The constraints leave out the
# input drivers, which write_timing_model would count into every arc.
if {$view ni $handoff_corners} { error "VIEW is lef or one of $handoff_corners, not $view" }
suppress_message STA 1212
foreach lib [handoff_libraries $view] { read_liberty $lib }
read_db $database
set_parasitics
read_spef [spef_file $view]
report_parasitic_annotation
set ::clock_tree_built 1
set ::sdc_mode func
set ::sdc_drivers 0
read_sdc $root/constraints/$level.sdc
set_clock_latency -source 0 [all_clocks]
set library ${level}_[dict get $flow_corner $view]
write_timing_model -library_name $library -cell_name $level $out.body
write_with_title $out.body $out \
  "/* $level at $view (library $library), revision $revision (core_clk period $core_period_ps ps), written by flow/handoff_views.tcl from $origin and its [file tail [spef_file $view]] */"
