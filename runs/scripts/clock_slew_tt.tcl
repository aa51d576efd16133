# Slews at TT on the sinks of clock nets of a routed database, listed over
# 55 ps with each net's driver and places (analysis only; it wrote the
# figures of runs/clean_run.rst, "Top trial"). The partitions' TT models
# stand in with their WC ones where a layout folder has no TT model.
#   LEVEL=cmc_top BUILD=DIR THREADS=4 CORE_PERIOD=1149 VIEWS_cmc_bank=.. VIEWS_cmc_tracker=..
#   TEST_DB=6_route.odb TEST_SPEF=DIR/route.spef (written if missing)
#   openroad -exit -no_init runs/scripts/clock_slew_tt.tcl
source [file join [pwd] flow common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/routed_edit.tcl
set db $::env(TEST_DB)
set spef $::env(TEST_SPEF)
if {![file exists $spef]} { extract_spef $db $spef }
suppress_message STA 1212
set libs {}
foreach lib [corner_libraries TT] {
  if {![file exists $lib]} { regsub {_TT\.lib$} $lib {_WC.lib} lib }
  lappend libs $lib
}
foreach lib $libs { read_liberty $lib }
read_db $db
read_sdc $root/constraints/$level.func.sdc
read_spef $spef
sta::worst_slack_cmd max
set rows {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    if {$slew > 55} {
      lassign [$iterm getAvgXY] f x y
      set dname [expr {$driver eq "" ? "port" : "[[$driver getInst] getName] [[[$driver getInst] getMaster] getName]"}]
      set dxy [expr {$driver eq "" ? {0 0 0} : [$driver getAvgXY]}]
      lappend rows [format "%.1f %s net %s driver %s at (%.1f,%.1f) pin at (%.1f,%.1f) sinks %d" $slew [get_full_name $pin] [$net getName] $dname [expr {[lindex $dxy 1]/1000.0}] [expr {[lindex $dxy 2]/1000.0}] [expr {$x/1000.0}] [expr {$y/1000.0}] [llength [$net getITerms]]]
    }
  }
}
foreach row [lsort -real -decreasing -index 0 $rows] { puts $row }
puts "pins over 55 ps at TT: [llength $rows]"
