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
# buffers too.
proc repair_hold {margin} {
  set scan_controls [get_ports -quiet {scan_en scan_mode}]
  unset_case_analysis $scan_controls
  repair_timing -hold -hold_margin $margin -max_buffer_percent 30
  set_case_analysis 0 $scan_controls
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
