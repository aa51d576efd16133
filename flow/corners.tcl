# Both corners in one session, for the stages after placement

# Hold is repaired at the fast corner while setup is kept at the slow one.
proc load_stage_corners {odb {sdc ""}} {
  if {![file exists $odb]} { error "missing database $odb" }
  suppress_message STA 1212
  define_corners WC BC
  foreach corner {WC BC} {
    foreach lib [corner_libraries $corner] {
      if {![file exists $lib]} { error "missing timing view $lib" }
      read_liberty -corner $corner $lib
    }
  }
  read_db $odb
  if {$sdc eq ""} { set sdc $::root/constraints/$::level.func.sdc }
  if {![file exists $sdc]} { error "missing constraints $sdc" }
  read_sdc $sdc
  set_parasitics
}

# Worst setup (max) or hold (min) slack over the loaded corners, in ps
proc worst_slack_ps {kind} {
  return [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $kind]]]
}

# Hold repair with the scan enable free
# With scan_en free the shift paths between neighbouring flops get their
# buffers too. The HB delay cells, which the *xp* pattern of the cells not
# used bars, are freed for it: with BUFx2 alone (12 ps each at the fast
# corner) the bank took 2,933 hold buffers, 1,780 of them on the line_data
# inputs at the mouths of its macro channels, whose detailed routing then
# did not close.
proc repair_hold {margin} {
  set scan_controls [get_ports -quiet {scan_en scan_mode}]
  set delay_cells [get_lib_cells -quiet */HB*xp67_ASAP7*]
  if {[llength $delay_cells] == 0} { error "no HB delay cells in the loaded libraries" }
  unset_dont_use $delay_cells
  unset_case_analysis $scan_controls
  repair_timing -hold -hold_margin $margin -max_buffer_percent 30
  set_case_analysis 0 $scan_controls
  set_dont_use $delay_cells
}

# Legal placement, keeping the database for a look when it fails
# Hold buffers for the line_data inputs are placed at the pins on the
# bank's north edge, where the mouths of the macro channels are already
# full, and the default reach of 27 um left some of them unplaced. They may
# move three times as far, down the channels.
proc legalize {failed_odb} {
  if {[catch {detailed_placement -max_displacement {1500 300}} message]} {
    write_db $failed_odb
    error "detailed placement failed, database in $failed_odb: $message"
  }
}
