# Shares of the top's core flops in its scan chains

# stages holds the partition stages of each core chain, as the RTL joins
# them. Every chain takes at least tail of the top's flops after its last
# lockup latch, and the rest raise the shortest chains to one level. A chain
# that ended on a lockup latch launched scan_out at the falling edge and
# missed its functional output budget by up to 444 ps.
proc core_flop_shares {stages core_flops tail} {
  set count [llength $stages]
  if {$count == 0} { error "no core chains to plan" }
  if {$tail < 1} { error "a tail of $tail flops would leave a chain ending on a lockup latch" }
  set free_flops [expr {$core_flops - $tail * $count}]
  if {$free_flops < 0} {
    error "$core_flops core flops cannot end $count chains on $tail of the top's flops each, so a chain would end on a lockup latch"
  }

  set lengths [lmap stage $stages {expr {$stage + $tail}}]
  set level [lindex [lsort -integer $lengths] end]
  while {1} {
    set shares [lmap length $lengths {expr {max(0, $level - $length)}}]
    if {[tcl::mathop::+ {*}$shares] <= $free_flops} break
    if {[incr level -1] < 0} { error "no level fits $free_flops free core flops" }
  }
  set spare [expr {$free_flops - [tcl::mathop::+ {*}$shares]}]
  set result {}
  for {set index 0} {$index < $count} {incr index} {
    lappend result [expr {$tail + [lindex $shares $index] + $spare / $count + ($index < $spare % $count)}]
  }
  return $result
}
