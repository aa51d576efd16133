# Floorplan and scan targets, checked on a placed database
source [file join [pwd] flow common.tcl]

set database $build/4_place.odb
if {[info exists ::env(CHECK_DATABASE)] && $::env(CHECK_DATABASE) ne ""} {
  set database $::env(CHECK_DATABASE)
}
if {![file exists $database]} { error "missing database $database" }
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} { error "no block in $database" }
set tech [ord::get_db_tech]
set micron [$tech getDbUnitsPerMicron]

set failures 0
proc verdict {name failed detail} {
  if {$failed} {
    puts "FAIL $name: $detail"
    incr ::failures
  } else {
    puts "pass $name: $detail"
  }
}

# Utilization
# At placement the band is the final target less the 8 to 24% that the clock
# tree, repair and hold buffers add; on a final database it is 2 points wide.
set figures [area_figures]
set utilization [dict get $figures utilization]
if {$utilization_target == 0} {
  set low 0.0
  set high 70.0
} elseif {[string match 4_* [file tail $database]]} {
  set low [expr {$utilization_target / 1.24}]
  set high [expr {$utilization_target / 1.08}]
} else {
  set low [expr {$utilization_target - 2.0}]
  set high [expr {$utilization_target + 2.0}]
}
verdict utilization [expr {$utilization < $low || $utilization > $high}] \
  [format "%.1f%% against %.1f to %.1f%%" $utilization $low $high]

# Macros
set grid [$tech getManufacturingGrid]
if {$grid <= 0} { set grid 1 }
set core [$block getCoreArea]
set macros [lsearch -all -inline -exact -not [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] ""]
set expected [dict get $plan $level macro_count]
verdict macro_count [expr {[llength $macros] != $expected}] "[llength $macros] macros, planned $expected"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  verdict "orientation $name" [expr {$orient ni {R0 MY}}] $orient
  verdict "grid $name" [expr {$x % $grid || $y % $grid}] [format "(%.3f, %.3f)" [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
  verdict "inside core $name" [expr {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]}] ""
  verdict "placed $name" [expr {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}}] [$inst getPlacementStatus]

  # Keep-out: a halo, and no row or cell inside it
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    verdict "keep-out $name" 1 "no halo"
    continue
  }
  set left [expr {[$box xMin] - [$halo xMin]}]
  set bottom [expr {[$box yMin] - [$halo yMin]}]
  set right [expr {[$box xMax] + [$halo xMax]}]
  set top [expr {[$box yMax] + [$halo yMax]}]
  set intruders 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $right && [$row_box xMax] > $left && [$row_box yMin] < $top && [$row_box yMax] > $bottom} {
      incr intruders
    }
  }
  verdict "keep-out $name" [expr {$intruders > 0 || [$halo xMin] <= 0}] \
    [format "halo %.2f um, %d rows inside" [expr {[$halo xMin] / double($micron)}] $intruders]
}

# Pin sides
set die [$block getDieArea]
set wrong {}
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr count
  set name [string map {\\ {}} [$bterm getName]]
  set planned [pin_side $level $name]
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] >= [$die yMax]} { lappend sides north }
      if {[$box yMin] <= [$die yMin]} { lappend sides south }
      if {[$box xMin] <= [$die xMin]} { lappend sides west }
      if {[$box xMax] >= [$die xMax]} { lappend sides east }
    }
  }
  if {$planned ni $sides} { lappend wrong "$name ([join [lsort -unique $sides] ,] for $planned)" }
}
verdict pin_sides [expr {$count == 0 || [llength $wrong] > 0}] \
  "$count pins, [llength $wrong] off their side [lrange $wrong 0 4]"

# Routing layers
set max_layer [$block getMaxRoutingLayer]
set planned_layer [[$tech findLayer $top_layer] getRoutingLevel]
verdict routing_layers [expr {$max_layer != $planned_layer}] \
  "top routing level $max_layer, planned $top_layer (level $planned_layer)"

# Scan chains
# Each chain runs from scan_in[i] through SI pins, repair buffers and
# inverters included, to scan_out[i]. In the top it also passes partition
# chains, each followed by a lockup latch.
proc find_port {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { set bterm [$::block findBTerm [string map {[ \\[ ] \\]} $name]] }
  return $bterm
}
proc find_pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} { set iterm [$inst findITerm [string map {[ \\[ ] \\]} $name]] }
  return $iterm
}
set on_chain {}
set hops 0
for {set index 0} {$index < $chain_count} {incr index} {
  set start [find_port "scan_in\[$index\]"]
  set end [find_port "scan_out\[$index\]"]
  if {$start eq "NULL" || $end eq "NULL" || [$start getNet] eq "NULL" || [$end getNet] eq "NULL"} {
    verdict "scan chain $index" 1 "scan ports missing or unconnected"
    continue
  }
  set net [$start getNet]
  set length 0
  set segments 0
  set reached 0
  set steps 0
  while {$steps < 100000} {
    incr steps
    if {$net eq [$end getNet]} { set reached 1; break }
    # The port buffer in front of scan_out
    set to_port 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] &&
          [[$inst findITerm Y] getNet] eq [$end getNet]} { set to_port 1 }
    }
    if {$to_port} { set reached 1; break }
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [string map {\\ {}} [[$iterm getMTerm] getName]]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        set next [[$inst findITerm QN] getNet]
        incr length
        dict set on_chain [$inst getName] $index
        break
      }
      if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> hop_index]} {
        set out [find_pin $inst "scan_out\[$hop_index\]"]
        if {$out ne "NULL"} { set next [$out getNet] }
        incr segments
        break
      }
      if {[string match DLL* $master] && $pin eq "D"} {
        set next [[$inst findITerm Q] getNet]
        break
      }
      if {[regexp {^(BUF|INV|HB)} $master] && [$iterm isInputSignal]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} { set next [$out getNet] }
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} break
    set net $next
  }
  incr hops $segments
  verdict "scan chain $index" [expr {!$reached || $length + $segments == 0}] "$length flops, $segments partition chains"
}
if {$level eq "cmc_top"} {
  set expected_hops [expr {[llength $macros] * 4}]
  verdict partition_chains [expr {$hops != $expected_hops}] "$hops of $expected_hops partition chains on the top's chains"
}
set plain 0
set unchained 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master]} { incr plain }
  if {[string match SDFH* $master] && ![dict exists $on_chain [$inst getName]]} { incr unchained }
}
verdict scan_flops [expr {$plain > 0 || $unchained > 0}] "$plain flops without scan, $unchained scan flops off the chains"

# Supply pins
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} { incr open }
    }
  }
}
verdict supply_pins [expr {$open > 0}] "$open supply pins without a supply net"
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set failed [expr {$net eq "NULL" || [llength [$net getSWires]] == 0}]
  if {!$failed && [catch {check_power_grid -net $net_name} message]} {
    set failed 1
  }
  verdict "grid $net_name" $failed "connectivity"
}

if {$failures} {
  puts "floorplan check FAILED: $failures items"
  exit 1
}
puts "floorplan check passed"
