# Bad input for flow/check_floorplan.tcl: the placed database with one macro turned R90
# Passes only when the check fails on it, naming the orientation.
source [file join [pwd] flow common.tcl]

read_db $build/4_place.odb
set macro ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { set macro $inst; break }
}
if {$macro eq ""} { error "no macro in $build/4_place.odb" }
$macro setPlacementStatus PLACED
$macro setOrient R90
$macro setPlacementStatus LOCKED
set bad $build/check_rotated_macro.odb
write_db $bad

set failed [catch {exec env CHECK_DATABASE=$bad openroad -exit -threads 1 flow/check_floorplan.tcl} output]
file delete $bad
if {!$failed} { error "the floorplan check passed a macro turned R90" }
if {![regexp {FAIL orientation [^:]+: R90} $output]} {
  puts $output
  error "the floorplan check failed, but not on the orientation"
}
puts "floorplan check rejected the R90 macro, as it must"
