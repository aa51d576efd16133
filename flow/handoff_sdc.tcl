# Standalone SDC of one level, mode and revision for the hand-off
source [file join [pwd] flow handoff_common.tcl]

foreach name {MODE OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
}
set mode $::env(MODE)
set out $::env(OUT)
set project_sdc constraints/$level.$mode.sdc
if {![file exists $root/$project_sdc]} { error "missing constraints $project_sdc" }

# Project constraints on the routed netlist
# The port budgets count from the mean clock arrival, so the SDC is read with
# every corner loaded and the built tree propagated. Each port delay then
# names the register nearest the mean at all three corners as its reference.
read_final_netlist $handoff_corners
set ::clock_tree_built 1
read_sdc $root/$project_sdc

set body $out.body
write_sdc -digits 6 -no_timestamp $body

# Title lines
set handle [open $body]
set text [read $handle]
close $handle
file delete $body
set lines [list \
  "# $level constraints, $mode mode, revision $revision (core_clk period $core_period_ps ps)" \
  "# Written by flow/handoff_sdc.tcl with OpenSTA write_sdc from $project_sdc," \
  "# read on $build/6_final.v with its SPEF at [join $handoff_corners {, }] and the clock tree" \
  "# propagated. Port delays count from the register nearest the mean clock arrival" \
  "# (-reference_pin), as the project's SDC placed them on this netlist."]
set handle [open $out w]
puts $handle [join $lines \n]
puts -nonewline $handle $text
close $handle

# The hand-off SDC reads no other script
foreach line [split $text \n] {
  if {[regexp {^\s*source\s} $line]} { error "write_sdc left a source line in $out: $line" }
}
puts "wrote $out"
