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
# Returns the number of nets mended.

proc mend_far_clock_sinks {buffer_master margin_pct} {
  set block [ord::get_db_block]
  if {[[ord::get_db] findMaster $buffer_master] eq "NULL"} { error "no master $buffer_master" }
  # Slews on the parasitics loaded
  sta::worst_slack_cmd max
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || [llength $sinks] < 2} continue
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} continue
    set worst 0.0
    foreach iterm $sinks {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL"} { error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    lappend nets [list $net $driver $sinks $worst]
  }
  set limit_ps [expr {[sta::max_slew_check_limit] * (100.0 - $margin_pct) / 100.0}]
  set added 0
  foreach item $nets {
    lassign $item net driver sinks worst
    if {$worst <= $limit_ps} continue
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
        [$net getName] [llength $moved] $worst $limit_ps [$driver getName] \
        [expr {$old_x / 1000.0}] [expr {$old_y / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      incr added
      continue
    }
    set name clkbuf_far_$added
    while {[$block findInst $name] ne "NULL"} { set name ${name}_ }
    set new_net_name clknet_far_$added
    while {[$block findNet $new_net_name] ne "NULL"} { set new_net_name ${new_net_name}_ }
    # Edits through the timing network's commands, so that the timer sees
    # them (edits made in the database alone left its arrivals stale and
    # report_clock_skew then crashed)
    make_instance $name $buffer_master
    make_net $new_net_name
    set buffer [$block findInst $name]
    set new_net [$block findNet $new_net_name]
    $new_net setSigType CLOCK
    foreach iterm $moved {
      set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      disconnect_pin [$net getName] $pin_name
      connect_pin $new_net_name $pin_name
    }
    connect_pin [$net getName] $name/A
    connect_pin $new_net_name $name/Y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "clock net %s from %s: %d sinks at up to %.1f ps of slew (over %.1f), now behind %s at (%.2f, %.2f) um" \
      [$net getName] [$driver getName] [llength $moved] $worst $limit_ps $name \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    incr added
  }
  return $added
}
