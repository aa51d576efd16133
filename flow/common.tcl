# Settings and helpers shared by the physical stages

foreach name {LEVEL BUILD THREADS FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
}
set level $::env(LEVEL)
set build $::env(BUILD)
set root [pwd]
set flow_dir $root/flow
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)
file mkdir $build/reports

if {$level ni {cmc_bank cmc_tracker cmc_top}} {
  error "unknown level $level"
}

# Level plan
# Utilization is the final database's target. At placement we expect it lower
# by the 8 to 24% that the clock tree, repair and hold buffers add later. The
# top's strips are sized for wires, so it has a ceiling instead (0 here).
set plan [dict create \
  cmc_bank    {top_layer M6 chains 4 utilization 54 macros {fakeram_256x128 fakeram7_64x256} macro_count 5} \
  cmc_tracker {top_layer M6 chains 4 utilization 52 macros {fakeram_256x64} macro_count 1} \
  cmc_top     {top_layer M7 chains 8 utilization 0 macros {} macro_count 5}]

# Power of each SRAM, in W, as the specification counts it for static drop
set macro_power {fakeram_256x128 3.0e-3 fakeram7_64x256 2.0e-3 fakeram_256x64 1.5e-3}
set top_layer [dict get $plan $level top_layer]
set chain_count [dict get $plan $level chains]
set utilization_target [dict get $plan $level utilization]
set partitions {cmc_bank cmc_tracker}

# Growth of the standard-cell area from the synthesized netlist to the final
# database, for sizing the partitions: scan, repair, the clock tree, hold
# buffers and port buffers. The bank grew 1.27 times in its second pass and
# the tracker 1.35 times in its first, which missed setup by 118 ps; the
# repair after global routing and the port buffers add about 3% since.
set cell_growth 1.31

# Partition row height in rows of 0.27 um
# 580 rows (156.6 um) gives a die of about 2.5 to 1 with the banks and the
# tracker at their planned utilization (the outline is derived in the
# specification). At 500 rows the 4.2 um between a bank's tag macro and its
# data macros overflowed in global routing.
set partition_rows 580

# Pin sides, first match wins
set pin_sides [dict create \
  cmc_bank {
    line_data* north
    * south
  } \
  cmc_tracker {
    trace_* west
    trig_* west
    lev_* north
    iss_lev_* north
    * south
  } \
  cmc_top {
    trace_* west
    trig_* west
    line_* north
    * south
  }]

proc pin_side {level name} {
  foreach {pattern side} [dict get $::pin_sides $level] {
    if {[string match $pattern $name]} { return $side }
  }
  error "no planned side for pin $name"
}

# Physical libraries
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set vt_tags {R L SL}
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_lefs {}
foreach macro [dict get $plan $level macros] {
  lappend macro_lefs $platform/lef/$macro.lef
}
if {$level eq "cmc_top"} {
  foreach partition $partitions {
    lappend macro_lefs [file dirname $build]/$partition/$partition.lef
  }
}

proc read_physical_libraries {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs { read_lef $lef }
  foreach lef $::macro_lefs {
    if {![file exists $lef]} { error "missing macro view $lef" }
    read_lef $lef
  }
}

# Folder of a partition's views: the one beside this level's, or VIEWS_NAME
proc partition_folder {partition} {
  set name VIEWS_$partition
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return [file dirname $::build]/$partition
}

# Timing libraries, one corner a session
# WC is SS, 0.63 V, 100 C; BC is FF, 0.77 V, 25 C. The stages read WC and
# BC, and the views and the hand-off TT too.
proc corner_libraries {corner} {
  set lib_dir $::platform/lib/NLDM
  set corner_code [dict get {WC SS BC FF TT TT} $corner]
  set libs {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_code}_nldm_*.lib*]
      if {[llength $found] == 0} { error "no $group $vt library for corner $corner" }
      lappend libs [lindex [lsort $found] 0]
    }
  }
  foreach macro [dict get $::plan $::level macros] {
    lappend libs $lib_dir/$macro.lib
  }
  if {$::level eq "cmc_top"} {
    foreach partition $::partitions {
      lappend libs [partition_folder $partition]/${partition}_$corner.lib
    }
  }
  return $libs
}

proc read_timing_libraries {{corner WC}} {
  suppress_message STA 1212
  foreach lib [corner_libraries $corner] {
    if {![file exists $lib]} { error "missing timing view $lib" }
    read_liberty $lib
  }
}

# Slew and capacitance repair
# The partitions' timing views carry no slew limit on their pins, so at the
# top a net from one partition's port to another's had none. Tracker
# iss_request3 reached bank 3 over 450 um with no repeater, 0.83 ns of slew
# at the bank's pin and -398 ps in flat timing (third pass). At the top a
# wire is therefore buffered every 150 um whatever its slew.
set repair_design_args {-slew_margin 10 -cap_margin 10}
if {$level eq "cmc_top"} {
  lappend repair_design_args -max_wire_length 150
}

# Cells that repair must not pick
# The x1p and xp sizes crowd the pins, DFFHQx4 has no scan twin, and a
# negative-edge scan flop is no replacement for ours.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDFL* ICG* DFFASRHQN*}

# Wire parasitics
proc set_parasitics {} {
  source $::platform/setRC.tcl
}

# Load a stage database with its constraints
proc load_stage {odb {corner WC} {sdc ""}} {
  if {![file exists $odb]} { error "missing database $odb" }
  read_timing_libraries $corner
  read_db $odb
  if {$sdc eq ""} { set sdc $::root/constraints/$::level.func.sdc }
  if {![file exists $sdc]} { error "missing constraints $sdc" }
  read_sdc $sdc
  set_parasitics
}

# Standard-cell area and the free core area
# Free area is the area of the rows. The tap step cuts them around every
# macro and its halo, so this is the core outside the macros and halos.
proc area_figures {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set tap_area 0.0
  set cell_count 0
  set slvt_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set type [$master getType]
    if {[string match "CORE_SPACER" $type] || [string match "FILL*" [$master getName]] || [string match "DECAP*" [$master getName]]} continue
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {$type eq "CORE_WELLTAP" || $type eq "ENDCAP"} {
      set tap_area [expr {$tap_area + $area}]
      continue
    }
    incr cell_count
    if {[string match *_SL [$master getName]]} { incr slvt_count }
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * double([$box dy]) / ($dbu * $dbu)}]
  }
  if {$row_area <= 0} { error "the block has no rows" }
  return [dict create cell_area $cell_area tap_area $tap_area free_area $row_area \
    utilization [expr {100.0 * $cell_area / $row_area}] cells $cell_count \
    slvt_cells $slvt_count slvt_pct [expr {$cell_count ? 100.0 * $slvt_count / $cell_count : 0.0}]]
}

# Tracks from the platform, which sets M2 to the cell rows
proc make_level_tracks {} {
  source $::platform/openRoad/make_tracks.tcl
}

# Microns to database units and back
proc dbu {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Pins spread evenly along one edge between two offsets, layers taken in turn
proc place_pin_row {names side from to layers} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set count [llength $names]
  if {$count == 0} { error "no pins for the $side edge between $from and $to" }
  set step [expr {($to - $from) / double($count)}]
  set position [expr {$from + $step / 2.0}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($micron)}]
    switch $side {
      north { set location [list $position [expr {[$die yMax] / double($micron)}]]; set size [list $width 0.4] }
      south { set location [list $position [expr {[$die yMin] / double($micron)}]]; set size [list $width 0.4] }
      west  { set location [list [expr {[$die xMin] / double($micron)}] $position]; set size [list 0.4 $width] }
      east  { set location [list [expr {[$die xMax] / double($micron)}] $position]; set size [list 0.4 $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    set position [expr {$position + $step}]
    incr index
  }
}

# Port names of a level in bit order, by pattern
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $names} { lappend matched $name }
    }
    if {[llength $matched] == 0} { error "no port matches $pattern" }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}
