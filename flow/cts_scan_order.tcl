# Scan chains in clock-leaf order
# The chains were stitched by location before the clock tree existed, so
# neighbouring flops often hang on different leaf buffers, whose arrivals
# differ by tens of ps at the fast corner. Every such shift path then needs
# hold buffers (1,187 of them in the first bank run). Each chain keeps its
# flops and its ends, and is restitched so that the flops of one leaf follow
# each other, leaves in the order in which the chain first met them.

if {$level eq "cmc_top"} {
  # The top's chains run through the partitions and their lockup latches,
  # and the top's own flops are few, so they stay as stitched.
  return
}

proc clock_net_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { error "[$inst getName] has no clock net" }
  return [$net getName]
}

# Repair may have buffered a flop's output before the next SI pin, or a scan
# port. The chain is followed through plain buffers, and the buffers in front
# of the ports stay in place.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The SI pin fed by a net, directly or through buffers: {flop net} or {}
proc next_scan_load {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 6 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach candidate $nets {
      foreach iterm [$candidate getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { return [list [$iterm getInst] $candidate] }
      }
    }
    foreach candidate $nets {
      foreach iterm [$candidate getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} { lappend next $output }
        }
      }
    }
    set nets $next
  }
  return {}
}

# The pin on a net that leads to a port through buffers: {instance pin} of
# the first buffer, or {} for the port itself
proc port_feed {net port} {
  if {[$port getNet] eq $net} { return {} }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![is_buffer $inst]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    if {[catch {port_feed $output $port}] == 0} { return [list [$inst getName] [[$iterm getMTerm] getName]] }
  }
  error "net [$net getName] does not lead to port [$port getName]"
}

set reorder_report [open $build/reports/cts_scan_order.txt w]
for {set index 0} {$index < $chain_count} {incr index} {
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} { error "no scan ports for chain $index" }

  # Chain as stitched
  set order {}
  set net [$in_port getNet]
  set first_net ""
  while {1} {
    set found [next_scan_load $net]
    if {[llength $found] == 0} break
    lassign $found flop si_net
    if {$first_net eq ""} { set first_net [$si_net getName] }
    lappend order $flop
    set net [[$flop findITerm QN] getNet]
    if {[llength $order] > 100000} { error "chain $index does not end" }
  }
  if {[llength $order] == 0} { error "chain $index has no flops" }
  set end_feed [port_feed $net $out_port]

  # Leaves in order of first appearance, flops of a leaf in chain order
  set leaves {}
  set before 0
  set last_leaf ""
  foreach flop $order {
    set leaf [clock_net_of $flop]
    if {$leaf ne $last_leaf} { incr before }
    set last_leaf $leaf
    dict lappend leaves $leaf $flop
  }
  set new_order [concat {*}[dict values $leaves]]

  # A chain must not end on the first stage of a synchronizer
  set end [lindex $new_order end]
  if {[string match {*sync*stage*} [$end getName]]} {
    set new_order [lreplace $new_order end-1 end $end [lindex $new_order end-1]]
  }

  # Restitch
  foreach flop $new_order {
    set name [$flop getName]
    set old [[$flop findITerm SI] getNet]
    if {$old ne "NULL"} { disconnect_pin [$old getName] $name/SI }
  }
  set previous $first_net
  foreach flop $new_order {
    set name [$flop getName]
    connect_pin $previous $name/SI
    set previous [[[$flop findITerm QN] getNet] getName]
  }
  if {[llength $end_feed] == 0} {
    disconnect_pin [$net getName] "scan_out\[$index\]"
    connect_pin $previous "scan_out\[$index\]"
  } else {
    lassign $end_feed buffer pin
    disconnect_pin [$net getName] $buffer/$pin
    connect_pin $previous $buffer/$pin
  }
  puts $reorder_report "chain $index length [llength $new_order] leaf changes [expr {$before - 1}] before, [expr {[dict size $leaves] - 1}] after"
}

# Buffers that fed only SI pins are left without loads
set removed 1
set removed_count 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![is_buffer $inst]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} continue
    if {[[$inst findITerm A] getNet] eq "NULL"} continue
    delete_instance [sta::find_instance [$inst getName]]
    set removed 1
    incr removed_count
  }
}
puts $reorder_report "buffers removed $removed_count"
close $reorder_report
puts [exec cat $build/reports/cts_scan_order.txt]
