# Clock nets whose sinks lie far from their driver
# The tree builder moves a buffer whose place falls inside a macro to the
# nearest free site. In the fifth pass's bank, three branch buffers of the
# register tree went to the lower left corner of a beat macro at
# (38.9, 64.3) um while the nine leaf buffers that one of them drives sit in
# the channel between beat macros 2 and 3, 60 to 85 um away: on the routed
# database the leaves' inputs were at up to 351 ps of slew against 320, and
# the registers below them 100 ps after the tree's mean (the bank's port
# skew and the clocks of its beat macros 2 and 3). repair_design leaves
# clock nets alone.
#
# Here each clock net driven by a buffer or inverter, with a sink whose slew
# on the extracted parasitics is over the limit less the repair's margin,
# has its driver moved to the centre of its sinks, or a buffer added there
# (below). The repair of setup and hold that follows sees the new arrivals.
# Slews and the limit (the libraries' max_transition of 320 ps, as the
# slew check reads it) are in the user's unit of time, ps.
# With a clock-pin limit given, a net also qualifies when a sink's slew at
# the slow corner is over it: the sign-off holds clock pins to 60 ps at the
# typical corner, which the slow corner's slew bounds from above. The top's
# fifth pass had 11 clock pins below the line buffer's gates at 107.9 ps
# there after every net was routed again, far under the 240 ps above.
# Returns the number of nets mended.

# The instance that drives a net ("" for none) and the net's input pins,
# those of macros and partitions left out if asked
proc clock_net_pins {net skip_blocks} {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal] && !($skip_blocks && [[[$iterm getInst] getMaster] isBlock])} {
      lappend sinks $iterm
    }
  }
  return [list $driver $sinks]
}

# A new clock buffer at (x, y) in DBU, fed from net, driving the sinks
# given; returns its name
proc clock_buffer_behind {net iterms buffer_master x y index} {
  set block [ord::get_db_block]
  set name clkbuf_far_$index
  while {[$block findInst $name] ne "NULL"} { set name ${name}_ }
  set new_net_name clknet_far_$index
  while {[$block findNet $new_net_name] ne "NULL"} { set new_net_name ${new_net_name}_ }
  # Edits through the timing network's commands, so that the timer sees
  # them (edits made in the database alone left its arrivals stale and
  # report_clock_skew then crashed)
  make_instance $name $buffer_master
  # make_net may add a suffix to the name it is given
  set new_net_name [get_full_name [make_net $new_net_name]]
  set buffer [$block findInst $name]
  set new_net [$block findNet $new_net_name]
  if {$buffer eq "NULL" || $new_net eq "NULL"} { error "clock buffer $name or net $new_net_name not made" }
  $new_net setSigType CLOCK
  foreach iterm $iterms {
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    disconnect_pin [$net getName] $pin_name
    connect_pin $new_net_name $pin_name
  }
  connect_pin [$net getName] $name/A
  connect_pin $new_net_name $name/Y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $name
}

proc mend_far_clock_sinks {buffer_master margin_pct {clock_pin_limit_ps 0} {split_um 60}} {
  set block [ord::get_db_block]
  if {[[ord::get_db] findMaster $buffer_master] eq "NULL"} { error "no master $buffer_master" }
  # Slews on the parasitics loaded
  sta::worst_slack_cmd max
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lassign [clock_net_pins $net 0] driver sinks
    if {$driver eq "" || [llength $sinks] < 2} continue
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} continue
    set worst 0.0
    set worst_register 0.0
    foreach iterm $sinks {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL"} { error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
      set slew [get_property $pin slew_max]
      set worst [expr {max($worst, $slew)}]
      if {[get_property $pin is_register_clock]} { set worst_register [expr {max($worst_register, $slew)}] }
    }
    lappend nets [list $net $driver $sinks $worst $worst_register]
  }
  set limit_ps [expr {[sta::max_slew_check_limit] * (100.0 - $margin_pct) / 100.0}]
  set added 0
  foreach item $nets {
    lassign $item net driver sinks worst worst_register
    set by_clock_pins 0
    if {$worst > $limit_ps} {
      set limit_ps_net $limit_ps
    } elseif {$clock_pin_limit_ps > 0 && $worst_register > $clock_pin_limit_ps} {
      set limit_ps_net $clock_pin_limit_ps
      set worst $worst_register
      set by_clock_pins 1
    } else {
      continue
    }
    set moved {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $sinks {
      set inst [$iterm getInst]
      if {[string match clkload* [$inst getName]]} continue
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend moved $iterm
    }
    if {[llength $moved] < 2} continue
    set x [expr {round($sum_x / [llength $moved])}]
    set y [expr {round($sum_y / [llength $moved])}]
    # Registers spread wider than the split length along a strip: a driver
    # at their centre still reaches the far ones over half of it. Each run
    # of them along the longer axis, at most that long, gets a buffer of its
    # own at its centre, fed from the net; every register on the net then
    # sees one stage more, and the repair that follows takes up the change.
    if {$by_clock_pins} {
      set xs {}
      set ys {}
      foreach iterm $moved {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        lappend xs $sink_x
        lappend ys $sink_y
      }
      set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
      set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set span [expr {max($span_x, $span_y)}]
      set split [expr {round($split_um * 1000)}]
      if {$span > $split} {
        set axis [expr {$span_x >= $span_y ? 0 : 1}]
        set keyed {}
        foreach iterm $moved {
          lappend keyed [list $iterm [lindex [[$iterm getInst] getLocation] $axis]]
        }
        # Runs are cut at their widest gap until none is longer than the
        # split length
        set runs [list [lsort -integer -index 1 $keyed]]
        set done {}
        while {[llength $runs] > 0} {
          set run [lindex $runs 0]
          set runs [lrange $runs 1 end]
          if {[llength $run] < 2 || [lindex $run end 1] - [lindex $run 0 1] <= $split} {
            lappend done $run
            continue
          }
          set cut 1
          set widest -1
          for {set i 1} {$i < [llength $run]} {incr i} {
            set gap [expr {[lindex $run $i 1] - [lindex $run [expr {$i - 1}] 1]}]
            if {$gap > $widest} {
              set widest $gap
              set cut $i
            }
          }
          lappend runs [lrange $run 0 [expr {$cut - 1}]] [lrange $run $cut end]
        }
        foreach run $done {
          set part {}
          set sum_x 0.0
          set sum_y 0.0
          foreach entry $run {
            set iterm [lindex $entry 0]
            lassign [[$iterm getInst] getLocation] sink_x sink_y
            set sum_x [expr {$sum_x + $sink_x}]
            set sum_y [expr {$sum_y + $sink_y}]
            lappend part $iterm
          }
          set part_x [expr {round($sum_x / [llength $part])}]
          set part_y [expr {round($sum_y / [llength $part])}]
          set name [clock_buffer_behind $net $part $buffer_master $part_x $part_y $added]
          puts [format "clock net %s from %s: registers over %.1f um at up to %.1f ps of slew (over %.1f); %d of them now behind %s at (%.2f, %.2f) um" \
            [$net getName] [$driver getName] [expr {$span / 1000.0}] $worst $limit_ps_net [llength $part] $name \
            [expr {$part_x / 1000.0}] [expr {$part_y / 1000.0}]]
          incr added
        }
        continue
      }
    }
    # A buffer fed from the tree moves to the centre of its sinks, with the
    # dummy loads that balance it: the long wire then runs before it to one
    # input instead of after it to all of them, with no stage added. Any
    # other driver (a clock gate, an inverter, a port) keeps its place and
    # gets a buffer at the centre instead.
    set input [$driver findITerm A]
    set feed [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    if {[string match BUF* [[$driver getMaster] getName]] && $feed ne "NULL" && [$feed getSigType] eq "CLOCK"} {
      lassign [$driver getLocation] old_x old_y
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
      foreach iterm $sinks {
        set inst [$iterm getInst]
        if {![string match clkload* [$inst getName]]} continue
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
      puts [format "clock net %s: %d sinks at up to %.1f ps of slew (over %.1f); its driver %s moved from (%.2f, %.2f) to (%.2f, %.2f) um" \
        [$net getName] [llength $moved] $worst $limit_ps_net [$driver getName] \
        [expr {$old_x / 1000.0}] [expr {$old_y / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      incr added
      continue
    }
    set name [clock_buffer_behind $net $moved $buffer_master $x $y $added]
    puts [format "clock net %s from %s: %d sinks at up to %.1f ps of slew (over %.1f), now behind %s at (%.2f, %.2f) um" \
      [$net getName] [$driver getName] [llength $moved] $worst $limit_ps_net $name \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    incr added
  }
  return $added
}

# Port registers far from their mean clock arrival
# The sign-off holds the clocks of the registers on port paths within 5% of
# the period of their mean. On the fifth pass's bank one of 1,828
# (u_data.macros[2].valid) stood 67.3 ps after the mean at SS, 57.45 ps
# allowed, on a leaf that hangs through a repeater from a branch buffer the
# tree builder had parked at a beat macro's corner. Here a port register
# whose arrival at the slow corner is more than the given share of that
# window from the mean has its clock pin moved onto the leaf net within
# reach whose registers arrive nearest the mean, if they arrive inside the
# window and at least 10 ps nearer the mean than the register did, among
# the leaves below the same gate or port and with the same inversion, so
# that its function stays the same. Each clock counts with its own mean and
# window (5% of its period). The repair of hold that follows takes up the scan hops into and
# out of the moved register (one such hop missed hold by 38.6 ps at FF
# when a register was moved with no repair after it).
# Returns the number of clock pins moved.

# Latest rising clock arrival at a pin over the loaded corners, in ps
proc port_clock_arrival {pin} {
  set worst ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {\(clock (prop|ideal)\)} [$path tag]]} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {$worst eq "" || $time > $worst} { set worst $time }
  }
  $paths finish
  if {$worst eq ""} { error "no clock arrives at [get_full_name $pin]" }
  return $worst
}

# Gate, port or other cell at the root of a clock net through buffers and
# inverters, with the count of inversions
proc clock_net_root {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      if {[llength $bterms] == 0} { return [list "undriven [$net getName]" $inversions] }
      return [list "port [[lindex $bterms 0] getName]" $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^INV} $master]} {
      incr inversions
    } elseif {![regexp {^BUF} $master]} {
      return [list "cell [$inst getName]" $inversions]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { error "clock cell [$inst getName] has no input net" }
    set net [$input getNet]
  }
  error "clock net root deeper than 64 cells"
}

proc mend_port_register_clocks {reach_um share} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max

  # Registers on port paths, found as checks/figures.tcl finds them
  set registers [dict create]
  foreach end [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_property $end endpoint]
    if {[llength [get_ports -quiet [get_full_name $endpoint]]]} continue
    foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $endpoint] -filter "is_register_clock == 1"] {
      dict set registers [get_full_name $pin] 1
    }
  }
  foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
    set start [get_property $end startpoint]
    if {[catch {get_property $start is_register_clock} clocked] || !$clocked} continue
    dict set registers [get_full_name $start] 1
  }
  # Each clock's port registers, with its own mean and window
  set groups {}
  foreach clock [all_clocks] {
    set clock_pins [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] { dict set clock_pins [get_full_name $pin] 1 }
    set times [dict create]
    foreach name [dict keys $registers] {
      if {![dict exists $clock_pins $name]} continue
      set pin [sta::find_pin $name]
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match fakeram* $master] || $master in $::partitions} continue
      dict set times $name [port_clock_arrival $pin]
    }
    if {[dict size $times] == 0} continue
    set window_ps [expr {0.05 * [get_property $clock period]}]
    set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / double([dict size $times])}]
    puts [format "port registers of %s: %d, mean clock arrival %.1f ps, window %.1f ps, moved beyond %.1f ps" \
      [get_name $clock] [dict size $times] $mean $window_ps [expr {$share * $window_ps}]]
    lappend groups [list $times $mean $window_ps]
  }
  if {[llength $groups] == 0} { error "no register on a port path" }

  # Leaf nets: clock nets driven by a buffer or inverter with register
  # clock pins among their sinks, with their registers' mean arrival
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lassign [clock_net_pins $net 1] driver clocked
    if {$driver eq "" || [llength $clocked] == 0} continue
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} continue
    set sum 0.0
    set count 0
    foreach iterm $clocked {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL" || ![get_property $pin is_register_clock]} continue
      set sum [expr {$sum + [port_clock_arrival $pin]}]
      incr count
    }
    if {$count == 0} continue
    lassign [$driver getLocation] x y
    lappend leaves [list $net $x $y [expr {$sum / $count}] [clock_net_root $net]]
  }

  set reach [expr {round($reach_um * 1000)}]
  set moved 0
  foreach group $groups {
    lassign $group times mean window_ps
    set limit_ps [expr {$share * $window_ps}]
    dict for {name time} $times {
      set offset [expr {$time - $mean}]
      if {abs($offset) <= $limit_ps} continue
      set pin [sta::find_pin $name]
      set iterm [sta::sta_to_db_pin $pin]
      set inst [$iterm getInst]
      set net [$iterm getNet]
      set root [clock_net_root $net]
      lassign [$inst getLocation] x y
      set best ""
      set best_offset $offset
      foreach leaf $leaves {
        lassign $leaf leaf_net leaf_x leaf_y leaf_time leaf_root
        if {$leaf_net eq $net || $leaf_root ne $root} continue
        if {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach} continue
        if {abs($leaf_time - $mean) < abs($best_offset)} {
          set best $leaf_net
          set best_offset [expr {$leaf_time - $mean}]
        }
      }
      if {$best eq "" || abs($best_offset) > $window_ps || abs($offset) - abs($best_offset) < 10.0} {
        puts [format "port register %s at %+.1f ps from the mean: no leaf within %.0f um below %s arrives within %.1f ps" \
          $name $offset $reach_um [lindex $root 0] $window_ps]
        continue
      }
      set pin_name [get_full_name $pin]
      disconnect_pin [$net getName] $pin_name
      connect_pin [$best getName] $pin_name
      puts [format "port register %s at %+.1f ps from the mean: clock pin moved from %s to %s, whose registers arrive at %+.1f ps" \
        $name $offset [$net getName] [$best getName] $best_offset]
      incr moved
      incr ::routed_edit_rewired
    }
  }
  return $moved
}
