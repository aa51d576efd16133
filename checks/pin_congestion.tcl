# Detour and track usage at the SRAM pin edges
source [file join [pwd] flow common.tcl]

set database $build/5_grt.odb
if {[info exists ::env(DATABASE)] && $::env(DATABASE) ne ""} { set database $::env(DATABASE) }
set report_path $build/reports/pin_congestion.txt
set picture_path $build/reports/pin_congestion.png
set sram_masters {fakeram_256x128 fakeram7_64x256 fakeram_256x64}
set band_um 10.0
set worst_count 20
file delete $report_path $picture_path

set lines {}
proc note {text} {
  lappend ::lines $text
  puts $text
}
proc write_report {} {
  set file [open $::report_path w]
  puts $file [join $::lines \n]
  close $file
}

proc percentile {sorted fraction} {
  set count [llength $sorted]
  set rank [expr {max(1, int(ceil($fraction * $count)))}]
  return [lindex $sorted [expr {$rank - 1}]]
}

proc um {value} {
  return [format %.2f [microns $value]]
}

# Pin centres of a net in database units
proc pin_centres {net} {
  set points {}
  foreach iterm [$net getITerms] {
    set average [$iterm getAvgXY]
    if {[lindex $average 0]} {
      lappend points [lrange $average 1 2]
    } else {
      set box [$iterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

# Rectilinear Steiner minimum tree length
# FLUTE's length is read from the text of stt::report_flute_tree, because
# OpenROAD gives it to Tcl no other way. On two and three pins the half
# perimeter is exact and the two must agree, so a change in that text cannot
# pass unseen.
proc steiner_length {points} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  if {[llength $points] < 2} { return 0 }
  set half_perimeter [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  sta::redirect_string_begin
  set failed [catch {stt::report_flute_tree $xs $ys 0} message]
  set text [sta::redirect_string_end]
  if {$failed} { error "FLUTE failed: $message" }
  if {![regexp {Wire length = (\d+)} $text -> length]} {
    error "no wire length in FLUTE's report: [string range $text 0 120]"
  }
  if {[llength $points] <= 3 && $length != $half_perimeter} {
    error "FLUTE gives $length against the exact $half_perimeter on [llength $points] pins"
  }
  if {$length < $half_perimeter} {
    error "FLUTE gives $length, under the half perimeter $half_perimeter"
  }
  return $length
}

# Index of the gcell that holds a coordinate
proc gcell_index {lines value} {
  return [expr {max(0, [lsearch -sorted -integer -bisect $lines $value])}]
}

# Point moved to the centre of its gcell
proc snap {point} {
  set ix [gcell_index $::grid_x [lindex $point 0]]
  set iy [gcell_index $::grid_y [lindex $point 1]]
  return [list [expr {[lindex $::grid_x $ix] + $::gcell / 2}] [expr {[lindex $::grid_y $iy] + $::gcell / 2}]]
}

# Routed length of a guide box
# A box covers whole gcells, and the wire runs between the centres of its end
# gcells, so it is one gcell shorter than the box. The global router's own
# report_wire_length counts the whole box.
proc guide_length {guide} {
  set layer [$guide getLayer]
  set box [$guide getBox]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set along [$box dx]
    set across [$box dy]
  } else {
    set along [$box dy]
    set across [$box dx]
  }
  if {$across > $::gcell} { incr ::wrong_way_guides }
  return [expr {max(0, $along - $::gcell)}]
}

# PNG of RGB rows, each a byte string
proc png_chunk {type data} {
  return [binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]
}
proc write_png {path width height rows} {
  set raw ""
  foreach row $rows { append raw \x00 $row }
  set file [open $path wb]
  puts -nonewline $file "\x89PNG\r\n\x1a\n"
  puts -nonewline $file [png_chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
  puts -nonewline $file [png_chunk IDAT [zlib compress $raw]]
  puts -nonewline $file [png_chunk IEND ""]
  close $file
}

# Colour of a usage share: white to yellow at 50%, red at 100%, dark red above
proc heat_colour {share} {
  if {$share eq "blocked"} { return [binary format ccc 160 160 160] }
  if {$share eq "no track" || $share > 1.0} { return [binary format ccc 96 0 0] }
  if {$share <= 0.5} {
    set blue [expr {int(255 * (1.0 - 2.0 * $share))}]
    return [binary format ccc 255 255 $blue]
  }
  set green [expr {int(255 * (2.0 - 2.0 * $share))}]
  return [binary format ccc 255 $green 0]
}

if {[catch {
  if {![file exists $database]} { error "missing database $database" }
  read_physical_libraries
  read_db $database
  set block [ord::get_db_block]
  if {$block eq "NULL"} { error "no block in $database" }
  set tech [ord::get_db_tech]
  set micron [$block getDbUnitsPerMicron]

  note "pin congestion of $level"
  note "database $database"

  # Global-route grid
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} { error "the database has no gcell grid, so it was not globally routed" }
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  if {$gcell <= 0 || [lindex $grid_y 1] - [lindex $grid_y 0] != $gcell} {
    error "gcells are not square ($gcell by [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}])"
  }

  set map_layers {}
  set inside 0
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {[$layer getName] eq "M2"} { set inside 1 }
    if {$inside} { lappend map_layers [$layer getName] }
    if {[$layer getName] eq $top_layer} break
  }
  note "gcell [um $gcell] um, map layers [join $map_layers { }], band $band_um um from the pin edge"

  # SRAM instances
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} { lappend macros $inst }
  }
  if {[llength $macros] == 0} { error "no SRAM macro ([join $sram_masters {, }]) in the database" }
  note "SRAM macros [llength $macros]"

  # Nets with a pin on an SRAM
  set sram_nets {}
  set clock_nets 0
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set type [$net getSigType]
      if {$type eq "CLOCK"} {
        if {![info exists seen([$net getName])]} { incr clock_nets }
        set seen([$net getName]) 1
        continue
      }
      if {$type ne "SIGNAL" || [info exists seen([$net getName])]} continue
      set seen([$net getName]) 1
      lappend sram_nets $net
    }
  }
  if {[llength $sram_nets] == 0} { error "no signal net reaches an SRAM pin" }

  # Routed and Steiner length of every SRAM net
  set wrong_way_guides 0
  set box_total 0
  set unrouted {}
  set records {}
  set wire_nets 0
  set guide_nets 0
  set single_pin 0
  foreach net $sram_nets {
    set points [pin_centres $net]
    if {[llength $points] < 2} {
      incr single_pin
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set routed [$wire getLength]
      incr wire_nets
    } else {
      set guides [$net getGuides]
      if {[llength $guides] == 0} {
        lappend unrouted [$net getName]
        continue
      }
      set routed 0
      foreach guide $guides {
        set length [guide_length $guide]
        incr routed $length
        incr box_total [expr {$length + $gcell}]
      }
      incr guide_nets
    }
    set tree [steiner_length $points]
    set snapped {}
    foreach point $points { lappend snapped [snap $point] }
    set grid_tree [steiner_length $snapped]
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {$master in $sram_masters} break
    }
    lappend records [list [$net getName] [llength $points] $tree $routed $grid_tree $master]
  }
  if {[llength $unrouted] > 0} {
    error "[llength $unrouted] of [expr {[llength $sram_nets] - $single_pin}] SRAM nets have no global-route guides and no wires (first: [lindex $unrouted 0])"
  }

  note ""
  note "Detour over the Steiner tree"
  note "nets [llength $records] with an SRAM pin ($guide_nets by guides, $wire_nets by detailed wires), $clock_nets clock nets and $single_pin single-pin nets left out"
  set total_tree 0
  set total_routed 0
  set total_grid 0
  foreach record $records {
    lassign $record name pins tree routed grid_tree
    incr total_tree $tree
    incr total_routed $routed
    incr total_grid $grid_tree
  }
  note [format "routed %.1f um, Steiner tree %.1f um over pin centres, excess %.1f um (%.1f%%)" \
    [microns $total_routed] [microns $total_tree] [microns [expr {$total_routed - $total_tree}]] \
    [expr {100.0 * ($total_routed - $total_tree) / max(1, $total_tree)}]]
  note [format "Steiner tree over gcell centres %.1f um, excess %.1f um (%.1f%%)" \
    [microns $total_grid] [microns [expr {$total_routed - $total_grid}]] \
    [expr {100.0 * ($total_routed - $total_grid) / max(1, $total_grid)}]]
  if {$guide_nets > 0} {
    note [format "the same guides by whole box length, as the global router's report_wire_length counts them: %.1f um" [microns $box_total]]
  }
  if {$wrong_way_guides > 0} { note "guides wider than a gcell across their layer: $wrong_way_guides" }

  note ""
  note [format "%-18s %6s %10s %9s %10s %9s %10s %10s %10s" master nets "median um" "median %" "90th um" "90th %" "worst um" "grid 50th" "grid 90th"]
  foreach master [concat $sram_masters all] {
    set excess {}
    set percent {}
    set grid_excess {}
    foreach record $records {
      lassign $record name pins tree routed grid_tree record_master
      if {$master ne "all" && $record_master ne $master} continue
      lappend excess [expr {$routed - $tree}]
      if {$tree > 0} { lappend percent [expr {100.0 * ($routed - $tree) / $tree}] }
      lappend grid_excess [expr {$routed - $grid_tree}]
    }
    if {[llength $excess] == 0} continue
    set excess [lsort -integer $excess]
    set percent [lsort -real $percent]
    set grid_excess [lsort -integer $grid_excess]
    note [format "%-18s %6d %10.2f %9.1f %10.2f %9.1f %10.2f %10.2f %10.2f" $master [llength $excess] \
      [microns [percentile $excess 0.5]] [percentile $percent 0.5] \
      [microns [percentile $excess 0.9]] [percentile $percent 0.9] \
      [microns [lindex $excess end]] [microns [percentile $grid_excess 0.5]] [microns [percentile $grid_excess 0.9]]]
  }
  set short 0
  foreach record $records {
    if {[lindex $record 3] < [lindex $record 2]} { incr short }
  }
  note "nets routed shorter than their tree over pin centres (gcell rounding): $short"

  note ""
  note "worst $worst_count nets by excess length"
  note [format "%-56s %4s %10s %10s %10s %8s %10s" net pins "tree um" "routed um" "excess um" "excess %" "grid um"]
  set ranked [lsort -decreasing -command {apply {{a b} {
    expr {([lindex $a 3] - [lindex $a 2]) - ([lindex $b 3] - [lindex $b 2])}}}} $records]
  foreach record [lrange $ranked 0 [expr {$worst_count - 1}]] {
    lassign $record name pins tree routed grid_tree
    note [format "%-56s %4d %10.2f %10.2f %10.2f %8.1f %10.2f" $name $pins [microns $tree] [microns $routed] \
      [microns [expr {$routed - $tree}]] [expr {$tree > 0 ? 100.0 * ($routed - $tree) / $tree : 0.0}] \
      [microns [expr {$routed - $grid_tree}]]]
  }

  # Pin edge of every macro
  set bands {}
  foreach inst $macros {
    set box [$inst getBBox]
    set near {west 0 east 0 south 0 north 0}
    set pin_count 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
      set average [$iterm getAvgXY]
      if {![lindex $average 0]} { error "pin [[$iterm getMTerm] getName] of [$inst getName] has no shape" }
      lassign [lrange $average 1 2] x y
      incr pin_count
      dict set near west [expr {max([dict get $near west], $x - [$box xMin])}]
      dict set near east [expr {max([dict get $near east], [$box xMax] - $x)}]
      dict set near south [expr {max([dict get $near south], $y - [$box yMin])}]
      dict set near north [expr {max([dict get $near north], [$box yMax] - $y)}]
    }
    if {$pin_count == 0} { error "[$inst getName] has no signal pin" }
    set side ""
    foreach candidate {west east south north} {
      if {[dict get $near $candidate] <= $micron / 2} { set side $candidate }
    }
    if {$side eq ""} { error "the pins of [$inst getName] do not lie on one edge" }
    set band [dbu $band_um]
    switch $side {
      west  { set rect [list [expr {[$box xMin] - $band}] [$box yMin] [$box xMin] [$box yMax]] }
      east  { set rect [list [$box xMax] [$box yMin] [expr {[$box xMax] + $band}] [$box yMax]] }
      south { set rect [list [$box xMin] [expr {[$box yMin] - $band}] [$box xMax] [$box yMin]] }
      north { set rect [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $band}]] }
    }
    lappend bands [list $inst $side $rect]
  }

  # Tiles of one gcell over each band
  # Tiles follow the global router's grid, because a guide places its wire no
  # closer than one gcell. Tiles that the macro only partly covers are kept,
  # with their blocked track length taken out of the capacity.
  array set owner {}
  foreach band $bands {
    lassign $band inst side rect
    lassign $rect x0 y0 x1 y1
    set ix0 [gcell_index $grid_x $x0]
    set ix1 [gcell_index $grid_x [expr {$x1 - 1}]]
    set iy0 [gcell_index $grid_y $y0]
    set iy1 [gcell_index $grid_y [expr {$y1 - 1}]]
    for {set ix $ix0} {$ix <= $ix1} {incr ix} {
      for {set iy $iy0} {$iy <= $iy1} {incr iy} {
        if {![info exists owner($ix,$iy)]} { set owner($ix,$iy) $inst }
      }
    }
  }
  set die [$block getDieArea]
  proc tile_rect {ix iy} {
    set x1 [expr {$ix + 1 < [llength $::grid_x] ? [lindex $::grid_x [expr {$ix + 1}]] : [[$::block getDieArea] xMax]}]
    set y1 [expr {$iy + 1 < [llength $::grid_y] ? [lindex $::grid_y [expr {$iy + 1}]] : [[$::block getDieArea] yMax]}]
    return [list [lindex $::grid_x $ix] [lindex $::grid_y $iy] $x1 $y1]
  }

  # Blockages by layer: macros over their obstruction layers, and supply wires
  set reach_x0 [tcl::mathfunc::min {*}[lmap band $bands {lindex $band 2 0}]]
  set reach_y0 [tcl::mathfunc::min {*}[lmap band $bands {lindex $band 2 1}]]
  set reach_x1 [tcl::mathfunc::max {*}[lmap band $bands {lindex $band 2 2}]]
  set reach_y1 [tcl::mathfunc::max {*}[lmap band $bands {lindex $band 2 3}]]
  # Each blockage is filed under the band tiles it comes near, so that a tile
  # looks only at its own.
  array set blockages {}
  proc file_blockage {layer_name x0 y0 x1 y1} {
    set margin [expr {[[[ord::get_db_tech] findLayer $layer_name] getPitch]}]
    set ix0 [gcell_index $::grid_x [expr {$x0 - $margin}]]
    set ix1 [gcell_index $::grid_x [expr {$x1 + $margin}]]
    set iy0 [gcell_index $::grid_y [expr {$y0 - $margin}]]
    set iy1 [gcell_index $::grid_y [expr {$y1 + $margin}]]
    for {set ix $ix0} {$ix <= $ix1} {incr ix} {
      for {set iy $iy0} {$iy <= $iy1} {incr iy} {
        if {[info exists ::owner($ix,$iy)]} { lappend ::blockages($layer_name,$ix,$iy) [list $x0 $y0 $x1 $y1] }
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set obstructed {}
    foreach obstruction [$master getObstructions] {
      set layer_name [[$obstruction getTechLayer] getName]
      if {$layer_name in $map_layers && $layer_name ni $obstructed} { lappend obstructed $layer_name }
    }
    foreach layer_name $obstructed {
      file_blockage $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} continue
        set layer_name [[$sbox getTechLayer] getName]
        if {$layer_name ni $map_layers} continue
        if {[$sbox xMax] < $reach_x0 || [$sbox xMin] > $reach_x1 || [$sbox yMax] < $reach_y0 || [$sbox yMin] > $reach_y1} continue
        file_blockage $layer_name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      }
    }
  }

  # Track capacity of every tile and layer, in track length
  # A track is blocked where it passes within a pitch less half its width of
  # a blockage, which is where a wire on it would break the spacing rule.
  array set capacity {}
  array set track_count {}
  foreach layer_name $map_layers {
    set layer [$tech findLayer $layer_name]
    set track_grid [$block findTrackGrid $layer]
    if {$track_grid eq "NULL"} { error "no track grid on $layer_name" }
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set tracks [lsort -integer -unique [expr {$horizontal ? [$track_grid getGridY] : [$track_grid getGridX]}]]
    if {[llength $tracks] == 0} { error "no $layer_name tracks in the track grid" }
    set margin [expr {[$layer getPitch] - [$layer getWidth] / 2}]
    foreach key [array names owner] {
      lassign [split $key ,] ix iy
      lassign [tile_rect $ix $iy] x0 y0 x1 y1
      if {$horizontal} {
        set cross0 $y0; set cross1 $y1; set along0 $x0; set along1 $x1
      } else {
        set cross0 $x0; set cross1 $x1; set along0 $y0; set along1 $y1
      }
      set local {}
      set near [expr {[info exists blockages($layer_name,$ix,$iy)] ? $blockages($layer_name,$ix,$iy) : {}}]
      foreach blockage $near {
        lassign $blockage bx0 by0 bx1 by1
        if {$bx1 + $margin <= $x0 || $bx0 - $margin >= $x1 || $by1 + $margin <= $y0 || $by0 - $margin >= $y1} continue
        lappend local [expr {$horizontal ? [list $by0 $by1 $bx0 $bx1] : [list $bx0 $bx1 $by0 $by1]}]
      }
      set first [lsearch -sorted -integer -bisect $tracks [expr {$cross0 - 1}]]
      set free 0
      set count 0
      for {set index [expr {$first + 1}]} {$index < [llength $tracks]} {incr index} {
        set track [lindex $tracks $index]
        if {$track >= $cross1} break
        incr count
        set cuts {}
        foreach blockage $local {
          lassign $blockage c0 c1 a0 a1
          if {$track <= $c0 - $margin || $track >= $c1 + $margin} continue
          set a0 [expr {max($a0, $along0)}]
          set a1 [expr {min($a1, $along1)}]
          if {$a1 > $a0} { lappend cuts [list $a0 $a1] }
        }
        set open [expr {$along1 - $along0}]
        set reach $along0
        foreach cut [lsort -integer -index 0 $cuts] {
          lassign $cut a0 a1
          set a0 [expr {max($a0, $reach)}]
          if {$a1 > $a0} {
            set open [expr {$open - ($a1 - $a0)}]
            set reach $a1
          }
        }
        incr free $open
      }
      set capacity($layer_name,$ix,$iy) $free
      set track_count($layer_name,$ix,$iy) $count
    }
  }

  # Guide usage of every tile, in wire length between gcell centres
  array set usage {}
  set band_guides 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      set layer_name [$layer getName]
      if {$layer_name ni $map_layers} continue
      set box [$guide getBox]
      if {[$box xMax] <= $reach_x0 || [$box xMin] >= $reach_x1 || [$box yMax] <= $reach_y0 || [$box yMin] >= $reach_y1} continue
      set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
      if {$horizontal} {
        set start [expr {[$box xMin] + $gcell / 2}]
        set end [expr {[$box xMax] - $gcell / 2}]
      } else {
        set start [expr {[$box yMin] + $gcell / 2}]
        set end [expr {[$box yMax] - $gcell / 2}]
      }
      if {$end <= $start} continue
      set ix0 [gcell_index $grid_x [$box xMin]]
      set ix1 [gcell_index $grid_x [expr {[$box xMax] - 1}]]
      set iy0 [gcell_index $grid_y [$box yMin]]
      set iy1 [gcell_index $grid_y [expr {[$box yMax] - 1}]]
      set rows [expr {$horizontal ? $iy1 - $iy0 + 1 : $ix1 - $ix0 + 1}]
      set counted 0
      for {set ix $ix0} {$ix <= $ix1} {incr ix} {
        for {set iy $iy0} {$iy <= $iy1} {incr iy} {
          if {![info exists owner($ix,$iy)]} continue
          lassign [tile_rect $ix $iy] x0 y0 x1 y1
          set overlap [expr {$horizontal ? min($end, $x1) - max($start, $x0) : min($end, $y1) - max($start, $y0)}]
          if {$overlap <= 0} continue
          set key $layer_name,$ix,$iy
          if {![info exists usage($key)]} { set usage($key) 0.0 }
          set usage($key) [expr {$usage($key) + double($overlap) / $rows}]
          set counted 1
        }
      }
      incr band_guides $counted
    }
  }
  if {$band_guides == 0} { error "no guide crosses a pin-edge band" }

  # Usage against capacity
  # A tile layer with no free track is left out when nothing uses it, and
  # counts as over 100% when a guide runs there anyway.
  array set share {}
  set blocked_idle 0
  foreach key [array names capacity] {
    set used [expr {[info exists usage($key)] ? $usage($key) : 0.0}]
    if {$capacity($key) > 0} {
      set share($key) [expr {$used / $capacity($key)}]
    } elseif {$used > 0} {
      set share($key) "no track"
    } else {
      incr blocked_idle
    }
  }
  proc summary {keys} {
    set tiles 0
    set over80 0
    set over100 0
    set no_track 0
    set sum 0.0
    set worst 0.0
    foreach key $keys {
      if {![info exists ::share($key)]} continue
      incr tiles
      set value $::share($key)
      if {$value eq "no track"} {
        incr over80
        incr over100
        incr no_track
        continue
      }
      if {$value > 0.8} { incr over80 }
      if {$value > 1.0} { incr over100 }
      set sum [expr {$sum + $value}]
      set worst [expr {max($worst, $value)}]
    }
    set measured [expr {max(1, $tiles - $no_track)}]
    return [list $tiles [expr {100.0 * $over80 / max(1, $tiles)}] [expr {100.0 * $over100 / max(1, $tiles)}] \
      [expr {100.0 * $sum / $measured}] [expr {100.0 * $worst}] $no_track $over80]
  }

  note ""
  note "Track usage in the pin-edge bands (gcell tiles by layer, guide length against free track length)"
  set header [format "%-40s %-6s %7s %9s %9s %8s %8s %8s" "" edge tiles "over 80%" "over 100%" "mean %" "worst %" "no track"]
  note $header
  foreach band $bands {
    lassign $band inst side
    set keys {}
    foreach key [array names share] {
      lassign [split $key ,] layer_name ix iy
      if {$owner($ix,$iy) eq $inst} { lappend keys $key }
    }
    lassign [summary $keys] tiles over80 over100 mean worst no_track over80_count
    dict set band_counts $inst $over80_count
    note [format "%-40s %-6s %7d %8.1f%% %8.1f%% %8.1f %8.1f %8d" [$inst getName] $side $tiles $over80 $over100 $mean $worst $no_track]
  }
  foreach layer_name $map_layers {
    lassign [summary [array names share $layer_name,*]] tiles over80 over100 mean worst no_track
    note [format "%-40s %-6s %7d %8.1f%% %8.1f%% %8.1f %8.1f %8d" $layer_name "" $tiles $over80 $over100 $mean $worst $no_track]
  }
  lassign [summary [array names share]] tiles over80 over100 mean worst no_track
  note [format "%-40s %-6s %7d %8.1f%% %8.1f%% %8.1f %8.1f %8d" all "" $tiles $over80 $over100 $mean $worst $no_track]
  note "tile layers with no free track and no guide, left out: $blocked_idle"

  # Distance of a tile's near side from its macro's pin edge
  proc edge_distance {ix iy} {
    lassign [tile_rect $ix $iy] x0 y0 x1 y1
    set inst $::owner($ix,$iy)
    set box [$inst getBBox]
    switch [lindex [lsearch -inline -index 0 $::bands $inst] 1] {
      west  { set distance [expr {[$box xMin] - $x1}] }
      east  { set distance [expr {$x0 - [$box xMax]}] }
      south { set distance [expr {[$box yMin] - $y1}] }
      north { set distance [expr {$y0 - [$box yMax]}] }
    }
    return [expr {max(0, $distance)}]
  }

  # Usage by distance from the pin edge
  array set profile_sum {}
  array set profile_count {}
  array set profile_worst {}
  set columns 0
  foreach key [array names share] {
    if {$share($key) eq "no track"} continue
    lassign [split $key ,] layer_name ix iy
    set master [[$owner($ix,$iy) getMaster] getName]
    set column [expr {int(ceil(double([edge_distance $ix $iy]) / $gcell))}]
    set columns [expr {max($columns, $column + 1)}]
    set slot $master,$column,$layer_name
    if {![info exists profile_sum($slot)]} {
      set profile_sum($slot) 0.0
      set profile_count($slot) 0
      set profile_worst($slot) 0.0
    }
    set profile_sum($slot) [expr {$profile_sum($slot) + $share($key)}]
    incr profile_count($slot)
    set profile_worst($slot) [expr {max($profile_worst($slot), $share($key))}]
  }
  foreach master $sram_masters {
    if {[llength [array names profile_sum $master,*]] == 0} continue
    note ""
    note "$master: mean and worst usage (%) by gcell column, column 0 across the pin edge"
    set header [format "%-8s %-10s" column "within um"]
    foreach layer_name $map_layers { append header [format " %13s" $layer_name] }
    note $header
    for {set column 0} {$column < $columns} {incr column} {
      if {[llength [array names profile_sum $master,$column,*]] == 0} continue
      set row [format "%-8d %-10.2f" $column [microns [expr {$column * $gcell}]]]
      foreach layer_name $map_layers {
        set slot $master,$column,$layer_name
        if {[info exists profile_sum($slot)]} {
          append row [format " %6.1f %6.1f" [expr {100.0 * $profile_sum($slot) / $profile_count($slot)}] [expr {100.0 * $profile_worst($slot)}]]
        } else {
          append row [format " %13s" -]
        }
      }
      note $row
    }
  }

  proc tile_line {key} {
    lassign [split $key ,] layer_name ix iy
    lassign [tile_rect $ix $iy] x0 y0 x1 y1
    set inst $::owner($ix,$iy)
    set distance [edge_distance $ix $iy]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set length [expr {[$layer getDirection] eq "HORIZONTAL" ? $x1 - $x0 : $y1 - $y0}]
    set used [expr {[info exists ::usage($key)] ? $::usage($key) : 0.0}]
    set value $::share($key)
    return [format "%-40s %-5s %-18s %7.2f %6d %6.1f %6.1f %8s %10s" [$inst getName] $layer_name \
      "[um $x0] [um $y0]" [microns $distance] $::track_count($key) \
      [expr {double($::capacity($key)) / $length}] [expr {$used / $length}] \
      [expr {$value eq "no track" ? "no track" : [format %.1f [expr {100.0 * $value}]]}] \
      "[expr {int([$::grid getCapacity $layer $ix $iy])}]/[expr {int([$::grid getUsage $layer $ix $iy])}]"]
  }
  set tile_header [format "%-40s %-5s %-18s %7s %6s %6s %6s %8s %10s" macro layer "tile at um" "from edge um" tracks free used "used %" "router c/u"]

  note ""
  note "worst $worst_count tiles (free and used in track lengths over the tile; router c/u is the global router's own capacity and usage of the gcell)"
  note $tile_header
  set ranked {}
  set no_track_keys {}
  foreach key [array names share] {
    if {$share($key) eq "no track"} {
      lappend no_track_keys $key
    } else {
      lappend ranked [list $key $share($key)]
    }
  }
  foreach item [lrange [lsort -real -decreasing -index 1 $ranked] 0 [expr {$worst_count - 1}]] {
    note [tile_line [lindex $item 0]]
  }
  if {[llength $no_track_keys] > 0} {
    note ""
    note "tiles where a guide runs with no free track ([llength $no_track_keys], first $worst_count)"
    note $tile_header
    foreach key [lrange [lsort $no_track_keys] 0 [expr {$worst_count - 1}]] {
      note [tile_line $key]
    }
  }

  # Heat map of the busiest pin edge, one panel a layer
  set busiest ""
  set most -1
  foreach band $bands {
    set inst [lindex $band 0]
    set over80 [dict get $band_counts $inst]
    if {$over80 > $most} {
      set most $over80
      set busiest $band
    }
  }
  lassign $busiest inst side rect
  set columns {}
  set rows_along {}
  foreach key [array names owner] {
    if {$owner($key) ne $inst} continue
    lassign [split $key ,] ix iy
    if {$side in {west east}} {
      lappend columns $ix
      lappend rows_along $iy
    } else {
      lappend columns $iy
      lappend rows_along $ix
    }
  }
  set columns [lsort -integer -unique $columns]
  set rows_along [lsort -integer -decreasing -unique $rows_along]
  if {$side in {west south}} { set columns [lsort -integer -decreasing $columns] }
  set scale 4
  set gap 3
  set separator [string repeat [binary format ccc 40 40 40] $gap]
  set image_rows {}
  foreach along $rows_along {
    set row ""
    foreach layer_name $map_layers {
      foreach column $columns {
        set key [expr {$side in {west east} ? "$layer_name,$column,$along" : "$layer_name,$along,$column"}]
        set value [expr {[info exists share($key)] ? $share($key) : "blocked"}]
        append row [string repeat [heat_colour $value] $scale]
      }
      append row $separator
    }
    for {set copy 0} {$copy < $scale} {incr copy} { lappend image_rows $row }
  }
  set width [expr {[string length [lindex $image_rows 0]] / 3}]
  write_png $picture_path $width [llength $image_rows] $image_rows
  note ""
  set top_side [expr {$side in {west east} ? "north" : "west"}]
  note "heat map $picture_path: [$inst getName], $side edge, panels [join $map_layers { }] from left, pin edge on each panel's left, $top_side up"
} message]} {
  note "FAIL (not run): $message"
  write_report
  exit 1
}

write_report
exit 0
