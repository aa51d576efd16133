# cmc_tracker: trace and trigger pins on the west edge, log macro over the result pins

set block [ord::get_db_block]
set site 0.054
set row 0.27
set margin 1.08

set log_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} { lappend log_macros $inst }
}
if {[llength $log_macros] != 1} { error "expected one fakeram_256x64, found [llength $log_macros]" }
set log_macro [lindex $log_macros 0]
set log_width [microns [[$log_macro getMaster] getWidth]]
set log_height [microns [[$log_macro getMaster] getHeight]]

# Outline
# The tracker stands as tall as a bank in the partition row. Its width gives
# the planned utilization to the final cell area, as for the bank. The log
# macro stands on the south core edge, so its halo blocks rows on three sides.
set core_height [expr {$partition_rows * $row}]
set free_area [expr {$cell_growth * $netlist_area / ($utilization_target / 100.0)}]
set blocked_area [expr {($log_width + 2 * $macro_halo) * ($log_height + $macro_halo)}]
set core_width [expr {ceil(($free_area + $blocked_area) / $core_height / $site) * $site}]

initialize_floorplan \
  -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
make_level_tracks
set core_right [expr {$margin + $core_width}]

# Pins
# Trace inputs over most of the west edge, triggers at its north end
set core_top [expr {$margin + $core_height}]
place_pin_row [ports_matching {trace_valid* trace_record* trace_ready}] west [expr {$margin + 1.0}] [expr {$core_top - 8.0}] {M4 M6}
place_pin_row [ports_matching {trig_*}] west [expr {$core_top - 7.0}] [expr {$core_top - 1.0}] {M4}

# Line events from the line buffer in the north strip
# They feed the in-flight search straight from the pins, so they enter over
# the middle of the east half rather than at the corner nearest the buffer.
place_pin_row [ports_matching {lev_* iss_lev_*}] north [expr {$margin + 0.5 * $core_width}] [expr {$margin + 0.75 * $core_width}] {M5 M3}

# South edge from the west: register bus and events towards the AHB end of
# the south strip, clock and scan, bank results, then the banks' requests,
# which run east to the banks' E2 registers
set south_groups [list \
  [ports_matching {csr_* evt_*}] \
  [ports_matching {clk rst_n scan_en scan_in* scan_out*}] \
  [ports_matching {rsp0_* rsp1_* rsp2_* rsp3_*}] \
  [lsearch -all -inline -not -glob [ports_matching {iss_*}] iss_lev_*]]
set weights [lmap group $south_groups {llength $group}]
set total [tcl::mathop::+ {*}$weights]
set position [expr {$margin + 1.0}]
set span [expr {$core_width - 2.0}]
set spans {}
foreach group $south_groups weight $weights {
  set next [expr {$position + $span * $weight / double($total)}]
  place_pin_row $group south $position $next {M5 M3}
  lappend spans [list $position $next]
  set position $next
}

# Log macro
# It stands on the south edge, mirrored so that its pins face east over the
# middle of the result pins, where the merge and the log write queue sit. It
# keeps at least 14 um of row, with its taps, between itself and the west
# edge, where the trace input flops sit.
lassign [lindex $spans 2] result_left result_right
set log_x [expr {round((($result_left + $result_right) / 2.0 - $log_width) / $site) * $site}]
set log_x [expr {max($log_x, ceil(($margin + 14.0 + $macro_halo) / $site) * $site)}]
place_macro -macro_name [$log_macro getName] -location [list $log_x $margin] -orientation MY
