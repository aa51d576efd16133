# End of an edit round on a routed database with only the changed nets
# routed again (flow/routed_edit.tcl begins the round and gives its order)
#
# Routing every net again after a repair moved wires under the nets that did
# not change, and cost the top 40 to 60 ps of setup and 26 ps of hold, the
# 900 MHz tracker 27 ps (runs/sixth_routed_pass.rst). Here the wires of the
# nets that lost or gained a pin, of the cells that were added, moved or
# changed width, and of nets named by the caller (a new routing rule) are
# destroyed, and the rest stay as they are.
#
# The detailed router can stop on a pin that it finds no access point for
# (DRT-1231), on nets that were not touched, when the wires around them
# stayed (runs/fourth_routed_pass.rst). The wires of every net on the cell
# of that pin and on the cells within 2 um of it are then destroyed too, and
# routing starts again, at most four times. After that the round fails; it
# never falls back to routing every net without saying so.

# Nets on an instance, supplies left out
proc routed_incremental_inst_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend nets $net
  }
  return $nets
}

# Instances whose outline lies within reach (dbu) of an instance's outline
proc routed_incremental_neighbours {inst reach} {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  set found {}
  foreach other [[ord::get_db_block] getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
    lappend found $other
  }
  return $found
}

# Instances named in a router message as INSTANCE/PIN
# The router escapes the brackets of a name (u_data.buffer_data\[442\]...),
# which the database holds without the backslashes.
proc routed_incremental_named_insts {message} {
  set block [ord::get_db_block]
  set found {}
  foreach token [regexp -all -inline {[^\s()'",:]+/[^\s()'",:]+} $message] {
    set slash [string last / $token]
    set name [string range $token 0 [expr {$slash - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map [list \\ ""] $name]] }
    if {$inst ne "NULL"} { lappend found $inst }
  }
  return $found
}

# Long guides of a net moved to the upper layers: a run on M2 to M5 longer
# than min_length (dbu) goes to M6 if horizontal and to M7 if vertical, and
# each of its end cells of the routing grid gets a guide on every layer in
# between, so that the router can climb to it. On the top's 167 um channel
# crossings, routed on M3 at 36 ohm/um, this took the slew at the far
# repeater from 0.465 to 0.142 ns at SS (runs/seventh_pass.rst). Returns the
# number of guides moved.
proc promote_long_guides {net min_length top_layer} {
  set tech [[ord::get_db] getTech]
  set top [string range $top_layer 1 end]
  set keep {}
  set moved 0
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set box [$guide getBox]
    set index [string range [$layer getName] 1 end]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set coordinates [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set target ""
    if {$height > $min_length && $height > $width && $index in {3 5}} { set target 7 }
    if {$width > $min_length && $width > $height && $index in {2 4}} { set target 6 }
    if {$target eq "" || $target > $top} {
      lappend keep [list $index [[$guide getViaLayer] getName] {*}$coordinates]
      continue
    }
    incr moved
    lappend keep [list $target M$target {*}$coordinates]
    lassign $coordinates x0 y0 x1 y1
    if {$height > $width} {
      set ends [list [list $x0 $y0 $x1 [expr {$y0 + $width}]] [list $x0 [expr {$y1 - $width}] $x1 $y1]]
    } else {
      set ends [list [list $x0 $y0 [expr {$x0 + $height}] $y1] [list [expr {$x1 - $height}] $y0 $x1 $y1]]
    }
    foreach end $ends {
      for {set step $index} {$step <= $target} {incr step} { lappend keep [list $step M$step {*}$end] }
    }
  }
  if {$moved == 0} { return 0 }
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  foreach item $keep {
    lassign $item index via x0 y0 x1 y1
    odb::dbGuide_create $net [$tech findLayer M$index] [$tech findLayer $via] [odb::new_Rect $x0 $y0 $x1 $y1] 0
  }
  return $moved
}

# Legalize, end the incremental global route, destroy the changed nets'
# wires, route them. extra_nets are dbNets to route again as well, and the
# long guides of promote_nets go to the upper layers first. Returns
# {added resized removed nets violations attempts promoted}.
proc routed_edit_end_incremental {failed_odb drc_report end_iteration extra_nets {promote_nets {}}} {
  set block [ord::get_db_block]
  lassign [routed_edit_changes] added resized removed
  if {[llength $removed] > 0} { error "[llength $removed] cells were removed, among them [lrange $removed 0 9]" }

  # Only new cells and cells that changed width may move in legalization
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $::routed_edit_masters $name]} continue
    set old [[ord::get_db] findMaster [dict get $::routed_edit_masters $name]]
    if {[$old getWidth] != [[$inst getMaster] getWidth]} continue
    if {[dict get $::routed_edit_places $name] ne [$inst getOrigin]} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  legalize $failed_odb
  foreach inst $held { $inst setPlacementStatus PLACED }
  global_connect
  global_route -end_incremental

  # Nets to route again: every net on a new, moved or reshaped cell, the
  # nets named by the caller, and any signal net that has lost its wire or
  # has none
  set dirty [dict create]
  foreach net $extra_nets { dict set dirty [$net getName] $net }
  set promoted 0
  foreach net $promote_nets {
    set moved [promote_long_guides $net [dbu 20.0] $::top_layer]
    if {$moved > 0} {
      dict set dirty [$net getName] $net
      incr promoted
    }
  }
  foreach inst $added {
    foreach net [routed_incremental_inst_nets $inst] { dict set dirty [$net getName] $net }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::routed_edit_places $name]} continue
    set old [[ord::get_db] findMaster [dict get $::routed_edit_masters $name]]
    if {[dict get $::routed_edit_places $name] eq [$inst getOrigin]
        && [$old getWidth] == [[$inst getMaster] getWidth]} continue
    foreach net [routed_incremental_inst_nets $inst] { dict set dirty [$net getName] $net }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} { dict set dirty [$net getName] $net }
  }
  if {[dict size $dirty] == 0} {
    return [list 0 [llength $resized] 0 0 0 0 0]
  }

  set attempt 0
  while 1 {
    incr attempt
    set unguided {}
    dict for {name net} $dirty {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      if {[$net getITermCount] + [$net getBTermCount] >= 2 && [llength [$net getGuides]] == 0} {
        lappend unguided $name
      }
    }
    if {[llength $unguided] > 0} {
      error "[llength $unguided] nets to route again have no guide, among them [lrange $unguided 0 9]"
    }
    puts "incremental route, attempt $attempt: [dict size $dirty] nets routed again"
    # The error that catch returns holds only the message's ID (DRT-1231);
    # its text, with the pin's name, is taken from the router's output. tee
    # runs its command's words as given, so they are substituted here.
    set router_output ""
    set route [list detailed_route -output_drc $drc_report -droute_end_iter $end_iteration -verbose 1]
    if {![catch {tee -variable router_output $route} message]} break
    set errors [join [lsearch -all -inline -regexp [split $router_output \n] {^\[ERROR }] \n]
    puts "incremental route, attempt $attempt stopped: $message"
    set named [routed_incremental_named_insts "$message\n$errors"]
    if {$attempt >= 4 || [llength $named] == 0} {
      write_db $failed_odb
      error "incremental detailed route stopped after $attempt attempts, database in $failed_odb: $message"
    }
    set before [dict size $dirty]
    foreach inst $named {
      foreach other [routed_incremental_neighbours $inst [dbu 2.0]] {
        foreach net [routed_incremental_inst_nets $other] { dict set dirty [$net getName] $net }
      }
    }
    puts "incremental route: [expr {[dict size $dirty] - $before}] nets added around [llength $named] named cells"
  }
  set violations [drt::detailed_route_num_drvs]
  return [list [llength $added] [llength $resized] [llength $removed] [dict size $dirty] $violations $attempt $promoted]
}
