# Bad inputs for checks/pin_congestion.tcl: the placed database, and the
# global-routed one with its guides removed
# Passes only when the check fails on each and names what is missing.
source [file join [pwd] flow common.tcl]

set out $::env(CHECK_OUT)
file mkdir $out
set routed $build/5_grt.odb
if {[info exists ::env(DATABASE)] && $::env(DATABASE) ne ""} { set routed $::env(DATABASE) }
set placed [file join [file dirname $routed] 4_place.odb]
foreach input [list $routed $placed] {
  if {![file exists $input]} { error "missing input $input" }
}

# Guides removed
read_db $routed
set removed 0
foreach net [[ord::get_db_block] getNets] {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
    incr removed
  }
}
if {$removed == 0} { error "$routed has no guides to remove" }
set stripped $out/no_guides.odb
write_db $stripped

# The check writes its report under BUILD, so each case gets its own folder
# to leave the level's report alone.
set cases [list \
  placed $placed {the database has no gcell grid} \
  no_guides $stripped {SRAM nets have no global-route guides and no wires}]
set missed 0
foreach {name database expected} $cases {
  set case_build $out/$name/$level
  file mkdir $case_build
  set failed [catch {exec env BUILD=$case_build DATABASE=$database \
    openroad -exit -no_init -threads $::env(THREADS) checks/pin_congestion.tcl} output]
  if {!$failed} {
    puts $output
    puts "the pin congestion check passed on $name ($database)"
    incr missed
  } elseif {![regexp -line "^FAIL \\(not run\\): .*$expected" $output]} {
    puts $output
    puts "the pin congestion check failed on $name, but not with '$expected'"
    incr missed
  } else {
    puts "pin congestion check rejected $name, as it must"
  }
}
file delete $stripped
if {$missed} { error "$missed of [expr {[llength $cases] / 3}] bad inputs not rejected" }
