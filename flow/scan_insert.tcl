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

if {$level ne "cmc_top"} {
  set chains [lmap column [columns $scan_flops $chain_count] {serpentine $column}]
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

  # Partition chains from west to east, with lengths from their own runs
  set segments {}
  foreach inst [lsort -integer -index 1 [lmap inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      list $inst [lindex [centre $inst] 0]
    }]] {
    set inst [lindex $inst 0]
    set partition [[$inst getMaster] getName]
    set chain_report [file dirname $build]/$partition/reports/scan_chains.txt
    if {![file exists $chain_report]} { error "missing $chain_report" }
    foreach line [split [string trim [exec cat $chain_report]] \n] {
      if {![regexp {^chain (\d+) length (\d+) } $line -> index length]} { error "unread line in $chain_report: $line" }
      lappend segments [list [$inst getName] $index $length]
    }
  }

  # Balance the core chains: partition chains fill them in turn from the
  # west, then the top's own flops, cut by x, top up the shorter ones. Each
  # chain ends on some of the top's flops, because a chain that ended on a
  # lockup latch launched scan_out at the falling edge and missed its
  # functional output budget by up to 444 ps.
  set core_chains [expr {$chain_count - 1}]
  set tail 8
  set total [expr {[llength $core_flops] + [tcl::mathop::+ {*}[lmap segment $segments {lindex $segment 2}]]}]
  set target [expr {double($total) / $core_chains}]
  set parts [lrepeat $core_chains {}]
  set lengths [lrepeat $core_chains $tail]
  set bin 0
  foreach segment $segments {
    set length [lindex $segment 2]
    if {$bin < $core_chains - 1 && [lindex $lengths $bin] > $tail && [lindex $lengths $bin] + $length > $target} { incr bin }
    lset parts $bin [concat [lindex $parts $bin] [list $segment]]
    lset lengths $bin [expr {[lindex $lengths $bin] + $length}]
  }
  set free_flops [expr {[llength $core_flops] - $tail * $core_chains}]
  if {$free_flops < 0} { error "too few core flops to end every chain on the top's own flops" }
  set level_to [lindex [lsort -integer $lengths] end]
  while {1} {
    set shares [lmap length $lengths {expr {max(0, $level_to - $length)}}]
    if {[tcl::mathop::+ {*}$shares] <= $free_flops} break
    incr level_to -1
  }
  set spare [expr {$free_flops - [tcl::mathop::+ {*}$shares]}]
  for {set bin 0} {$bin < $core_chains} {incr bin} {
    lset shares $bin [expr {$tail + [lindex $shares $bin] + $spare / $core_chains + ($bin < $spare % $core_chains)}]
  }
  set by_x [lmap entry [lsort -integer -index 1 [lmap inst $core_flops {list $inst [lindex [centre $inst] 0]}]] {lindex $entry 0}]
  set chains {}
  set first 0
  for {set bin 0} {$bin < $core_chains} {incr bin} {
    set last [expr {$first + [lindex $shares $bin] - 1}]
    lappend chains [concat [lindex $parts $bin] [serpentine [lrange $by_x $first $last]]]
    set first [expr {$last + 1}]
  }
  lappend chains [serpentine $own_flops]
}

# Chain ends
# A chain must not end on the first stage of a synchronizer, so such a flop
# trades places with the one before it.
set synchronizer_first_stage {*sync*stage*}
set chains [lmap order $chains {
  set last [expr {[llength $order] - 1}]
  set end [lindex $order $last]
  if {$last > 0 && [llength $end] == 1 && [string match $synchronizer_first_stage [$end getName]]} {
    set order [lreplace $order [expr {$last - 1}] $last $end [lindex $order [expr {$last - 1}]]]
  }
  set order
}]

# Partition hops
# The partition's scan input leaves its tie cell for the chain. Its scan
# output passes a lockup latch, open while the clock is low, so that the next
# flop captures it half a cycle later whatever the skew between the two trees.
set lockup_count 0
proc hop {previous segment} {
  lassign $segment instance index
  set input "$instance/scan_in\[$index\]"
  set tied [net_name $input]
  if {$tied ne ""} { disconnect_pin $tied $input }
  connect_pin $previous $input

  set output "$instance/scan_out\[$index\]"
  set out_net [net_name $output]
  if {$out_net eq ""} {
    set out_net "scan_hop_${instance}_$index"
    odb::dbNet_create $::block $out_net
    connect_pin $out_net $output
  }
  set latch "scan_lockup_${instance}_$index"
  make_instance $latch DLLx1_ASAP7_75t_R
  connect_pin $out_net $latch/D
  connect_pin [net_name $instance/clk] $latch/CLK
  set latch_net "${latch}_q"
  odb::dbNet_create $::block $latch_net
  connect_pin $latch_net $latch/Q

  # Beside the partition's scan output, in the strip below it
  set inst [$::block findInst $instance]
  set iterm [$inst findITerm "scan_out\[$index\]"]
  if {$iterm eq "NULL"} { set iterm [$inst findITerm [string map {[ \\[ ] \\]} "scan_out\[$index\]"]] }
  if {$iterm eq "NULL"} { error "$instance has no scan_out\[$index\]" }
  set lockup [$::block findInst $latch]
  $lockup setLocation [[$iterm getBBox] xMin] [expr {[[$inst getBBox] yMin] - [dbu 3.0]}]
  $lockup setPlacementStatus PLACED
  incr ::lockup_count
  return $latch_net
}

# Stitch
set report [open $build/reports/scan_chains.txt w]
set index 0
foreach order $chains {
  if {[llength $order] == 0} { error "scan chain $index has no flops" }
  set previous [port_net "scan_in\[$index\]"]
  set length 0
  set hops {}
  foreach element $order {
    if {[llength $element] == 3} {
      set previous [hop $previous $element]
      incr length [lindex $element 2]
      lappend hops "[lindex $element 0]/[lindex $element 1]"
      continue
    }
    set name [$element getName]
    connect_pin $previous $name/SI
    set previous [net_name $name/QN]
    if {$previous eq ""} {
      set previous "scan_net_[$element getId]"
      odb::dbNet_create $block $previous
      connect_pin $previous $name/QN
    }
    incr length
  }

  # The scan output was tied off in the netlist
  set port "scan_out\[$index\]"
  set old [net_name $port]
  if {$old ne ""} {
    disconnect_pin $old $port
  }
  connect_pin $previous $port

  set first [lindex $order 0]
  puts $report "chain $index length $length first [expr {[llength $first] == 3 ? [join [lrange $first 0 1] /] : [$first getName]}] partitions [llength $hops] [join $hops { }]"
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
