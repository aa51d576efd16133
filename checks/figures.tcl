# Floorplan, clock and power figures of one level that the sign-off does not measure
source [file join [pwd] flow common.tcl]

foreach name {CHECK_DATABASE CHECK_SPEF_STEM CHECK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL (not run): environment variable $name is not set"
    exit 1
  }
}
set database $::env(CHECK_DATABASE)
set spef_stem $::env(CHECK_SPEF_STEM)
set out $::env(CHECK_OUT)
file mkdir $out
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] ? $::env(CLOCK_TREE_BUILT) : 1}]

# Limits
# The specification's SLVT limit is 35%, and the 870 MHz base keeps under
# 30%. Static drop is 3% of 0.63 V per rail, shared out as 1.5% per level,
# and the utilization band is the one that the floorplan check uses on a
# final database. The specification gives no clock skew figure, so we hold
# the partition pins and SRAM clock pins to the window that the sign-off
# applies to port registers on ASAP7, 5% of the period around the mean.
set supply_voltage 0.63
set drop_limit_pct 3.0
set slvt_limit_pct [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 30}]
set channel_limit_um 12.0
set core_period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 1149}]
set skew_window_ps [expr {0.05 * $core_period}]
set utilization_band 2.0

set lines {}
set failures 0
proc note {text} {
  lappend ::lines $text
  puts $text
}
proc verdict {name failed detail} {
  note "[expr {$failed ? {FAIL} : {pass}}] $name: $detail"
  if {$failed} { incr ::failures }
}
proc finish {} {
  note ""
  if {$::failures} {
    note "figures of $::level FAILED: $::failures items"
  } else {
    note "figures of $::level passed"
  }
  set file [open $::out/figures.txt w]
  puts $file [join $::lines \n]
  close $file
  exit [expr {$::failures ? 1 : 0}]
}
proc not_run {message} {
  note "FAIL (not run): $message"
  incr ::failures
  finish
}
proc require_file {path what} {
  if {![file exists $path] || [file size $path] == 0} { not_run "no $what: $path" }
  return $path
}

# Clock arrival at a clock pin, mean of early and late, in ps
proc clock_arrival {pin} {
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {\(clock (prop|ideal)\)} [$path tag]]} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {[llength $times] == 0} { error "no clock arrives at [get_full_name $pin]" }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

proc statistics {values} {
  set count [llength $values]
  if {$count == 0} { return {} }
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  return [list $count [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# Clock figures of one corner, written as lines that the main session and
# the top's run read back
proc clock_figures {corner} {
  sta::worst_slack_cmd max
  set result {}

  # Flops on port paths, the level's own
  set registers {}
  # The endpoint_clock_pin property crashed OpenROAD on an output port's
  # path end, so the clock pin is found through the endpoint's instance.
  foreach end [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_property $end endpoint]
    if {[llength [get_ports -quiet [get_full_name $endpoint]]]} continue
    foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $endpoint] -filter "is_register_clock == 1"] {
      dict set registers [get_full_name $pin] $pin
    }
  }
  foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
    set start [get_property $end startpoint]
    if {[catch {get_property $start is_register_clock} clocked] || !$clocked} continue
    dict set registers [get_full_name $start] $start
  }
  set port_times {}
  dict for {name pin} $registers {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $master] || $master in $::partitions} continue
    lappend port_times [clock_arrival $pin]
  }
  if {[llength $port_times] == 0} { error "no flop on a port path" }
  lappend result "port_registers $corner [statistics $port_times]"

  # All registers and the SRAM clock pins
  set register_times {}
  set sram_lines {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $master]} {
      lappend sram_lines "sram $corner $name [clock_arrival $pin]"
    } elseif {$master ni $::partitions} {
      lappend register_times [clock_arrival $pin]
    }
  }
  lappend result "registers $corner [statistics $register_times]"
  lappend result {*}$sram_lines

  # Partition clock pins at the top
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [string match fakeram* [[$inst getMaster] getName]]} continue
    lappend result "partition $corner [$inst getName] [[$inst getMaster] getName] [clock_arrival [get_pins [$inst getName]/clk]]"
  }
  return $result
}

# Report of a partition's own figures run, on the database of the same stage
proc partition_figures {partition} {
  set path [file join [file dirname $::out] $partition figures.txt]
  set database [file join [file dirname $::build] $partition [file tail $::database]]
  if {![file exists $path]} { not_run "no figures of $partition at $path: run check-figures-$partition first" }
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {[lindex [split $text \n] 0] ne "figures of $partition on $database"} {
    not_run "$path is not of $database"
  }
  return $text
}

# Clock figures of the fast corner come from a session of their own
if {[info exists ::env(FIGURES_CLOCK_CORNER)]} {
  set corner $::env(FIGURES_CLOCK_CORNER)
  load_stage $database $corner
  read_spef [require_file ${spef_stem}_$corner.spef "$corner SPEF"]
  set file [open $out/clock_$corner.txt w]
  puts $file [join [clock_figures $corner] \n]
  close $file
  exit
}

note "figures of $level on $database"
load_stage $database WC
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Utilization
# Standard cells (logic, flops, buffers, clock tree and taps, without fill or
# decap) over the core outside the macros and their halos.
set cell_area 0.0
set cells 0
set slvt 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[string match FILL* $name] || [string match DECAP* $name]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master getType] in {CORE_WELLTAP ENDCAP} || [string match TAPCELL* $name]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}

# Core less the union of macro boxes with their halos, on a grid of their edges
set core [$block getCoreArea]
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set grow [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
  lappend boxes [list \
    [expr {max([$core xMin], [$box xMin] - [lindex $grow 0])}] [expr {max([$core yMin], [$box yMin] - [lindex $grow 1])}] \
    [expr {min([$core xMax], [$box xMax] + [lindex $grow 2])}] [expr {min([$core yMax], [$box yMax] + [lindex $grow 3])}]]
}
set xs [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
set ys [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
set blocked 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set x [lindex $xs $i]
    set y [lindex $ys $j]
    foreach box $boxes {
      if {$x >= [lindex $box 0] && $x < [lindex $box 2] && $y >= [lindex $box 1] && $y < [lindex $box 3]} {
        set blocked [expr {$blocked + ([lindex $xs $i+1] - $x) * double([lindex $ys $j+1] - $y)}]
        break
      }
    }
  }
}
set free_area [expr {([$core dx] * double([$core dy]) - $blocked) / ($dbu * $dbu)}]
if {$free_area <= 0} { not_run "no core area outside the macros" }
set utilization [expr {100.0 * $cell_area / $free_area}]
set target [dict get $plan $level utilization]
if {$target > 0} {
  verdict utilization [expr {abs($utilization - $target) > $utilization_band}] \
    [format "%.1f%% (%.0f um2 of cells over %.0f um2), target %d%% within %.0f points" $utilization $cell_area $free_area $target $utilization_band]
} else {
  note [format "utilization: %.1f%% (%.0f um2 of cells over %.0f um2), no target at the top" $utilization $cell_area $free_area]
}

# Threshold voltages
if {$cells == 0} { not_run "no standard cells" }
set slvt_pct [expr {100.0 * $slvt / $cells}]
verdict slvt [expr {$slvt_pct > $slvt_limit_pct}] \
  [format "%d of %d cells (%.1f%%), limit %s%%" $slvt $cells $slvt_pct $slvt_limit_pct]

# Channels between partitions
if {$level eq "cmc_top"} {
  set partitions [lsort -integer -index 1 [lmap inst $macros {list $inst [[$inst getBBox] xMin]}]]
  if {[llength $partitions] != 5} { not_run "[llength $partitions] partitions placed, planned 5" }
  set previous ""
  foreach entry $partitions {
    set inst [lindex $entry 0]
    if {$previous ne ""} {
      set left [$previous getBBox]
      set right [$inst getBBox]
      set gap [expr {([$right xMin] - [$left xMax]) / double($dbu)}]
      set overlap [expr {min([$left yMax], [$right yMax]) - max([$left yMin], [$right yMin])}]
      verdict "channel [$previous getName] to [$inst getName]" [expr {$gap < 0 || $gap > $channel_limit_um || $overlap <= 0}] \
        [format "%.2f um, limit %.1f um%s" $gap $channel_limit_um [expr {$overlap <= 0 ? ", not side by side" : ""}]]
    }
    set previous $inst
  }
}

# Clock figures
source [file join [file dirname [info script]] annotation.tcl]
read_spef [require_file ${spef_stem}_WC.spef "WC SPEF"]
note "parasitics: ${spef_stem}_WC.spef ([spef_origin ${spef_stem}_WC.spef])"
if {[catch {missing_parasitics [expr {!$::clock_tree_built}]} result]} { not_run $result }
lassign $result missing partial ideal
verdict parasitics [expr {[llength $missing] + [llength $partial] > 0}] [annotation_summary $missing $partial $ideal]
if {!$::clock_tree_built} {
  verdict clock 1 "not measured: the database has no clock tree"
} else {
  if {[catch {clock_figures WC} clock_lines]} { not_run "clock figures at WC: $clock_lines" }
  file delete $out/clock_BC.txt
  if {[catch {exec env FIGURES_CLOCK_CORNER=BC openroad -exit -no_init -threads $::env(THREADS) [info script] >@ stdout 2>@ stderr} message]} {
    not_run "clock figures at BC: $message"
  }
  set handle [open [require_file $out/clock_BC.txt "BC clock figures"]]
  lappend clock_lines {*}[split [string trim [read $handle]] \n]
  close $handle

  set means {}
  foreach line $clock_lines {
    if {[regexp {^(port_registers|registers) (WC|BC) (\d+) (\S+) (\S+) (\S+)$} $line -> group corner count low mean high]} {
      dict set means $group $corner $mean
      note [format "insertion %s at %s: %d pins, %.1f to %.1f ps, mean %.1f ps" [string map {_ { }} $group] $corner $count $low $high $mean]
    }
  }
  foreach line $clock_lines {
    if {[regexp {^(port_registers|registers) } $line]} continue
    if {[regexp {^sram (WC|BC) (\S+) (\S+)$} $line -> corner pin time]} {
      set offset [expr {$time - [dict get $means registers $corner]}]
      verdict "SRAM clock $pin at $corner" [expr {abs($offset) > $skew_window_ps}] \
        [format "%.1f ps, %+.1f ps from the registers' mean, window %.1f ps" $time $offset $skew_window_ps]
    } elseif {[regexp {^partition (WC|BC) (\S+) (\S+) (\S+)$} $line -> corner inst partition time]} {
      # A partition's port registers see its clk pin's arrival plus its own
      # insertion delay, which its own figures give
      set text [partition_figures $partition]
      if {![regexp -line "^insertion port registers at $corner: \\d+ pins, \\S+ to \\S+ ps, mean (\\S+) ps$" $text -> inside]} {
        not_run "no port register insertion at $corner in the figures of $partition"
      }
      set total [expr {$time + $inside}]
      set offset [expr {$total - [dict get $means port_registers $corner]}]
      verdict "partition $inst port registers at $corner" [expr {abs($offset) > $skew_window_ps}] \
        [format "%.1f ps at its clk pin and %.1f ps inside, %+.1f ps from the top's port registers, window %.1f ps" $time $inside $offset $skew_window_ps]
    } else {
      not_run "unread clock figure line: $line"
    }
  }
}

# Power
# Standard cells at the default activity, SRAMs at the specification's fixed
# power. A partition's total feeds the top's drop analysis.
array set keys {}
set power [sta::design_power [sta::parse_scene keys]]
if {[llength $power] < 20} { not_run "unexpected power result: $power" }
set cell_power [expr {[lindex $power 3] - [lindex $power 19]}]
set sram_power 0.0
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_power $master]} continue
  set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  set sram_power [expr {$sram_power + [dict get $macro_power $master]}]
}

# Partitions at the top draw their own totals
set partition_drop {VDD 0.0 VSS 0.0}
set partition_power 0.0
if {$level eq "cmc_top"} {
  foreach inst $macros {
    set partition [[$inst getMaster] getName]
    set text [partition_figures $partition]
    if {![regexp -line {^power: (\S+) mW in all} $text -> total]} { not_run "no power in the figures of $partition" }
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$total / 1000.0}]
    set partition_power [expr {$partition_power + $total / 1000.0}]
    foreach net {VDD VSS} {
      if {![regexp -line "^static drop $net: (\\S+) mV" $text -> drop]} { not_run "no $net drop in the figures of $partition" }
      dict set partition_drop $net [expr {max([dict get $partition_drop $net], $drop)}]
    }
  }
}
note [format "power: %.3f mW in all (standard cells %.3f mW at the default activity, SRAMs %.3f mW, partitions %.3f mW)" \
  [expr {1000 * ($cell_power + $sram_power + $partition_power)}] [expr {1000 * $cell_power}] [expr {1000 * $sram_power}] [expr {1000 * $partition_power}]]

# Static drop, fed at the level's top straps
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply_voltage : 0.0}]
  set voltages $out/ir_$net.csv
  file delete $voltages
  if {[catch {analyze_power_grid -net $net -source_type STRAPS -voltage_file $voltages} message]} {
    not_run "analyze_power_grid $net: $message"
  }
  set handle [open [require_file $voltages "$net voltages"]]
  if {[gets $handle] ne "Instance,Terminal,Layer,X location,Y location,Voltage"} { not_run "unexpected header in $voltages" }
  set worst 0.0
  set count 0
  while {[gets $handle line] >= 0} {
    set volts [lindex [split $line ,] end]
    if {![string is double -strict $volts]} { not_run "unread line in $voltages: $line" }
    set drop [expr {$net eq "VDD" ? $supply_voltage - $volts : $volts}]
    set worst [expr {max($worst, $drop)}]
    incr count
  }
  close $handle
  if {$count == 0} { not_run "no voltages in $voltages" }
  note [format "static drop %s: %.2f mV (%.2f%%, the level's share is %.1f%%) over %d pins" $net [expr {1000 * $worst}] \
    [expr {100 * $worst / $supply_voltage}] [expr {$drop_limit_pct / 2}] $count]
  if {$level eq "cmc_top"} {
    set total [expr {1000 * $worst + [dict get $partition_drop $net]}]
    set limit [expr {10 * $drop_limit_pct * $supply_voltage}]
    verdict "drop $net, top and partition" [expr {$total > $limit}] \
      [format "%.2f mV with the worst partition's %.2f mV, limit %.2f mV (%.1f%%)" $total [dict get $partition_drop $net] $limit $drop_limit_pct]
  }
}
finish
