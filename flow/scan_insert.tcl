# Scan insertion on the placed database
# scan_replace fails on ASAP7, so flops are swapped and chains stitched here.
# SDFHx1 has only QN, so every stage of a chain inverts the shifted bit.

set block [ord::get_db_block]

# Instances and connections change through the timing graph's own commands,
# because odb edits behind its back left stale pins that crashed
# repair_design. New nets come from odb, since make_net made nets that
# neither odb nor a later connect_pin could find.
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
    odb::dbNet_create $::block $net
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

# Chain membership and order
# A chain is a list of flops, and in the top also of partition chains, each
# given as {instance index length}.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops in one column climb its west half and come down its east half, so a
# chain starts and ends near the south edge, where the scan pins are.
proc serpentine {flops} {
  set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[centre $inst]}]]
  set half [expr {[llength $by_x] / 2}]
  return [concat \
    [lmap entry [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]] {lindex $entry 0}] \
    [lmap entry [lsort -integer -decreasing -index 2 [lrange $by_x $half end]] {lindex $entry 0}]]
}

proc columns {flops count} {
  set by_x [lmap entry [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [centre $inst] 0]}]] {lindex $entry 0}]
  set total [llength $by_x]
  set result {}
  for {set column 0} {$column < $count} {incr column} {
    lappend result [lrange $by_x [expr {$total * $column / $count}] [expr {$total * ($column + 1) / $count - 1}]]
  }
  return $result
}

# Chain starts
# A partition's chains and the top's hclk chain start at their scan_in ports.
# The top's core chains start after the partition chains that the RTL joins.
if {$level ne "cmc_top"} {
  set chains [lmap column [columns $scan_flops $chain_count] {serpentine $column}]
  set starts {}
  set hops {}
  set stages {}
  for {set index 0} {$index < $chain_count} {incr index} {
    lappend starts [port_net "scan_in\[$index\]"]
    lappend hops {}
    lappend stages 0
  }
} else {
  # AHB-clock flops form the last chain of their own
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

  # Partition chain lengths from their own runs
  set partition_lengths {}
  foreach partition $partitions {
    set chain_report [file dirname $build]/$partition/reports/scan_chains.txt
    if {![file exists $chain_report]} { error "missing $chain_report" }
    foreach line [split [string trim [exec cat $chain_report]] \n] {
      if {![regexp {^chain (\d+) length (\d+) } $line -> index length]} { error "unread line in $chain_report: $line" }
      dict set partition_lengths $partition $index $length
    }
  }

  # Partition chains as the RTL joins them
  # Core chain k runs from scan_in[k] through partition chains, each followed
  # by a lockup latch of u_scan_links, to the latch that drives scan_out[k].
  # That latch moves to a net of its own, from which the top's flops continue
  # the chain.
  # Buffers that timing-driven global placement put on a chain's wires are
  # passed through.
  proc drives_port {net} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { return 1 }
    }
    return 0
  }
  proc follow_buffers {net} {
    while {![drives_port $net]} {
      set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
      if {[llength $loads] != 1} break
      set inst [[lindex $loads 0] getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} break
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL"} { error "buffer [$inst getName] on a scan chain drives nothing" }
    }
    return $net
  }

  set core_chains [expr {$chain_count - 1}]
  set starts {}
  set hops {}
  set stages {}
  for {set index 0} {$index < $core_chains} {incr index} {
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} { error "no scan ports for chain $index" }
    set net [$in_port getNet]
    if {$net eq "NULL"} { error "scan_in\[$index\] drives nothing" }
    set net [follow_buffers $net]
    set chain_hops {}
    set chain_stages 0
    set latch ""
    while {[$net getBTerms] ne [list $out_port]} {
      set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
      if {[llength $loads] != 1} { error "chain $index: net [$net getName] feeds [llength $loads] pins, expected one partition scan input" }
      set load [lindex $loads 0]
      set partition [$load getInst]
      if {![[$partition getMaster] isBlock] || ![regexp {^scan_in\\?\[(\d+)\\?\]$} [[$load getMTerm] getName] -> partition_chain]} {
        error "chain $index reaches [$partition getName]/[[$load getMTerm] getName], not a partition's scan input"
      }
      lappend chain_hops "[$partition getName]/$partition_chain"
      incr chain_stages [dict get $partition_lengths [[$partition getMaster] getName] $partition_chain]

      set out_net ""
      foreach iterm [$partition getITerms] {
        if {[regexp "^scan_out\\\\?\\\[$partition_chain\\\\?\\\]\$" [[$iterm getMTerm] getName]]} { set out_net [$iterm getNet] }
      }
      if {$out_net eq "" || $out_net eq "NULL"} { error "[$partition getName]/scan_out\[$partition_chain\] drives nothing" }
      set out_net [follow_buffers $out_net]
      set latches [lmap iterm [$out_net getITerms] { if {[$iterm isOutputSignal]} continue; $iterm getInst }]
      if {[llength $latches] != 1 || ![string match DLLx* [[[lindex $latches 0] getMaster] getName]]} {
        error "[$partition getName]/scan_out\[$partition_chain\] does not feed one lockup latch"
      }
      set latch [lindex $latches 0]
      set latch_net [[$latch findITerm Q] getNet]
      if {$latch_net eq "NULL" || [llength $chain_hops] > 20} { error "chain $index does not reach scan_out\[$index\]" }
      set net [follow_buffers $latch_net]
    }
    if {$latch eq "" || [llength [lmap iterm [$latch_net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]] > 1} {
      error "scan_out\[$index\] is not driven by the lockup latch of a partition chain alone"
    }
    # Buffers between the last latch and scan_out go, since the top's flops
    # now drive the port.
    set tail_buffers {}
    set tail_net $latch_net
    while {![drives_port $tail_net]} {
      set loads [lmap iterm [$tail_net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
      if {[llength $loads] != 1} break
      set inst [[lindex $loads 0] getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} { error "chain $index: [$inst getName] between its last latch and scan_out" }
      lappend tail_buffers [$inst getName]
      set tail_net [[$inst findITerm Y] getNet]
    }
    set end_net "scan_chain_end_$index"
    disconnect_pin [$latch_net getName] [$latch getName]/Q
    foreach buffer $tail_buffers { delete_instance $buffer }
    odb::dbNet_create $block $end_net
    connect_pin $end_net [$latch getName]/Q
    lappend starts $end_net
    lappend hops $chain_hops
    lappend stages $chain_stages
  }

  # Balance the core chains
  # The top's core flops, cut by x from the west, follow the chains' last
  # lockup latches in shares from flow/scan_plan.tcl.
  source $flow_dir/scan_plan.tcl
  set shares [core_flop_shares $stages [llength $core_flops] 8]
  set by_x [lmap entry [lsort -integer -index 1 [lmap inst $core_flops {list $inst [lindex [centre $inst] 0]}]] {lindex $entry 0}]
  set chains {}
  set first 0
  foreach share $shares {
    set last [expr {$first + $share - 1}]
    lappend chains [serpentine [lrange $by_x $first $last]]
    set first [expr {$last + 1}]
  }
  lappend chains [serpentine $own_flops]
  lappend starts [port_net "scan_in\[$core_chains\]"]
  lappend hops {}
  lappend stages 0
}

# Chain ends
# A chain must not end on the first stage of a synchronizer, so such a flop
# trades places with the one before it.
set synchronizer_first_stage {*sync*stage*}
set chains [lmap order $chains {
  set last [expr {[llength $order] - 1}]
  set end [lindex $order $last]
  if {$last > 0 && [string match $synchronizer_first_stage [$end getName]]} {
    set order [lreplace $order [expr {$last - 1}] $last $end [lindex $order [expr {$last - 1}]]]
  }
  set order
}]

# Stitch
# A chain of the top ends on its own flops. Ending on a lockup latch, a chain
# launched scan_out at the falling edge and missed its output budget.
set report [open $build/reports/scan_chains.txt w]
set index 0
foreach order $chains chain_start $starts chain_hops $hops chain_stages $stages {
  if {[llength $order] == 0} { error "scan chain $index has none of the level's flops, so it would end on [expr {$chain_stages > 0 ? {a lockup latch} : {its scan input}}]" }
  set previous $chain_start
  foreach flop $order {
    set name [$flop getName]
    connect_pin $previous $name/SI
    set previous [net_name $name/QN]
    if {$previous eq ""} {
      set previous "scan_net_[$flop getId]"
      odb::dbNet_create $block $previous
      connect_pin $previous $name/QN
    }
  }

  # The scan output was tied off, or driven by the last lockup latch, in the netlist
  set port "scan_out\[$index\]"
  set old [net_name $port]
  if {$old ne ""} {
    disconnect_pin $old $port
  }
  connect_pin $previous $port

  set first [expr {[llength $chain_hops] > 0 ? [lindex $chain_hops 0] : [[lindex $order 0] getName]}]
  puts $report "chain $index length [expr {$chain_stages + [llength $order]}] first $first partitions [llength $chain_hops] [join $chain_hops { }]"
  incr index
}
close $report

# Tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} { delete_instance [sta::find_instance [$inst getName]] }
}
puts [exec cat $build/reports/scan_chains.txt]
