# Register and clock buffer arrivals of a database with a clock tree, for
# the analysis of the bank's tree in runs/twelfth_pass.rst (analysis only;
# no flow stage reads it). One line per register: name, master, x and y in
# um, rising clock arrival at SS (latest) and at FF (earliest) in ps, its
# clock net, that net's driver and the driver's master; then one line per
# clock buffer, delay buffer or clock gate, starting with B: name, master,
# x, y, arrival at its clock input at SS and FF, input net, output net,
# fanout. Wires on the estimate, clock wires at M5, as the tree stage has
# them. runs/scripts/clock_arrivals.py summarizes the file.
#   LEVEL=cmc_bank BUILD=DIR THREADS=2 ODB=DB OUT=FILE
#   openroad -exit -no_init runs/scripts/clock_arrivals.tcl
source [file join [pwd] flow common.tcl]
source $flow_dir/corners.tcl
set ::clock_tree_built 1
load_stage_corners $::env(ODB)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc arr {pin kind} {
  set v [lindex [$pin vertices] 0]
  set found 0; set value 0.0
  set p [$v path_iterator rise $kind]
  while {[$p has_next]} { set a [[$p next] arrival]
    if {!$found} {set value $a; set found 1} elseif {$kind eq "max"} {set value [expr max($value,$a)]} else {set value [expr min($value,$a)]} }
  $p finish
  return [expr {$value*1e12}]
}
sta::worst_slack_cmd max
set out [open $::env(OUT) w]
foreach inst [$block getInsts] {
  set m [[$inst getMaster] getName]
  set ck [$inst findITerm CLK]
  if {$ck eq "NULL" || [$ck getNet] eq "NULL"} continue
  set net [$ck getNet]
  set drv ""
  foreach it [$net getITerms] { if {[$it isOutputSignal]} { set drv [$it getInst] } }
  set dname [expr {$drv eq "" ? "-" : [$drv getName]}]
  set dm [expr {$drv eq "" ? "-" : [[$drv getMaster] getName]}]
  lassign [$inst getLocation] x y
  set pin [sta::find_pin "[$inst getName]/CLK"]
  if {$pin eq "NULL"} continue
  puts $out [format "%s %s %.2f %.2f %.1f %.1f %s %s %s" [$inst getName] $m [expr $x/double($micron)] [expr $y/double($micron)] [arr $pin max] [arr $pin min] [$net getName] $dname $dm]
}
foreach inst [$block getInsts] {
  set m [[$inst getMaster] getName]
  if {![string match clkbuf* [$inst getName]] && ![string match ICG* $m] && ![string match delaybuf* [$inst getName]]} continue
  set in [$inst findITerm A]
  if {$in eq "NULL"} { set in [$inst findITerm CLK] }
  set inn [expr {[$in getNet] eq "NULL" ? "-" : [[$in getNet] getName]}]
  set outp [$inst findITerm Y]
  if {$outp eq "NULL"} { set outp [$inst findITerm GCLK] }
  set onet [$outp getNet]
  set on [expr {$onet eq "NULL" ? "-" : [$onet getName]}]
  set fo [expr {$onet eq "NULL" ? 0 : [llength [$onet getITerms]]-1}]
  lassign [$inst getLocation] x y
  set pin [sta::find_pin "[$inst getName]/[[$in getMTerm] getName]"]
  puts $out [format "B %s %s %.2f %.2f %.1f %.1f %s %s %d" [$inst getName] $m [expr $x/double($micron)] [expr $y/double($micron)] [arr $pin max] [arr $pin min] $inn $on $fo]
}
close $out
