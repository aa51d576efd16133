# Clock gates that run late
# The tree builder hangs each clock gate on the tree as a sink and builds the
# gated tree below it, so the registers behind a gate come out late. In the
# first bank run the 512 line data registers behind one gate were 46 ps after
# the mean at the fast corner, and each line_data input took five hold
# buffers. A gate whose registers are more than 25 ps late moves up the tree,
# one buffer at a time, onto the input of the buffer that drives it.

proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set worst 0.0
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set worst [expr {max($worst, [[$paths next] arrival])}]
  }
  $paths finish
  if {$worst <= 0.0} { error "no clock arrival at [get_full_name $pin]" }
  return $worst
}

proc mean_arrival {pins} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins { set total [expr {$total + [clock_arrival $pin]}] }
  return [expr {$total / [llength $pins]}]
}

# Register clock pins below a net, through the clock buffers
proc gated_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach candidate $nets {
      foreach iterm [$candidate getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match clkbuf_* [$inst getName]] || [string match delaybuf_* [$inst getName]] || [string match max_length* [$inst getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} { lappend next $output }
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![$inst isBlock]} {
          lappend sinks [sta::find_pin "[$inst getName]/CLK"]
        }
      }
    }
    set nets $next
  }
  return $sinks
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set gate_report [open $build/reports/cts_gate_skew.txt w]
set register_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input && name == CLK"]
set mean [mean_arrival $register_pins]
puts $gate_report "mean register clock arrival [format %.1f [expr {$mean * 1e12}]] ps at the slow corner"
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set sinks [gated_sinks $gated]
  if {[llength $sinks] == 0} continue
  set offset [expr {[mean_arrival $sinks] - $mean}]
  set start_offset $offset
  set moves 0
  while {$offset > 25e-12 && $moves < 4} {
    set clock_net [[$inst findITerm CLK] getNet]
    set driver [net_driver $clock_net]
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} break
    set upstream [[$driver findITerm A] getNet]
    if {$upstream eq "NULL"} break
    disconnect_pin [$clock_net getName] [$inst getName]/CLK
    connect_pin [$upstream getName] [$inst getName]/CLK
    estimate_parasitics -placement
    incr moves
    set offset [expr {[mean_arrival $sinks] - $mean}]
  }
  puts $gate_report [format "%-50s registers %4d offset %+6.1f ps, %d moves, now %+6.1f ps" [$inst getName] [llength $sinks] [expr {$start_offset * 1e12}] $moves [expr {$offset * 1e12}]]
}
close $gate_report
puts [exec cat $build/reports/cts_gate_skew.txt]
