# Synthesis of one level to ASAP7 LVT and RVT at the slow corner
yosys -import

foreach name {LEVEL BUILD THREADS RTL FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
}
set level $::env(LEVEL)
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
set flow_dir [file dirname [file normalize [info script]]]

# Slow-corner libraries
# SLVT is left to timing repair. The flops come from the LVT library alone,
# so that every one maps to DFFHQNx1_ASAP7_75t_L.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs {}
foreach vt {LVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "expected one $group $vt SS library, found [llength $found]"
    }
    lappend cell_libs [lindex $found 0]
    if {$group eq "SEQ" && $vt eq "LVT"} {
      set flop_lib [lindex $found 0]
    }
  }
}
set macro_libs {}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
  lappend macro_libs $lib_dir/$macro.lib
}

# Cells that mapping must not use
# DFFHQx4 has no scan twin, and the scan script swaps only DFFHQN for SDFH.
# The x1p and xp sizes crowd the pins. ICG and SDF cells come from the RTL and
# the scan script only.
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ*} {
  lappend dont_use -dont_use $pattern
}
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}

# Read cells and macros as black boxes, then the RTL
read_liberty -lib -overwrite {*}$cell_libs {*}$macro_libs

set slang_args [list --top $level -j $::env(THREADS) --ignore-assertions]
if {$level eq "cmc_top"} {
  foreach partition {cmc_bank cmc_tracker} {
    lappend slang_args --blackboxed-module $partition
  }
}
read_slang {*}$slang_args {*}$::env(RTL)
setattr -unset init
hierarchy -check -top $level

# Partition instances
# slang hands the partitions' generate variables to the black-box instances
# as parameters, which a netlist of hard blocks must not carry.
if {$level eq "cmc_top"} {
  set found 0
  foreach partition {cmc_bank cmc_tracker} {
    set cells "$level/t:$partition"
    incr found [lindex [tee -q -s result.string select -count $cells] 0]
    set dumped [tee -q -s result.string dump $cells]
    foreach {-> name} [regexp -all -inline {parameter \\(\S+)} $dumped] {
      setparam -unset $name $cells
    }
  }
  if {$found != 5} {
    error "expected 5 partition instances in $level, found $found"
  }
}

# Generic synthesis
# The kit's adder cells (FAx1, HAxp5) are slow at this corner, so adders are
# left to ABC, with Kogge-Stone carry trees.
synth -top $level -flatten -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# Flops keep the name of the register they hold
splitnets
yosys rename -wire {t:$_*DFF*}

# Flop mapping
dfflibmap -liberty $flop_lib {*}$dont_use
opt
setundef -zero

# Logic mapping for delay
# The map script costs about a fifth more cells than ABC's default script,
# and gained about 150 ps on the tracker's worst paths at synthesis.
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
abc -script $flow_dir/synth_abc.script {*}$liberty_args {*}$dont_use -constr $build/abc.constr

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Checks
tee -o $reports/synth_check.txt check -mapped
check -assert -mapped

# Cell count, flops and area
# Cell area comes from a run with the kit's libraries alone, since the full
# table rounds large areas to three digits.
set cell_stat [tee -q -s result.string stat {*}$liberty_args]
if {![regexp {Chip area for module '[^']*': ([0-9.]+)} $cell_stat -> cell_area]} {
  error "no chip area in the statistics of $level"
}
set stat_args $liberty_args
foreach lib $macro_libs {
  lappend stat_args -liberty $lib
}
set stat [tee -q -s result.string stat {*}$stat_args]

set figures [dict create cells 0 buffers 0 ties 0 flops 0 clock_gates 0 macros 0 partitions 0]
foreach line [split $stat "\n"] {
  if {![regexp {^\s+(\d+)\s+(\S+)\s+(\S+)$} $line -> number area type]} continue
  if {[string match *_ASAP7_75t_* $type]} {
    dict incr figures cells $number
    foreach {group pattern} {buffers BUF* ties TIE* flops DFF* clock_gates ICG*} {
      if {[string match $pattern $type]} {
        dict incr figures $group $number
      }
    }
  } elseif {[string match fakeram* $type]} {
    dict incr figures macros $number
  } elseif {$type in {cmc_bank cmc_tracker}} {
    dict incr figures partitions $number
  }
}
if {[dict get $figures cells] == 0} {
  error "no kit cells in the statistics of $level"
}
set logic_cells [expr {[dict get $figures cells] - [dict get $figures buffers] - [dict get $figures ties]}]

set report [open $reports/synth_stat.txt w]
puts $report "level          $level"
puts $report "cells          [dict get $figures cells]"
puts $report "logic cells    $logic_cells (without buffers and ties)"
puts $report "buffers        [dict get $figures buffers]"
puts $report "flops          [dict get $figures flops]"
puts $report "clock gates    [dict get $figures clock_gates]"
puts $report "cell area      [format %.1f $cell_area] um2"
puts $report "macros         [dict get $figures macros]"
if {$level eq "cmc_top"} {
  puts $report "partitions     [dict get $figures partitions] (black boxes, not counted above)"
}
puts $report ""
foreach line [split [string trim $stat "\n"] "\n"] {
  if {![string match "Found gzip magic*" $line]} {
    puts $report $line
  }
}
close $report

# Netlist
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
