# cmc_bank: beat macros in facing pairs along the north edge, tag macro at the south centre

set block [ord::get_db_block]
set site 0.054
set row 0.27
set margin 1.08

set data_master [[ord::get_db] findMaster fakeram_256x128]
set tag_master [[ord::get_db] findMaster fakeram7_64x256]
set data_width [microns [$data_master getWidth]]
set data_height [microns [$data_master getHeight]]
set tag_width [microns [$tag_master getWidth]]
set tag_height [microns [$tag_master getHeight]]

# Beat macros sorted by beat, and the tag macro
set data_macros {}
set tag_macros {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend data_macros [list [$inst getName] $inst] }
    fakeram7_64x256 { lappend tag_macros $inst }
  }
}
if {[llength $data_macros] != 4 || [llength $tag_macros] != 1} {
  error "expected four fakeram_256x128 and one fakeram7_64x256, found [llength $data_macros] and [llength $tag_macros]"
}
set data_macros [lmap entry [lsort -dictionary -index 0 $data_macros] {lindex $entry 1}]
set tag_macro [lindex $tag_macros 0]

# Outline
# The partition row holds the beat macros along the north core edge and the
# tag macro on the south one, with rows between them. The width gives the
# planned utilization to the final cell area that the netlist grows to
# (cell_growth in flow/common.tcl). The macros block their halos too, except
# where a halo lies outside the core: west of beat 0, east of beat 3 and
# south of the tag macro.
set core_height [expr {$partition_rows * $row}]
set free_area [expr {$cell_growth * $netlist_area / ($utilization_target / 100.0)}]
set blocked_area [expr {
  2 * ($data_width + $macro_halo) * ($data_height + 2 * $macro_halo) +
  2 * ($data_width + 2 * $macro_halo) * ($data_height + 2 * $macro_halo) +
  ($tag_width + 2 * $macro_halo) * ($tag_height + $macro_halo)}]
set core_width [expr {($free_area + $blocked_area) / $core_height}]

# The backs of beats 1 and 2 face each other with their halos touching,
# since the backs carry no pins, and the two macro channels take the rest of
# the width. A channel needs 16 um: at 14 um global routing after the clock
# tree overflowed 235 gcell edges at the channel mouths, where the line_data
# pins and their hold buffers then met the macro pins. Those pins now spread
# along the north edge above a strip of rows. Over 22 um, a full row with its
# taps opens between beats 1 and 2 instead.
set middle [expr {2 * $macro_halo}]
set channel [expr {($core_width - 4 * $data_width - $middle) / 2.0}]
if {$channel > 22.0} {
  set opening [expr {$core_width - 4 * $data_width - 44.0}]
  if {$opening >= 14.0 + 2 * $macro_halo} {
    set middle [expr {ceil($opening / $site) * $site}]
    set channel 22.0
  }
}
if {$channel < 16.0} {
  error [format "macro channels of %.1f um at %.1f um of core width; at least 16 um needed" $channel $core_width]
}
set channel [expr {floor($channel / $site) * $site}]
set core_width [expr {4 * $data_width + 2 * $channel + $middle}]
set core_width [expr {ceil($core_width / $site) * $site}]
puts [format "outline: core %.3f by %.3f um, channels %.3f um, middle %.3f um" $core_width $core_height $channel $middle]

initialize_floorplan \
  -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
make_level_tracks

# Beat macros
# Beats 0 and 2 are mirrored, so each pair's pins face the channel between them.
set core_left $margin
set core_top [expr {$margin + $core_height}]
# The beat macros stand 7.02 um (26 rows) below the top core edge, so that a
# strip of rows runs the full width above them. With the macros flush with
# the edge, the 512 line data registers and their hold buffers filled the
# top 20 um of the two channels to 90-110% of their area, and detailed
# routing left 173 violations there (route-3). In the strip they spread
# along the north edge under their pins.
# place_macro moves a macro up onto the 48 nm pin grid, so the beat macros
# start on that grid below the strip and stay inside the core.
set pin_grid 0.048
set north_strip [expr {26 * $row}]
set data_y [expr {floor(($core_top - $north_strip - $data_height) / $pin_grid + 1e-6) * $pin_grid}]
set data_x [list \
  $core_left \
  [expr {$core_left + $data_width + $channel}] \
  [expr {$core_left + 2 * $data_width + $channel + $middle}] \
  [expr {$core_left + 3 * $data_width + 2 * $channel + $middle}]]
foreach inst $data_macros x $data_x orient {MY R0 MY R0} {
  place_macro -macro_name [$inst getName] -location [list $x $data_y] -orientation $orient
}

# Tag macro
# Its pins face west, towards the row decode and compare logic under beats 0 and 1.
set tag_x [expr {round(($core_left + ($core_width - $tag_width) / 2.0) / $site) * $site}]
place_macro -macro_name [$tag_macro getName] -location [list $tag_x $margin] -orientation R0

# Pins
# line_data beats 0 and 1 enter along the west half of the north edge, over
# beat macros 0 and 1 and the channel between them, and beats 2 and 3 along
# the east half. Over the first channel alone (24 um for 256 pins) their
# registers crowded its mouth.
set halves [list \
  [list [expr {$core_left + 1.0}] [expr {$core_left + 2 * $data_width + $channel + $middle / 2.0 - 1.0}]] \
  [list [expr {$core_left + 2 * $data_width + $channel + $middle / 2.0 + 1.0}] [expr {$core_left + $core_width - 1.0}]]]
foreach span $halves half {0 1} {
  set names {}
  for {set bit [expr {256 * $half}]} {$bit < 256 * ($half + 1)} {incr bit} {
    lappend names "line_data\[$bit\]"
  }
  place_pin_row $names north [lindex $span 0] [lindex $span 1] {M5 M3}
}

# Requests west of the tag macro, results east of it, clock and scan under it
set tag_right [expr {$tag_x + $tag_width}]
place_pin_row [ports_matching {req_*}] south [expr {$core_left + 1.0}] [expr {$tag_x - 1.0}] {M5 M3}
place_pin_row [ports_matching {scan_in* rst_n clk scan_en scan_out*}] south [expr {$tag_x + 4.0}] [expr {$tag_right - 4.0}] {M5}
place_pin_row [ports_matching {rsp_* evt_*}] south [expr {$tag_right + 1.0}] [expr {$core_left + $core_width - 1.0}] {M5 M3}
