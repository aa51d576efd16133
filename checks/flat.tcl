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

# Port budget reference
# The top's SDC counts its port delays from the mean clock arrival at the
# registers that the timer sees. The sign-off reads the partitions as
# macros and takes the top's own registers alone, so here the partitions'
# registers are hidden from all_registers while the SDC is read. Their mean
# is about 21 ps earlier at BC, which read 425 input hold misses into the
# tracker that the top's budgets do not give.
set ::partition_prefixes [lmap instance [dict keys $instances] {string cat $instance /}]
set ::hidden_registers 0
set ::kept_registers 0
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
  set kept {}
  foreach object [::sta::all_registers_flat {*}$args] {
    set name [get_full_name $object]
    set inside 0
    foreach prefix $::partition_prefixes {
      if {[string first $prefix $name] == 0} { set inside 1; break }
    }
    if {$inside} { incr ::hidden_registers } else { incr ::kept_registers; lappend kept $object }
  }
  return $kept
}
set sdc_status [catch {read_sdc $sdc_file} message]
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
if {$sdc_status} { not_run "read_sdc $sdc_file: $message" }
if {$::hidden_registers == 0 || $::kept_registers == 0} {
  not_run "the SDC's register queries kept $::kept_registers and hid $::hidden_registers partition registers"
}
note "port budgets counted from the top's own registers ($::kept_registers kept, $::hidden_registers in partitions hidden)"
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
  set extra [require_file $::env(FLAT_EXTRA_SDC) "extra constraints"]
  if {[catch {read_sdc $extra} message]} { not_run "read_sdc $extra: $message" }
  note "extra constraints: $extra"
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Partition scan inputs in functional mode
# The top's false path -to the partitions' scan_in pins is dropped here,
# because these are hierarchical pins in a flat netlist (STA-1551). We set it
# again -through the same 20 pins, which inside each partition reach only SI
# pins of scan flops, so it covers exactly the paths that the sign-off leaves out.
if {![info exists ::sdc_mode]} { not_run "$sdc_file set no sdc_mode" }
if {$::sdc_mode eq "func"} {
  set expected {}
  dict for {instance cell} $instances {
    foreach chain {0 1 2 3} { lappend expected "$instance/scan_in\[$chain\]" }
  }
  set scan_pins [get_pins -quiet {u_tracker/scan_in[*] u_bank*/scan_in[*]}]
  set found [lsort [lmap pin $scan_pins {get_full_name $pin}]]
  set expected [lsort $expected]
  if {[llength $expected] != 20 || $found ne $expected} {
    not_run "the top's false path needs the 20 partition scan_in pins, found [llength $found] ([join $found { }])"
  }
  set_false_path -through $scan_pins
  note "scan_in false path carried over -through [llength $found] partition pins"
}

note "constraints: $sdc_file, clocks [expr {$::clock_tree_built ? {propagated} : {ideal (no clock tree in these netlists)}}]"

# Parasitics on every loaded net
if {[catch {missing_parasitics [expr {!$::clock_tree_built}]} result]} { not_run $result }
lassign $result missing partial ideal
verdict parasitics [expr {[llength $missing] + [llength $partial] > 0}] [annotation_summary $missing $partial $ideal]

# No timed path may cross the partitions' scan_in pins in functional mode
if {$::sdc_mode eq "func"} {
  set crossing [find_timing_paths -path_delay min_max -through $scan_pins -group_path_count 1]
  verdict "scan_in false path" [expr {[llength $crossing] > 0}] \
    "[llength $crossing] timed paths through the partitions' scan_in pins"
}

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

# Slew across the levels
# The partitions' views give their input pins no slew limit, so only a flat
# session sees the slew that the top's wires bring to the first cells inside.
note ""
if {[catch {sta::max_slew_violation_count} slew_count]} { not_run "slew count: $slew_count" }
set slew_detail "$slew_count pins over their limit"
if {$slew_count > 0} {
  set worst_pin ""
  set worst_slack 0.0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= 320.0} continue
    if {$slew - 320.0 > $worst_slack} {
      set worst_slack [expr {$slew - 320.0}]
      set worst_pin [get_full_name $pin]
    }
  }
  if {$worst_pin ne ""} { append slew_detail [format ", worst %s at %.1f ps" $worst_pin [expr {320.0 + $worst_slack}]] }
}
verdict slew [expr {$slew_count > 0}] $slew_detail

# Totals
set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
set failing [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
note ""
note [format "worst %s slack %+.2f ps, total negative slack %.2f ps, %d failing endpoints" $check $worst $total $failing]
note "paths: $paths_file"
finish
