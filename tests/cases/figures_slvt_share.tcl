# Bad input for checks/figures.tcl: the database with 40% of its cells
# swapped to SLVT
# Passes only when the figures check fails on the SLVT share.
source [file join [pwd] flow common.tcl]

set out $::env(CHECK_OUT)
file mkdir $out
read_db $::env(CHECK_DATABASE)
set swapped 0
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_(R|L)$} $name -> cell]} continue
  if {[string match TAPCELL* $cell] || [string match TIE* $cell]} continue
  incr count
  if {$count % 5 >= 2} continue
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
  if {$master eq "NULL"} continue
  $inst swapMaster $master
  incr swapped
}
if {$swapped == 0} { error "no cell was swapped to SLVT" }
set bad $out/slvt_share.odb
write_db $bad

set failed [catch {exec env CHECK_DATABASE=$bad CHECK_OUT=$out/figures openroad -exit -no_init -threads $::env(THREADS) checks/figures.tcl} output]
file delete $bad
if {!$failed} {
  puts $output
  error "the figures check passed with $swapped cells swapped to SLVT"
}
if {![regexp -line {^FAIL slvt: \d+ of \d+ cells \((\S+)%\)} $output -> share] || $share < 35} {
  puts $output
  error "the figures check failed, but not on the SLVT share"
}
puts "figures check rejected $share% SLVT, as it must"
