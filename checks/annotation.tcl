# Parasitic annotation, read from report_parasitic_annotation in sta or openroad

# Text of a report command
proc report_text {args} {
  set file [file join [pwd] report_[pid].tmp]
  if {[info exists ::out]} { set file [file join $::out report_[pid].tmp] }
  {*}$args > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  file delete $file
  return $text
}

# Loaded nets without parasitics, as {missing partial ideal}: drivers of
# loaded nets with none, drivers with some loads left out, and the count of
# clock nets passed over because the clocks are ideal. Ideal clocks take no
# wire delay, so their nets need none before the tree is built. A line that
# can't be read is an error.
proc missing_parasitics {ideal_clocks} {
  set state ""
  set missing {}
  set partial {}
  set ideal 0
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] { lappend clock_sources [get_full_name $port] }
  }
  foreach line [split [report_text report_parasitic_annotation -report_unannotated] \n] {
    if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
      set state full
    } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
      set state partial
    } elseif {[regexp {^ (\S.*)$} $line -> driver]} {
      if {$state eq "partial"} {
        lappend partial $driver
        continue
      }
      if {$state ne "full"} { error "unread line of report_parasitic_annotation: $line" }
      set pin [get_pins -quiet $driver]
      if {$pin eq ""} {
        set net [get_nets -quiet $driver]
        set clock [expr {$driver in $clock_sources}]
      } else {
        set net [get_nets -quiet -of_objects $pin]
        set clock [expr {[llength [get_property $pin clocks]] > 0}]
      }
      if {$net eq ""} { error "no net on the unannotated driver $driver" }
      set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
      if {$loads == 0} continue
      if {$clock && $ideal_clocks} {
        incr ideal
        continue
      }
      lappend missing $driver
    } elseif {$line ne "" && ![regexp {^  \S} $line]} {
      error "unread line of report_parasitic_annotation: $line"
    }
  }
  if {$state eq ""} { error "report_parasitic_annotation gave no counts" }
  return [list $missing $partial $ideal]
}

# One line for the report
proc annotation_summary {missing partial ideal} {
  set text "[llength $missing] loaded nets without parasitics"
  if {[llength $missing]} { append text " (such as [join [lrange $missing 0 4] {, }])" }
  append text ", [llength $partial] drivers with some loads left out"
  if {[llength $partial]} { append text " (such as [join [lrange $partial 0 4] {, }])" }
  if {$ideal} { append text ", $ideal ideal clock nets passed over" }
  return $text
}

# "estimate" for a SPEF that estimate_views.tcl wrote, else "extracted"
proc spef_origin {path} {
  set handle [open $path]
  set first [gets $handle]
  close $handle
  return [expr {[string match "// Placement estimate*" $first] ? "placement estimate" : "extracted"}]
}
