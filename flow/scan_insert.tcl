# Scan insertion on the placed database
# scan_replace fails on ASAP7, so flops are swapped and chains stitched here.
# SDFHx1 has only QN, so every stage of a chain inverts the shifted bit.

set block [ord::get_db_block]

# Edits go through the timing graph's own commands, because odb edits behind
# its back left stale pins that crashed repair_design.
proc net_name {pin} {
  set sta_pin [sta::find_pin $pin]
  if {$sta_pin eq "NULL" || $sta_pin eq ""} { error "missing pin $pin" }
  set net [$sta_pin net]
  if {$net eq "NULL" || $net eq ""} { return "" }
  return [get_full_name $net]
}

proc port_net {port} {
  set net [net_name $port]
  if {$net eq ""} {
    set net $port
    make_net $net
    connect_pin $net $port
  }
  return $net
}

# Flops to swap
# Every DFFHQN size becomes SDFHx1 of the same threshold voltage. The
# asynchronous-reset flops of the reset synchronizers have no scan twin and
# stay out of the chains.
set scan_enable [port_net scan_en]
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx\d+_ASAP7_75t_(R|L|SL)$} $master -> vt]} continue
  lappend flops [list $inst $vt]
}
if {[llength $flops] == 0} { error "no DFFHQN flops to swap" }

set scan_flops {}
foreach entry $flops {
  lassign $entry inst vt
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [net_name $name/$pin]
  }
  delete_instance [sta::find_instance $name]

  make_instance $name SDFHx1_ASAP7_75t_$vt
  dict for {pin net} $nets {
    if {$net ne ""} { connect_pin $net $name/$pin }
  }
  connect_pin $scan_enable $name/SE
  set scan_inst [$block findInst $name]
  $scan_inst setOrient $orient
  $scan_inst setLocation $x $y
  $scan_inst setPlacementStatus $status
  lappend scan_flops $scan_inst
}
global_connect

# Chain membership
# In the top the AHB-clock flops form the last chain of their own.
set groups {}
if {$level eq "cmc_top"} {
  set ahb_flops {}
  foreach cell [all_registers -clock ahb_clk -cells] {
    dict set ahb_flops [get_full_name $cell] 1
  }
  set core_flops {}
  set own_flops {}
  foreach inst $scan_flops {
    if {[dict exists $ahb_flops [$inst getName]]} {
      lappend own_flops $inst
    } else {
      lappend core_flops $inst
    }
  }
  set core_chains [expr {$chain_count - 1}]
  set groups [list [list $core_chains $core_flops] [list 1 $own_flops]]
} else {
  set groups [list [list $chain_count $scan_flops]]
}

# Order by location
# The flops of a group are cut by x into one column for each chain. A chain
# climbs the west half of its column and comes down the east half, so it
# starts and ends near the south edge, where the scan pins are.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set chains {}
foreach group $groups {
  lassign $group count members
  set by_x [lsort -integer -index 1 [lmap inst $members {list $inst [lindex [centre $inst] 0]}]]
  set total [llength $by_x]
  for {set column 0} {$column < $count} {incr column} {
    set first [expr {$total * $column / $count}]
    set last [expr {$total * ($column + 1) / $count - 1}]
    set slice [lrange $by_x $first $last]
    set half [expr {[llength $slice] / 2}]
    set up [lmap entry [lrange $slice 0 [expr {$half - 1}]] {list [lindex $entry 0] [lindex [centre [lindex $entry 0]] 1]}]
    set down [lmap entry [lrange $slice $half end] {list [lindex $entry 0] [lindex [centre [lindex $entry 0]] 1]}]
    set order [concat \
      [lmap entry [lsort -integer -index 1 $up] {lindex $entry 0}] \
      [lmap entry [lsort -integer -decreasing -index 1 $down] {lindex $entry 0}]]
    lappend chains $order
  }
}

# Chain ends
# A chain must not end on the first stage of a synchronizer, so such a flop
# trades places with the one before it.
set synchronizer_first_stage {*sync*stage*}
set chains [lmap order $chains {
  set last [expr {[llength $order] - 1}]
  if {$last > 0 && [string match $synchronizer_first_stage [[lindex $order $last] getName]]} {
    set order [lreplace $order [expr {$last - 1}] $last [lindex $order $last] [lindex $order [expr {$last - 1}]]]
  }
  set order
}]

# Stitch
set report [open $build/reports/scan_chains.txt w]
set index 0
foreach order $chains {
  if {[llength $order] == 0} { error "scan chain $index has no flops" }
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $order {
    set name [$inst getName]
    connect_pin $previous $name/SI
    set previous [net_name $name/QN]
    if {$previous eq ""} {
      set previous "scan_net_[$inst getId]"
      make_net $previous
      connect_pin $previous $name/QN
    }
  }

  # The scan output was tied off in the netlist
  set port "scan_out\[$index\]"
  set old [net_name $port]
  if {$old ne ""} {
    disconnect_pin $old $port
    set old_net [$block findNet $old]
    set ties {}
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [[$iterm getInst] getName]
      } elseif {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
      foreach tie $ties { delete_instance [sta::find_instance $tie] }
      delete_net [sta::find_net $old]
    }
  }
  connect_pin $previous $port

  puts $report "chain $index length [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
  incr index
}
close $report
puts [exec cat $build/reports/scan_chains.txt]
