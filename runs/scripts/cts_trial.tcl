# Clock tree trial on a placed database: insertion, spread and leaf slew of
# one set of tree-builder options, without the flow's SRAM feeds and repair
#   LEVEL=.. BUILD=.. THREADS=.. CTS_OPTIONS="..." TRIAL_DATABASE=4_place.odb
#   openroad -exit -no_init runs/scripts/cts_trial.tcl
source [file join [pwd] flow common.tcl]
source $flow_dir/corners.tcl

load_stage_corners $::env(TRIAL_DATABASE)
set block [ord::get_db_block]
set_wire_rc -clock -layer M5
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram* [$master getName]]} continue
  set iterm [$inst findITerm clk]
  disconnect_pin [[$iterm getNet] getName] [$inst getName]/clk
}
set start [clock seconds]
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L {*}$::env(CTS_OPTIONS)
set ::clock_tree_built 1
read_sdc $root/constraints/$level.func.sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement
sta::worst_slack_cmd max

set arrivals {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input && name == CLK"] {
  set vertex [lindex [$pin vertices] 0]
  set late -1.0
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} { set late [expr {max($late, [[$paths next] arrival])}] }
  $paths finish
  if {$late > 0} { lappend arrivals [expr {$late * 1e12}] }
}
set arrivals [lsort -real $arrivals]
set count [llength $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
set buffers 0
foreach inst [$block getInsts] { if {[string match clkbuf* [$inst getName]]} { incr buffers } }
set worst_slew 0.0
set worst_pin ""
set slow_pins 0
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input && name == CLK"] {
  set slew [get_property $pin slew_max_rise]
  if {$slew eq ""} continue
  if {$slew > 60.0} { incr slow_pins }
  if {$slew > $worst_slew} { set worst_slew $slew; set worst_pin $pin }
}
if {$worst_pin ne ""} {
  set driver [[[sta::sta_to_db_pin $worst_pin] getNet] getFirstOutput]
  puts [format "worst clock slew at %s, driven by %s (%s), %d register clock pins over 60 ps at SS" [get_full_name $worst_pin] \
    [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] $slow_pins]
}
puts [format "TRIAL options {%s}: %d registers, insertion at SS p5 %.1f mean %.1f p95 %.1f max %.1f ps, clock buffers %d, worst register clock slew %.1f ps (SS), %d s" \
  $::env(CTS_OPTIONS) $count [lindex $arrivals [expr {$count / 20}]] $mean [lindex $arrivals [expr {$count * 19 / 20}]] [lindex $arrivals end] \
  $buffers [expr {$worst_slew}] [expr {[clock seconds] - $start}]]
