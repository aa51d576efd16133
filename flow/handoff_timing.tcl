# Clocks, constrained endpoints and worst slack of one SDC on the final netlist
source [file join [pwd] flow handoff_common.tcl]

foreach name {SDC FIGURES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
}
set sdc $::env(SDC)
if {![file exists $sdc]} { error "missing constraints $sdc" }

read_final_netlist $handoff_corners
set ::clock_tree_built 1
read_sdc $sdc

set figures {}

# Clocks
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
  set object [sta::find_clock $clock]
  set sources [lsort [lmap pin [$object sources] {get_full_name $pin}]]
  set waveform [lmap edge [$object waveform] {format %.4f [sta::time_sta_ui $edge]}]
  lappend figures [format "clock %s period %.4f waveform {%s} sources {%s} propagated %d" \
    $clock [sta::time_sta_ui [$object period]] $waveform $sources [$object is_propagated]]
}
if {[llength $figures] == 0} { lappend figures "clock none" }

# Constrained endpoints
# An endpoint counts once however many clocks or corners reach it.
foreach {check side} {setup max hold min} {
  set ends {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    dict set ends [get_full_name [get_property $path endpoint]] 1
  }
  lappend figures "$check endpoints [dict size $ends]"
}

# Worst slack at each corner
foreach corner $handoff_corners {
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      lappend figures "$check $corner worst none"
      continue
    }
    set slack [lindex [lsort -real [lmap path $paths {get_property $path slack}]] 0]
    lappend figures [format "%s %s worst %.2f ps" $check $corner $slack]
  }
}

set file [open $::env(FIGURES) w]
puts $file [join $figures \n]
close $file
puts [join $figures \n]
