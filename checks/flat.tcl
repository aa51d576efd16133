# Flat timing of cmc_top with its partitions' netlists, one corner a session

foreach name {FLOW_HOME FLAT_CORNER CHECK_OUT NETLIST_cmc_top NETLIST_cmc_bank NETLIST_cmc_tracker SPEF_cmc_top SPEF_cmc_bank SPEF_cmc_tracker} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL (not run): environment variable $name is not set"
    exit 1
  }
}
set corner $::env(FLAT_CORNER)
if {$corner ni {WC BC}} {
  puts "FAIL (not run): FLAT_CORNER must be WC or BC, not $corner"
  exit 1
}
set check [dict get {WC setup BC hold} $corner]
set side [dict get {WC max BC min} $corner]
set out $::env(CHECK_OUT)
file mkdir $out
set report_file $out/flat_$corner.txt
set paths_file $out/flat_${corner}_paths.txt
set limits_file [pwd]/signoff/cmc_top.limits.toml
set sdc_file [pwd]/constraints/cmc_top.func.sdc
set partition_cells {cmc_bank 4 cmc_tracker 1}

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
    note "flat $::check check at $::corner FAILED: $::failures items"
  } else {
    note "flat $::check check at $::corner passed"
  }
  set file [open $::report_file w]
  puts $file [join $::lines \n]
  close $file
  exit [expr {$::failures ? 1 : 0}]
}

# Anything that stops the run fails the check
proc not_run {message} {
  note "FAIL (not run): $message"
  incr ::failures
  finish
}
proc require_file {path what} {
  if {![file exists $path] || [file size $path] == 0} { not_run "no $what: $path" }
  return $path
}

note "flat timing of cmc_top, $check at the [dict get {WC slow BC fast} $corner] corner ($corner)"

# Libraries of the corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_code [dict get {WC SS BC FF} $corner]
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_code}_nldm_*.lib*]]
    if {[llength $found] == 0} { not_run "no $group $vt library for $corner in $lib_dir" }
    lappend libraries [lindex $found 0]
  }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  lappend libraries [require_file $lib_dir/$macro.lib "Liberty view of $macro"]
}
foreach library $libraries {
  if {[catch {read_liberty $library} message]} { not_run "read_liberty $library: $message" }
}

# Netlists, linked with the partitions as modules
foreach level {cmc_bank cmc_tracker cmc_top} {
  set netlist [require_file $::env(NETLIST_$level) "$level netlist"]
  note "netlist $level: $netlist"
  if {[catch {read_verilog $netlist} message]} { not_run "read_verilog $netlist: $message" }
}
if {[catch {link_design cmc_top} message]} { not_run "link_design cmc_top: $message" }

# A module that was not found is linked as a black box, with a warning only
set black_boxes {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical] || [get_property $inst liberty_cell] ne "NULL"} continue
  set cell [get_property $inst ref_name]
  if {[string match TAPCELL_* $cell] || [string match FILLER* $cell] || [string match DECAP* $cell]} continue
  lappend black_boxes "[get_full_name $inst] ($cell)"
}
if {[llength $black_boxes]} { not_run "[llength $black_boxes] instances without a model, such as [lrange $black_boxes 0 4]" }

set instances {}
dict for {cell count} $partition_cells {
  set found [lsort [lmap inst [get_cells -quiet -filter "ref_name == $cell" *] {get_full_name $inst}]]
  if {[llength $found] != $count} { not_run "expected $count instances of $cell, found [llength $found] ($found)" }
  foreach instance $found { dict set instances $instance $cell }
}
note "partitions: [join [lmap {instance cell} $instances {string cat "$instance ($cell)"}] {, }]"

# Parasitics: the top's own nets, then each partition instance under its path
set spef [require_file $::env(SPEF_cmc_top) "SPEF of cmc_top"]
if {[catch {read_spef $spef} message]} { not_run "read_spef $spef: $message" }
source [file join [file dirname [info script]] annotation.tcl]
note "parasitics cmc_top: $spef ([spef_origin $spef])"
dict for {instance cell} $instances {
  set spef [require_file $::env(SPEF_$cell) "SPEF of $cell"]
  if {[catch {read_spef -path $instance $spef} message]} { not_run "read_spef -path $instance $spef: $message" }
  note "parasitics $instance: $spef ([spef_origin $spef])"
}

# Constraints
# The partitions' SDCs give their SRAMs twice the derate, because these have a
# typical view only. The top's SDC names no SRAM, so the flat run sets it here.
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] ? $::env(CLOCK_TREE_BUILT) : 1}]
if {[catch {read_sdc $sdc_file} message]} { not_run "read_sdc $sdc_file: $message" }
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
  set extra [require_file $::env(FLAT_EXTRA_SDC) "extra constraints"]
  if {[catch {read_sdc $extra} message]} { not_run "read_sdc $extra: $message" }
  note "extra constraints: $extra"
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}
note "constraints: $sdc_file, clocks [expr {$::clock_tree_built ? {propagated} : {ideal (no clock tree in these netlists)}}]"

# Parasitics on every loaded net
if {[catch {missing_parasitics [expr {!$::clock_tree_built}]} result]} { not_run $result }
lassign $result missing partial ideal
verdict parasitics [expr {[llength $missing] + [llength $partial] > 0}] [annotation_summary $missing $partial $ideal]

# Uncertainty of each clock as the limits give it, in ns as {hold setup}
proc clock_limits {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set limits {}
  foreach block [lrange [regexp -all -inline -indices {\[\[[^\]]+\]\]} $text] 0 end] {
    lappend starts [lindex $block 0]
  }
  lappend starts [string length $text]
  for {set index 0} {$index < [llength $starts] - 1} {incr index} {
    set body [string range $text [lindex $starts $index] [expr {[lindex $starts [expr {$index + 1}]] - 1}]]
    if {![string match {\[\[timing.clock\]\]*} $body]} continue
    if {![regexp {\nname = \[([^\]]*)\]} $body -> names]} { not_run "a timing.clock entry of $path has no name list" }
    set modes {}
    regexp {\nmodes = \[([^\]]*)\]} $body -> modes
    if {![regexp {\nuncertainty_ns = \[\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\]} $body -> hold setup]} continue
    if {$modes ne "" && ![string match {*"func"*} $modes]} continue
    foreach name [regexp -all -inline {"[^"]+"} $names] {
      set name [string trim $name \"]
      if {![dict exists $limits $name]} { dict set limits $name [list $hold $setup] }
    }
  }
  return $limits
}
set limits [clock_limits [require_file $limits_file "limits"]]
if {[dict size $limits] == 0} { not_run "no clock uncertainty in $limits_file" }

# Worst path of each clock, with the uncertainty that it carries
set path_report [open $paths_file w]
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
  set ends [find_timing_paths -path_delay $side -path_group $clock -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} { not_run "no $check path ends at $clock" }
  set slack [get_property [lindex $ends 0] slack]
  set text [report_text report_checks -path_delay $side -path_group $clock -format full -digits 2]
  puts $path_report $text
  if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty$} $text -> uncertainty]} {
    not_run "no clock uncertainty in the worst $check path of $clock"
  }
  set uncertainty [expr {abs($uncertainty)}]
  set key ""
  foreach name [dict keys $limits] {
    if {[string match $name $clock]} { set key $name; break }
  }
  if {$key eq ""} { not_run "no uncertainty limit for $clock in $limits_file" }
  set limit [expr {1000.0 * [lindex [dict get $limits $key] [expr {$check eq "setup" ? 1 : 0}]]}]
  verdict "$clock uncertainty" [expr {$uncertainty < $limit - 0.005}] \
    [format "%.2f ps in the worst %s path, limit %.2f ps" $uncertainty $check $limit]
  verdict "$clock $check" [expr {$slack < 0}] [format "worst slack %+.2f ps" $slack]
}

# Paths through partition pins
note ""
note "worst $check path through each partition's pins"
dict for {instance cell} $instances {
  set ends [find_timing_paths -path_delay $side -through [get_pins $instance/*] -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} { not_run "no $check path through the pins of $instance" }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set from [get_full_name [get_property $end startpoint]]
  set to [get_full_name [get_property $end endpoint]]
  verdict "$instance $check" [expr {$slack < 0}] [format "%+.2f ps from %s to %s" $slack $from $to]
  puts $path_report [report_text report_checks -path_delay $side -through [get_pins $instance/*] -format full -digits 2]
}
close $path_report

# Totals
set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
set failing [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
note ""
note [format "worst %s slack %+.2f ps, total negative slack %.2f ps, %d failing endpoints" $check $worst $total $failing]
note "paths: $paths_file"
finish
