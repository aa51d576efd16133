# Stale scan output nets
# Scan insertion moves each scan_out port onto its chain, but the net that
# the port had, with the port buffer and tie cell that drove it, stays behind
# under the port's name. write_verilog then joins that net to the port, so
# the written netlist shorts the chain's output to a tie. Such nets, and the
# cells left driving nothing, are removed here, before any netlist is
# written from the routed database.

set port_names {}
foreach bterm [$block getBTerms] { dict set port_names [$bterm getName] 1 }

set stale_nets {}
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] > 0} continue
  if {![dict exists $port_names [$net getName]]} continue
  lappend stale_nets $net
}

set removed_cells 0
foreach net $stale_nets {
  set name [$net getName]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads > 0} { error "net $name has the name of a port and $loads loads" }

  # Drivers back to the first cell with other loads
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  while {[llength $drivers] > 0} {
    set next {}
    foreach inst $drivers {
      set used 0
      foreach iterm [$inst getITerms] {
        set out [$iterm getNet]
        if {![$iterm isOutputSignal] || $out eq "NULL"} continue
        if {[llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0} { set used 1 }
      }
      if {$used} continue
      foreach iterm [$inst getITerms] {
        set in [$iterm getNet]
        if {[$iterm isInputSignal] && $in ne "NULL" && [$in getSigType] eq "SIGNAL"} {
          foreach source [$in getITerms] {
            if {[$source isOutputSignal]} { lappend next [$source getInst] }
          }
        }
      }
      delete_instance [sta::find_instance [$inst getName]]
      incr removed_cells
    }
    set next [lsort -unique $next]
    set drivers [lmap inst $next {
      if {[$block findInst [$inst getName]] eq "NULL"} continue
      set inst
    }]
  }
  set net [$block findNet $name]
  if {$net ne "NULL"} { odb::dbNet_destroy $net }
}
puts "stale port nets removed [llength $stale_nets], cells removed $removed_cells"
