# Outline of the die: the top's aspect ratio, long edges north and south
source [file join [pwd] flow common.tcl]

set database $build/2_floorplan.odb
if {[info exists ::env(CHECK_DATABASE)] && $::env(CHECK_DATABASE) ne ""} {
  set database $::env(CHECK_DATABASE)
}
if {![file exists $database]} { error "missing database $database" }
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} { error "no block in $database" }

set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
if {$width <= 0 || $height <= 0} { error "empty die in $database" }
set ratio [expr {$width / $height}]
set detail [format "%.1f by %.1f um, %.0f um2, %.2f to 1 (east-west to north-south) against 2.4 to 2.6" \
  $width $height [expr {$width * $height}] $ratio]
if {$ratio < 2.4 || $ratio > 2.6} {
  puts "FAIL outline: $detail"
  exit 1
}
puts "pass outline: $detail"
