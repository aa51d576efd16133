# Setup moves of the 900 MHz rounds beyond threshold-voltage swaps

# Drive strengths
# Each cell on a failing path tries the other drives of its function and
# threshold voltage. A size is kept only where the worst setup slack at WC
# does not get worse, the total negative slack improves and the worst hold
# at BC stays above hold_floor (or does not fall).

# Other drives of a cell's function and threshold voltage
proc drive_alternatives {master} {
  set name [$master getName]
  if {![regexp {^(.*?)(x\d+(?:p\d+)?f?|xp\d+)_ASAP7_75t_(R|L|SL)$} $name -> function drive vt]} { return {} }
  set pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set other_name [$other getName]
      if {$other_name eq $name} continue
      if {![regexp {^(.*?)(x\d+(?:p\d+)?f?|xp\d+)_ASAP7_75t_(R|L|SL)$} $other_name -> other_function other_drive other_vt]} continue
      if {$other_function ne $function || $other_vt ne $vt} continue
      if {[string match *x1p* $other_name] || [string match *xp* $other_name]} continue
      if {[lsort [lmap mterm [$other getMTerms] { $mterm getName }]] ne $pins} continue
      if {[llength [get_lib_cells -quiet */$other_name]] == 0} continue
      lappend found $other
    }
  }
  return $found
}

proc setup_state {} {
  return [list [sta::worst_slack -corner WC -max] [sta::total_negative_slack -corner WC -max] [sta::worst_slack -corner BC -min]]
}

# Driver cells on paths under the margin, most shared first, sequential
# cells left out since their clock pins load the frozen tree
proc failing_path_cells {margin} {
  set counts [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max $margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [$pin instance]
      if {$inst eq "NULL" || $inst eq ""} continue
      set db_inst [sta::sta_to_db_inst $inst]
      if {[[$db_inst getMaster] isSequential] || [[$db_inst getMaster] isBlock]} continue
      dict incr counts [get_full_name $inst]
    }
  }
  return [dict keys [lsort -stride 2 -index 1 -integer -decreasing $counts]]
}

proc size_paths {margin passes budget touched_var hold_floor} {
  upvar $touched_var touched
  set block [ord::get_db_block]
  set start_count [dict size $touched]
  set kept 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    sta::arrivals_invalid
    set names [failing_path_cells $margin]
    set kept_pass 0
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      if {![dict exists $touched $name] && $budget >= 0 && [dict size $touched] - $start_count >= $budget} break
      set original [$inst getMaster]
      lassign [setup_state] wns tns hold
      set best $original
      set best_state [list $wns $tns $hold]
      foreach other [drive_alternatives $original] {
        $inst swapMaster $other
        lassign [setup_state] new_wns new_tns new_hold
        lassign $best_state best_wns best_tns
        if {$new_wns >= $wns - 0.01 && $new_wns >= $best_wns - 0.01 && $new_tns > $best_tns + 0.05 \
            && ($new_hold >= $hold_floor || $new_hold >= $hold)} {
          set best $other
          set best_state [list $new_wns $new_tns $new_hold]
        }
      }
      $inst swapMaster $best
      if {$best ne $original} {
        dict set touched $name 1
        incr kept_pass
        puts "  $name [$original getName] -> [$best getName]: WNS [format %.1f [lindex $best_state 0]] TNS [format %.1f [lindex $best_state 1]] hold [format %.1f [lindex $best_state 2]]"
      }
    }
    incr kept $kept_pass
    puts "sizing pass $pass: [llength $names] cells tried, $kept_pass resized, worst setup [worst_slack_ps max] ps"
    if {$kept_pass == 0} break
  }
  return $kept
}

# Loads of a high-fanout net on the failing paths that see a slow edge go
# onto buffers placed at their centroids, farthest loads first, at most
# group_size loads a buffer. Net names are collected before any edit, since
# a timing update frees the path objects.
proc nets_on_failing_paths {margin} {
  set nets [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      if {[$pin instance] eq "NULL" || [$pin instance] eq ""} continue
      dict set nets [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
    }
  }
  return $nets
}

proc split_slow_loads {margin min_fanout slew_limit group_size cell prefix budget} {
  set block [ord::get_db_block]
  set master [lindex [get_lib_cells */$cell] 0]
  set added {}
  dict for {net_name driver} [nets_on_failing_paths $margin] {
    set net [sta::sta_to_db_net [get_nets $net_name]]
    if {$net eq "NULL" || [$net getITermCount] - 1 < $min_fanout} continue
    lassign [[sta::sta_to_db_pin [get_pins $driver]] getAvgXY] ok dx dy
    set slow {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[get_property [get_pins $name] slew_max] < $slew_limit} continue
      lassign [$iterm getAvgXY] ok x y
      lappend slow [list $name [expr {abs($x - $dx) + abs($y - $dy)}] [microns $x] [microns $y]]
    }
    if {[llength $slow] < 2} continue
    set slow [lsort -real -decreasing -index 1 $slow]
    for {set first 0} {$first < [llength $slow]} {incr first $group_size} {
      if {$budget >= 0 && [llength $added] >= $budget} { return $added }
      set group [lrange $slow $first [expr {$first + $group_size - 1}]]
      if {[llength $group] < 2} continue
      set x 0.0
      set y 0.0
      foreach load $group {
        set x [expr {$x + [lindex $load 2]}]
        set y [expr {$y + [lindex $load 3]}]
      }
      set index [incr ::split_index]
      insert_buffer -buffer_cell $master -net [get_nets $net_name] -load_pins [get_pins [lmap load $group { lindex $load 0 }]] \
        -location [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]] \
        -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
      set buffer [get_full_name [[lindex [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $group 0 0]]] -filter "direction == output"] 0] instance]]
      lappend added $buffer
      puts "split $net_name: [llength $group] loads onto $buffer"
    }
  }
  return $added
}
set ::split_index 0

# A weak driver on a failing path with one load at the end of a long wire
# gets a buffer beside it
proc repeat_long_wires {margin min_length slew_limit cell prefix budget} {
  set block [ord::get_db_block]
  set master [lindex [get_lib_cells */$cell] 0]
  set added {}
  dict for {net_name driver} [nets_on_failing_paths $margin] {
    if {$budget >= 0 && [llength $added] >= $budget} break
    set net [sta::sta_to_db_net [get_nets $net_name]]
    if {$net eq "NULL" || [$net getITermCount] != 2 || [$net getBTermCount] != 0} continue
    if {[net_length $net] < $min_length} continue
    set load ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { set load "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    if {[get_property [get_pins $load] slew_max] < $slew_limit} continue
    lassign [[sta::sta_to_db_pin [get_pins $driver]] getAvgXY] ok x y
    set index [incr ::repeat_index]
    insert_buffer -buffer_cell $master -load_pins [get_pins $load] -location [list [microns $x] [microns $y]] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
    set buffer [get_full_name [[lindex [get_pins -of_objects [get_nets -of_objects [get_pins $load]] -filter "direction == output"] 0] instance]]
    lappend added $buffer
    puts "repeat $net_name ([format %.1f [net_length $net]] um): $buffer"
  }
  return $added
}
set ::repeat_index 0

# Routed length of a net, summed between the points of each wire path
proc net_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0.0 }
  set decoder [odb::dbWireDecoder]
  set length 0
  $decoder begin $wire
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last {}
    }
  }
  return [microns $length]
}

# Worst hold slack (ps) over the paths through a cell's outputs
proc hold_through {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# swap_paths of flow/routed_edit.tcl with several paths to each endpoint,
# so that the paths under the worst one are seen too, and with hold kept: a
# faster cell shortens the hold paths through it as well. A cell with less
# than swap_hold_guard ps of hold slack through it keeps its threshold
# voltage. Without the guard, the tracker's swaps with the top's context
# took the hold delay cells on its trace inputs to faster cells, and the
# worst hold at BC from -2.2 to -24.2 ps (runs/eighth_pass.rst).
# The hold slacks of a pass are all read before its first swap, and every
# arrival is computed afresh after each pass: hold queries between swaps
# left the timer's incremental state wrong (a worst setup slack of
# -1,248 ps that no path had, -69.2 ps once the arrivals were computed
# again; runs/eighth_pass.rst).
set ::swap_hold_guard 10.0
proc swap_paths_deep {margin passes budget touched_var {paths_per_endpoint 5}} {
  upvar $touched_var touched
  set block [ord::get_db_block]
  set start_count [dict size $touched]
  set slvt_ceiling [expr {int(0.25 * [llength [$block getInsts]])}]
  set total 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set cells [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 4000 -endpoint_path_count $paths_per_endpoint -slack_max $margin -sort_by_slack] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} { dict set cells [$inst getName] 1 }
      }
    }
    set slvt 0
    foreach inst [$block getInsts] {
      if {[string match *_SL [[$inst getMaster] getName]]} { incr slvt }
    }
    set held [dict create]
    foreach name [dict keys $cells] {
      if {[hold_through [$block findInst $name]] < $::swap_hold_guard} { dict set held $name 1 }
    }
    set changed 0
    foreach name [dict keys $cells] {
      set inst [$block findInst $name]
      set faster [faster_master [$inst getMaster]]
      if {$faster eq ""} continue
      if {![dict exists $touched $name] && $budget >= 0 && [dict size $touched] - $start_count >= $budget} continue
      if {[dict exists $held $name]} continue
      if {[string match *_SL [$faster getName]]} {
        if {$slvt >= $slvt_ceiling} continue
        incr slvt
      }
      dict set touched $name 1
      $inst swapMaster $faster
      incr changed
    }
    sta::arrivals_invalid
    puts "deep swap pass $pass: $changed cells swapped, [dict size $held] kept for hold, worst setup [worst_slack_ps max] ps"
    incr total $changed
    if {$changed == 0} break
  }
  return $total
}
