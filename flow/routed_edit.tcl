# Edits on a routed database: the repair stage after detailed routing and
# the timing ECO rounds share these procedures.
#
# A round follows this order: the database as read from disk, extracted
# parasitics read from a SPEF that a session of its own wrote (extraction
# drops the router's patches from the database in memory), the router's
# incremental mode started before the edits, the edits, legalization of new,
# resized and moved cells alone, the incremental global route ended, which
# gives the changed nets their guides, and every signal wire destroyed and
# routed again along its guide.
#
# Routing only the changed nets around the wires that stayed failed twice in
# this pass. On the bank, detailed routing reported DRT-1231 (a pin without
# access point) on a flop's SE pin in its first iteration, and, with the nets
# of every cell within 1 um of a changed one in its row routed again too,
# stopped on it in the third iteration, 40 minutes in, on an untouched
# register's D pin. Its first iterations also left more violations (16,082
# and 1,339) than the full route of that database had (10,481 and 1,694).
# The earlier repair stage extracted in the same session before routing
# again, and its three ways of rerouting failed (1,358 open nets, 468,096
# and 1,108,484 violations, runs/third_routed_pass.rst).

# Extracted parasitics of a database, written by a session of its own
proc extract_spef {odb spef} {
  file delete $spef
  exec env EXTRACT_DB=$odb EXTRACT_SPEF=$spef openroad -exit -no_init -threads $::env(THREADS) \
    $::flow_dir/extract.tcl >@ stdout 2>@ stderr
  if {![file exists $spef]} { error "extraction of $odb wrote no SPEF" }
}

# The same SPEF serves both corners: the platform's rules hold one process
# corner.
proc read_spef_corners {spef} {
  foreach corner {WC BC} {
    read_spef -corner $corner $spef
  }
}

# Start of a round: note each cell's master and place, and let the router
# follow the edits
# Cells are locked only around legalization: sizing moves a cell's origin,
# which a locked cell refuses (ODB-0359 on the tracker).
proc routed_edit_begin {} {
  set block [ord::get_db_block]
  set ::routed_edit_masters [dict create]
  set ::routed_edit_places [dict create]
  foreach inst [$block getInsts] {
    dict set ::routed_edit_masters [$inst getName] [[$inst getMaster] getName]
    dict set ::routed_edit_places [$inst getName] [$inst getOrigin]
  }
  global_route -start_incremental
}

# Cells added, resized and removed since the start of the round
proc routed_edit_changes {} {
  set block [ord::get_db_block]
  set added {}
  set resized {}
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $::routed_edit_masters $name]} {
      lappend added $inst
    } elseif {[dict get $::routed_edit_masters $name] ne [[$inst getMaster] getName]} {
      lappend resized $inst
    }
  }
  set removed {}
  dict for {name master} $::routed_edit_masters {
    if {![dict exists $present $name]} { lappend removed $name }
  }
  return [list $added $resized $removed]
}

# End of a round: legalize the new, resized and moved cells, route every
# net again, and return {added resized removed nets violations}
proc routed_edit_end {failed_odb drc_report end_iteration} {
  set block [ord::get_db_block]
  lassign [routed_edit_changes] added resized removed
  if {[llength $removed] > 0} { error "[llength $removed] cells were removed, among them [lrange $removed 0 9]" }

  # Only new cells and cells that changed width may move in legalization,
  # since a threshold-voltage swap keeps the footprint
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

  # Threshold-voltage swaps alone keep every footprint and place, and then
  # every wire stays valid
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::routed_edit_places $name] && [dict get $::routed_edit_places $name] ne [$inst getOrigin]} { incr moved }
  }
  set reshaped 0
  foreach inst $resized {
    set old [[ord::get_db] findMaster [dict get $::routed_edit_masters [$inst getName]]]
    if {[$old getWidth] != [[$inst getMaster] getWidth]} { incr reshaped }
  }
  global_connect
  global_route -end_incremental
  # A clock pin moved onto another net (flow/clock_nets.tcl) needs its
  # wires again as much as a moved cell does
  set rewired [expr {[info exists ::routed_edit_rewired] ? $::routed_edit_rewired : 0}]
  if {[llength $added] == 0 && $moved == 0 && $reshaped == 0 && $rewired == 0} {
    return [list 0 [llength $resized] 0 0 0]
  }
  set nets 0
  set unguided {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    incr nets
    if {[llength [$net getGuides]] == 0} { lappend unguided [$net getName] }
  }
  if {[llength $unguided] > 0} {
    error "[llength $unguided] nets have no guide, among them [lrange $unguided 0 9]"
  }

  detailed_route -output_drc $drc_report -droute_end_iter $end_iteration -verbose 1
  set violations [drt::detailed_route_num_drvs]
  return [list [llength $added] [llength $resized] [llength $removed] $nets $violations]
}

# Hold endpoints that repair_timing leaves (RSZ-0064) get a delay cell in
# front of the load pin, where the setup slack there can spare it. On the
# tracker it left trace_record inputs into a late gated branch 15 ps short,
# with hundreds of ps of setup slack on them. The endpoints are collected
# before any slack is asked for, since a timing update frees the path
# objects (signal 11 otherwise).
proc mend_hold {prefix margin setup_floor passes} {
  set block [ord::get_db_block]
  set cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_R] 0]
  set total 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin] {
      lappend endpoints [get_full_name [get_property $path endpoint]]
    }
    set inserted 0
    foreach name $endpoints {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} continue
      if {[get_property $pin slack_max] < $setup_floor} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      lassign [$iterm getAvgXY] found x y
      set index [incr ::mend_hold_index]
      insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -location [list [microns $x] [microns $y]] \
        -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
      incr inserted
    }
    puts "hold mending pass $pass: [llength $endpoints] endpoints under $margin ps, $inserted delay cells, worst hold [worst_slack_ps min] ps"
    incr total $inserted
    if {$inserted == 0} break
  }
  return $total
}
set ::mend_hold_index 0

# Faster threshold voltage of a cell (R to L, L to SL), or nothing
proc faster_master {master} {
  set name [$master getName]
  if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} faster] == 0 &&
      [regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} faster] == 0} {
    return ""
  }
  set found [[ord::get_db] findMaster $faster]
  return [expr {$found eq "NULL" ? "" : $found}]
}

# Threshold-voltage swaps on the cells of each path under the margin, worst
# path first, for a few passes
# A swap keeps the footprint, so the cell stays where it is. SLVT stays
# under a quarter of the cells. A budget of -1 is none; otherwise at most
# that many cells beyond those already in the dict named by touched_var
# are swapped. Returns the number of swaps.
proc swap_paths {margin passes budget touched_var} {
  upvar $touched_var touched
  set block [ord::get_db_block]
  set start_count [dict size $touched]
  set slvt_ceiling [expr {int(0.25 * [llength [$block getInsts]])}]
  set total 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set paths [find_timing_paths -path_delay max -group_path_count 4000 -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
    if {[llength $paths] == 0} break
    set cells {}
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} { lappend cells $inst }
      }
    }
    set slvt 0
    foreach inst [$block getInsts] {
      if {[string match *_SL [[$inst getMaster] getName]]} { incr slvt }
    }
    set changed 0
    foreach inst $cells {
      set faster [faster_master [$inst getMaster]]
      if {$faster eq ""} continue
      set name [$inst getName]
      if {![dict exists $touched $name]} {
        if {$budget >= 0 && [dict size $touched] - $start_count >= $budget} continue
      }
      if {[string match *_SL [$faster getName]]} {
        if {$slvt >= $slvt_ceiling} continue
        incr slvt
      }
      dict set touched $name 1
      $inst swapMaster $faster
      incr changed
    }
    puts "swap pass $pass: [llength $paths] endpoints under $margin ps, $changed cells swapped, worst setup [worst_slack_ps max] ps"
    incr total $changed
    if {$changed == 0} break
  }
  return $total
}
