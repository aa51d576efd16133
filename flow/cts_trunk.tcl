# Top clock trunk
# The stock builder gave the top one delay chain of 19 buffers and then an
# H-tree over two strips 600 um long, with buffers on its long wires added
# after balancing, and the top's registers spread 814 to 932 ps. Here the
# trunk is placed by hand along the south strip: one spine to the
# partitions' clk pins, and one behind a delay chain to taps over the top's
# own register clusters, which reach the north strip through the channels.
# The tree builder then builds only below the taps, and each tap is
# balanced afterwards with buffers ahead of it: a partition's tap against
# the register mean less the insertion delay that its timing view gives.

set trunk_buffer BUFx12_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L
set bin_width 60.0
set spine_step 60.0
set balance_tolerance 8.0

set micron [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} { error "no clk port net" }
set root_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]

# Partition row and channels
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend partition_boxes [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] $inst] }
}
set partition_boxes [lsort -integer -index 0 $partition_boxes]
set row_bottom [[lindex $partition_boxes 0 2] getBBox]
set partition_bottom [$row_bottom yMin]
set partition_top [$row_bottom yMax]
set channels {}
for {set i 0} {$i < [llength $partition_boxes] - 1} {incr i} {
  lappend channels [expr {([lindex $partition_boxes $i 1] + [lindex $partition_boxes $i+1 0]) / 2}]
}
set core [$block getCoreArea]
set south_y [expr {([$core yMin] + $partition_bottom) / 2}]
set north_y [expr {($partition_top + [$core yMax]) / 2}]

proc trunk_instance {name master x y} {
  make_instance $name $master
  set inst [$::block findInst $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc trunk_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $name
}

# A buffer driving a new net, fed from a given net
proc trunk_stage {name master x y from_net} {
  trunk_instance $name $master $x $y
  set net [trunk_net ${name}_out]
  connect_pin $from_net $name/A
  connect_pin $net $name/Y
  return $net
}

# Sinks on the root net
set partition_sinks {}
set register_sinks {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set pin "[$inst getName]/[[$iterm getMTerm] getName]"
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[[$inst getMaster] isBlock]} {
    lappend partition_sinks [list $pin $x $y [$inst getName]]
  } else {
    set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gated" : "direct"}]
    lappend register_sinks [list $pin $x $y $kind]
  }
}
if {[llength $partition_sinks] == 0 || [llength $register_sinks] == 0} {
  error "trunk: [llength $partition_sinks] partition and [llength $register_sinks] register sinks on [$root_net getName]"
}
foreach sink [concat $partition_sinks $register_sinks] {
  disconnect_pin [$root_net getName] [lindex $sink 0]
}

# Root
set root_out [trunk_stage clktrunk_root $trunk_buffer $port_x $south_y [$root_net getName]]

# Spine along the south strip from the root, west and east, one buffer every
# spine_step; returns the list of {x net} of its nodes
proc spine {prefix from_net x0 x_west x_east y} {
  set nodes [list [list $x0 $from_net]]
  foreach direction {-1 1} end [list $x_west $x_east] {
    set net $from_net
    set x $x0
    set index 0
    while {($end - $x) * $direction > 0} {
      set x [expr {$x + $direction * [dbu $::spine_step]}]
      if {($x - $end) * $direction > 0} { set x $end }
      set net [trunk_stage ${prefix}_[expr {$direction < 0 ? "w" : "e"}]$index $::trunk_buffer $x $y $net]
      lappend nodes [list $x $net]
      incr index
    }
  }
  return $nodes
}

proc nearest_node {nodes x} {
  set best ""
  foreach node $nodes {
    set distance [expr {abs([lindex $node 0] - $x)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance [lindex $node 1]] }
  }
  return [lindex $best 1]
}

# Partition spine and taps, one tap beside each clk pin in the south strip
set xs [lmap sink $partition_sinks {lindex $sink 1}]
set partition_nodes [spine clktrunk_part $root_out $port_x [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [expr {$south_y - [dbu 4.0]}]]
set taps {}
set index 0
foreach sink $partition_sinks {
  lassign $sink pin x y partition
  set tap clktrunk_tap_p$index
  set tap_net [trunk_stage $tap $trunk_buffer $x [expr {$partition_bottom - [dbu 3.0]}] [nearest_node $partition_nodes $x]]
  connect_pin $tap_net $pin
  lappend taps [list $tap $tap_net partition $partition]
  incr index
}

# Register clusters: bins of bin_width along each strip
# Clock gates and the registers clocked directly get taps of their own. In
# the third pass one tap held the line buffer's gates and the lev_ port
# registers, whose branches differ by 180 ps, and balancing its mean left
# the port registers 177 ps early (signoff-3 of the top).
set clusters [dict create]
foreach sink $register_sinks {
  lassign $sink pin x y kind
  set strip [expr {$y > $partition_top ? "north" : "south"}]
  set bin [expr {int(floor(($x - [$core xMin]) / double([dbu $bin_width])))}]
  dict lappend clusters "$strip $bin $kind" $sink
}

# Register spine behind its delay chain's head (balanced below), and risers
# through the channels to the north strip
set register_head [trunk_stage clktrunk_reg_head $trunk_buffer $port_x [expr {$south_y + [dbu 4.0]}] $root_out]
set register_nodes [spine clktrunk_reg $register_head $port_x [$core xMin] [$core xMax] [expr {$south_y + [dbu 4.0]}]]
set north_nodes {}
set index 0
foreach channel $channels {
  set riser [trunk_stage clktrunk_riser_s$index $trunk_buffer $channel [expr {$partition_bottom - [dbu 2.0]}] [nearest_node $register_nodes $channel]]
  set riser [trunk_stage clktrunk_riser_n$index $trunk_buffer $channel [expr {$partition_top + [dbu 2.0]}] $riser]
  lappend north_nodes [list $channel $riser]
  incr index
}

set index 0
dict for {key sinks} $clusters {
  lassign $key strip bin kind
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    set sum_x [expr {$sum_x + [lindex $sink 1]}]
    set sum_y [expr {$sum_y + [lindex $sink 2]}]
  }
  set x [expr {$sum_x / [llength $sinks]}]
  set y [expr {$sum_y / [llength $sinks]}]
  set feed [expr {$strip eq "north" ? [nearest_node $north_nodes $x] : [nearest_node $register_nodes $x]}]
  set tap clktrunk_tap_r$index
  set tap_net [trunk_stage $tap $trunk_buffer $x $y $feed]
  foreach sink $sinks { connect_pin $tap_net [lindex $sink 0] }
  lappend taps [list $tap $tap_net registers "$strip $kind [llength $sinks]"]
  incr index
}
puts "trunk: [llength $partition_sinks] partition taps, [dict size $clusters] register taps, [llength $channels] risers"

# Trees below the taps, and below every clock gate, which the builder
# otherwise leaves unbuffered when given a list of nets
set tree_nets [lmap tap $taps {lindex $tap 1}]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} { lappend tree_nets [$gated getName] }
}
foreach clock_port_name {hclk} {
  set port [$block findBTerm $clock_port_name]
  if {$port ne "NULL" && [$port getNet] ne "NULL"} { lappend tree_nets [[$port getNet] getName] }
}
# Leaf clusters at most 25 um across and 10 sinks: in the fourth pass a
# BUFx12 leaf of the line buffer's entry 2 with 9 loads reached 81.5 ps at
# TT on the routed top (60 ps allowed), from the length of its leaf net.
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer \
  -sink_clustering_enable -sink_clustering_max_diameter 25 -sink_clustering_size 10 \
  -repair_clock_nets -clk_nets [join $tree_nets " "]

# Wide leaves
# The builder's clusters keep 10 sinks but not the 25 um: along the line
# buffer, whose registers stand in a strip about 4 um tall, 84 of its 387
# leaves reached over 40 um and three 87 to 148 um (the clean run's 5_cts of
# the top), and behind those three the routed top had 11 clock pins at up
# to 107.9 ps of slew at TT against the sign-off's 60 ps (signoff-6). Each
# leaf wider than split_um is cut at its widest gaps into runs no wider
# than that; the first run keeps the leaf's buffer, moved to its centre, and
# each other run gets a copy of it at its own centre, fed from the same
# net. Every register keeps its number of stages, and the balance below
# sees the new wires.
set split_um 50.0
proc split_wide_leaves {split_um} {
  set split [dbu $split_um]
  set leaves {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    set tree 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      # A buffer or gate that drives a net is the tree's; one that drives
      # none is a dummy load and stays with the run nearest it
      if {[regexp {^(BUF|INV|HB|CKINV|ICG)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { set tree 1 }
        }
      }
      lappend sinks $iterm
    }
    if {$tree || $driver eq "" || [llength $sinks] < 2} continue
    if {![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} continue
    lappend leaves [list $net $driver $sinks]
  }
  set added 0
  set split_nets 0
  foreach leaf $leaves {
    lassign $leaf net driver sinks
    set xs {}
    set ys {}
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($span_x, $span_y) <= $split} continue
    set axis [expr {$span_x >= $span_y ? 0 : 1}]
    set keyed {}
    foreach iterm $sinks {
      lappend keyed [list $iterm [lindex [[$iterm getInst] getLocation] $axis]]
    }
    # Runs are cut at their widest gap until none is wider than the split
    set runs [list [lsort -integer -index 1 $keyed]]
    set done {}
    while {[llength $runs] > 0} {
      set run [lindex $runs 0]
      set runs [lrange $runs 1 end]
      if {[llength $run] < 2 || [lindex $run end 1] - [lindex $run 0 1] <= $split} {
        lappend done $run
        continue
      }
      set cut 1
      set widest -1
      for {set i 1} {$i < [llength $run]} {incr i} {
        set gap [expr {[lindex $run $i 1] - [lindex $run [expr {$i - 1}] 1]}]
        if {$gap > $widest} {
          set widest $gap
          set cut $i
        }
      }
      lappend runs [lrange $run 0 [expr {$cut - 1}]] [lrange $run $cut end]
    }
    set buffer [$driver getInst]
    set master [[$buffer getMaster] getName]
    set input ""
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [[$iterm getNet] getName] }
    }
    if {$input eq ""} { error "trunk: leaf buffer [$buffer getName] has no input net" }
    set first 1
    foreach run $done {
      set sum_x 0.0
      set sum_y 0.0
      foreach entry $run {
        lassign [[[lindex $entry 0] getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set x [expr {round($sum_x / [llength $run])}]
      set y [expr {round($sum_y / [llength $run])}]
      if {$first} {
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set first 0
        continue
      }
      set name clksplit_$::split_index
      incr ::split_index
      set out [trunk_stage $name $master $x $y $input]
      foreach entry $run {
        set iterm [lindex $entry 0]
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        disconnect_pin [$net getName] $pin
        connect_pin $out $pin
      }
      incr added
    }
    incr split_nets
    puts [format "trunk: leaf %s over %.1f um in %d runs" [$net getName] [expr {max($span_x, $span_y) / 1000.0}] [llength $done]]
  }
  puts "trunk: $split_nets leaves wider than $split_um um split, $added buffers added"
}
set ::split_index 0
split_wide_leaves $split_um

# Balance
# Register taps count the mean rising arrival at the slow corner of the
# register clock pins below them, through buffers and clock gates. A
# partition's tap counts its clk pin plus the insertion delay in its view.
proc clock_pins_below {net} {
  set pins {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set next {}
    foreach candidate $nets {
      if {[dict exists $seen [$candidate getName]]} continue
      dict set seen [$candidate getName] 1
      foreach iterm [$candidate getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set name [[$iterm getMTerm] getName]
        if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
          }
        } elseif {[string match ICG* $master] && $name eq "CLK"} {
          set gated [[$inst findITerm GCLK] getNet]
          if {$gated ne "NULL"} { lappend next $gated }
        } elseif {$name eq "CLK"} {
          lappend pins [sta::find_pin "[$inst getName]/CLK"]
        }
      }
    }
    set nets $next
  }
  return $pins
}

proc late_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set worst -1.0
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set worst [expr {max($worst, [[$paths next] arrival])}]
  }
  $paths finish
  return $worst
}

# Insertion delay of a partition's view at its clk pin at the slow corner, in
# s: the middle of its min and max clock tree path arcs, rising
proc view_insertion {master} {
  set path [partition_folder $master]/${master}_WC.lib
  if {![file exists $path]} { error "trunk: missing view $path" }
  set file [open $path]
  set text [read $file]
  close $file
  set values {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \x7b\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "trunk: no $kind clock tree path in $path"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0 * 1e-12}]
}

set partition_insertion [dict create]
foreach sink $partition_sinks {
  set partition [lindex $sink 3]
  set master [[[$block findInst $partition] getMaster] getName]
  dict set partition_insertion $partition [view_insertion $master]
}

proc tap_arrival {tap} {
  lassign $tap name net kind detail
  if {$kind eq "partition"} {
    set pin [sta::find_pin "$detail/clk"]
    return [expr {[late_arrival $pin] + [dict get $::partition_insertion $detail]}]
  }
  set pins [clock_pins_below [$::block findNet $net]]
  if {[llength $pins] == 0} { error "trunk: no register clock pins below $name" }
  set total 0.0
  foreach pin $pins { set total [expr {$total + [late_arrival $pin]}] }
  return [expr {$total / [llength $pins]}]
}

# Buffers in series ahead of an instance's input A, placed beside it
set delay_index 0
proc delay_ahead {inst_name count} {
  set inst [$::block findInst $inst_name]
  set input [$inst findITerm A]
  set from [[$input getNet] getName]
  lassign [$inst getLocation] x y
  disconnect_pin $from $inst_name/A
  for {set i 0} {$i < $count} {incr i} {
    set from [trunk_stage clktrunk_delay$::delay_index $::delay_buffer $x $y $from]
    incr ::delay_index
  }
  connect_pin $from $inst_name/A
}

set ::clock_tree_built 1
read_sdc $root/constraints/$level.func.sdc
set_wire_rc -clock -layer M5
# A BUFx4 stage with its short wire took 25 to 27 ps at SS in a trial. Counts
# are taken at 30 ps and rounded down, so each round falls short of its
# target and the next makes up the rest, rather than overshooting it and
# raising the target for every other tap.
set stage_delay 30e-12
set rounds 5
set balance_report [open $build/reports/cts_trunk.txt w]
for {set round 0} {$round <= $rounds} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrivals [dict create]
  foreach tap $taps {
    dict set arrivals [lindex $tap 0] [tap_arrival $tap]
  }
  set target [tcl::mathfunc::max {*}[dict values $arrivals]]
  set register_latest 0.0
  foreach tap $taps {
    if {[lindex $tap 2] eq "registers"} {
      set register_latest [expr {max($register_latest, [dict get $arrivals [lindex $tap 0]])}]
    }
  }
  puts $balance_report [format "round %d: target %.1f ps, register taps up to %.1f ps" $round [expr {$target * 1e12}] [expr {$register_latest * 1e12}]]
  foreach tap $taps {
    puts $balance_report [format "  %s %s %s: %.1f ps" [lindex $tap 0] [lindex $tap 2] [lindex $tap 3] [expr {[dict get $arrivals [lindex $tap 0]] * 1e12}]]
  }

  if {$round == $rounds} break

  # The registers' common lag goes into the chain at the head of their
  # spine, the rest into each early tap
  set changed 0
  set common [expr {int(floor(($target - $register_latest) / $stage_delay))}]
  if {$common > 0} {
    delay_ahead clktrunk_reg_head $common
    puts $balance_report "  $common buffers at the register spine's head"
    set changed 1
  }
  foreach tap $taps {
    set lag [expr {$target - [dict get $arrivals [lindex $tap 0]]}]
    if {[lindex $tap 2] eq "registers"} { set lag [expr {$lag - $common * $stage_delay}] }
    set count [expr {int(floor($lag / $stage_delay))}]
    if {$count == 0 && $lag >= 20e-12} { set count 1 }
    if {$lag > $balance_tolerance * 1e-12 && $count > 0} {
      delay_ahead [lindex $tap 0] $count
      puts $balance_report "  $count buffers ahead of [lindex $tap 0]"
      set changed 1
    }
  }
  if {!$changed} break
}
close $balance_report
puts [exec cat $build/reports/cts_trunk.txt]
