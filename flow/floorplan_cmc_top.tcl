# cmc_top: tracker and four banks in one row between the north and south strips

set block [ord::get_db_block]
set site 0.054
set row 0.27

set tracker [$block findInst u_tracker]
if {$tracker eq "NULL"} { error "no u_tracker" }
set banks {}
foreach index {0 1 2 3} {
  set bank [$block findInst u_bank$index]
  if {$bank eq "NULL"} { error "no u_bank$index" }
  lappend banks $bank
}
set tracker_width [microns [[$tracker getMaster] getWidth]]
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set partition_height [microns [expr {max([[$tracker getMaster] getHeight], [[[lindex $banks 0] getMaster] getHeight])}]]

# Outline
# The south strip (148 rows, 40 um) holds the AHB logic, registers and
# counters at its west end, and carries about 860 wires east of the tracker:
# the four banks' requests (604) and their results and events. The north
# strip (111 rows, 30 um) holds the line buffer and its bus registers and
# carries a 512-bit bus each way and lev_. The core spans the die's
# width and leaves 1.08 um at the top and bottom for the rails.
#
# An 8.1 um west strip lies between the die's west edge and the tracker.
# trace_ready passes through the reset gate beside its port, and with the
# tracker on the die edge its trace_ready pin could be reached only from
# outside the die: global routing after placement ran tracker_trace_ready
# and trace_ready over 37 gcell edges without capacity inside the tracker.
# The strip's rows hold that gate, and the trace and trigger pins cross it
# in stubs on their own layers.
set margin 1.08
set south_strip [expr {148 * $row}]
set north_strip [expr {111 * $row}]
set channel [expr {100 * $site}]
set west_strip [expr {150 * $site}]
set partition_y [expr {$margin + $south_strip}]
set die_width [expr {$west_strip + $tracker_width + 4 * ($channel + $bank_width) + $margin}]
set die_height [expr {2 * $margin + $south_strip + ceil($partition_height / $row) * $row + $north_strip}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $margin $die_width [expr {$die_height - $margin}]]
make_level_tracks

# Partitions
# The 5.4 um channels carry only wires, since the partitions reach each
# other through the strips. A halo of half a channel leaves no rows in them.
# Half a row more keeps the halo's edge off a row edge: where they met, the
# M5 straps stopped on the strip's first rail, which lost its vias and
# dropped 4.9% on VSS.
set macro_halo [expr {$channel / 2.0 + $row / 2.0}]
place_macro -macro_name u_tracker -location [list $west_strip $partition_y] -orientation R0
set x [expr {$west_strip + $tracker_width + $channel}]
foreach bank $banks {
  place_macro -macro_name [$bank getName] -location [list $x $partition_y] -orientation R0
  set x [expr {$x + $bank_width + $channel}]
}

# Trace and trigger pins
# Each sits on the die edge level with the tracker pin of the same name, on
# the same layer, so that a straight stub across the west strip joins them.
# trace_ready passes through its reset gate in the strip, but it still lines
# up with its source.
foreach port [ports_matching {trace_* trig_*}] {
  set mterm [[$tracker getMaster] findMTerm $port]
  if {$mterm eq "NULL"} { set mterm [[$tracker getMaster] findMTerm [string map {[ \\[ ] \\]} $port]] }
  if {$mterm eq "NULL"} { error "u_tracker has no pin $port" }
  set box [[$tracker getITerm $mterm] getBBox]
  set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  # An M6 pin that would lie on or beside one of the top's M6 straps goes on
  # M4 instead. flow/pdn_cmc_top.tcl centres the first VSS strap 0.5 um above
  # the core edge, VDD 0.384 um above it, both 0.288 um wide, every 5.4 um,
  # so each pair covers 0.356 to 1.028 um of the period; 0.2 um on each side
  # keeps the pin's width and spacing clear. In the second pass 21 such pins
  # overlapped a strap at the die edge: detailed routing does not count those
  # shorts, and sign-off's routing and LVS checks did.
  if {[$layer getName] eq "M6"} {
    set core_bottom [microns [[[ord::get_db_block] getCoreArea] yMin]]
    set phase [expr {fmod($y - $core_bottom, 5.4)}]
    if {$phase < 0} { set phase [expr {$phase + 5.4}] }
    if {$phase > 0.356 - 0.2 && $phase < 1.028 + 0.2} {
      set layer [[ord::get_db_tech] findLayer M4]
    }
  }
  place_pin -pin_name $port -layer [$layer getName] -location [list 0 $y] \
    -pin_size [list 0.4 [microns [$layer getWidth]]] -force_to_die_boundary -placed_status
}

# Line pins over banks 1 and 2
set line_left [expr {$west_strip + $tracker_width + 2 * $channel + $bank_width}]
set line_right [expr {$line_left + 2 * $bank_width + $channel}]
place_pin_row [ports_matching {line_valid line_kind line_addr* line_way* line_stamp* line_data* line_ready}] north \
  [expr {$line_left + 2.0}] [expr {$line_right - 2.0}] {M5 M3}

# South edge: AHB at the west end beside hclk, clock and scan in the middle
# rst_n gates trace_ready on the west edge and line_ready on the north edge
# within a budget of 402 ps, so it enters about halfway between the two.
set middle [expr {$die_width / 2.0}]
place_pin_row [ports_matching {hclk hresetn ahb_*}] south 2.0 [expr {$west_strip + $tracker_width - 2.0}] {M5 M3}
place_pin_row [ports_matching {rst_n}] south [expr {$west_strip + $tracker_width + 30.0}] [expr {$west_strip + $tracker_width + 32.0}] {M5}
place_pin_row [ports_matching {scan_mode scan_en scan_in* clk scan_out*}] south [expr {$middle - 10.0}] [expr {$middle + 10.0}] {M5}

# Ready gates
# trace_ready and line_ready are gated by the rst_n pin beside their ports,
# so each gate's cell is fixed in the row next to its port: in the west strip
# for trace_ready, in the north strip's top row for line_ready. In the first
# placement with the west strip the placer left the trace_ready gate in the
# south strip, and its 96 ps wire to the port left 8.9 ps on rst_n to
# trace_ready.
proc place_beside_port {port_name x_offset} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} { error "no port $port_name" }
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} { error "port $port_name has no driving cell" }
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$pin_x + [dbu $x_offset] < [$box xMin] || $pin_x + [dbu $x_offset] > [$box xMax]} continue
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $row] }
  }
  if {$best eq ""} { error "no row beside port $port_name" }
  set row [lindex $best 1]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set x [expr {[$box xMin] + (($pin_x + [dbu $x_offset] - [$box xMin]) / $site) * $site}]
  $driver setOrient [$row getOrient]
  # Clear of the row's taps and end caps: one site further on each time
  set width [[$driver getMaster] getWidth]
  set row_y [$box yMin]
  set moves 0
  while {1} {
    set clash 0
    foreach other [$block getInsts] {
      if {$other eq $driver || ![$other isFixed]} continue
      set other_box [$other getBBox]
      if {[$other_box yMin] > $row_y || [$other_box yMax] <= $row_y} continue
      if {[$other_box xMin] < $x + $width && [$other_box xMax] > $x} { set clash 1; break }
    }
    if {!$clash} break
    set x [expr {$x + $site}]
    if {[incr moves] > 40} { error "no free sites beside port $port_name" }
  }
  $driver setLocation $x [$box yMin]
  $driver setPlacementStatus FIRM
  puts "ready gate [$driver getName] for $port_name at [format {%.3f %.3f} [microns $x] [microns [$box yMin]]]"
}
proc place_after_taps {} {
  place_beside_port trace_ready 2.16
  place_beside_port line_ready 0.0
}
