# Netlist and placement-estimated SPEF of a level, from a database that has
# no extracted parasitics yet (placed, or after the clock tree)
source [file join [pwd] flow common.tcl]

foreach name {CHECK_DATABASE CHECK_NETLIST CHECK_SPEF_STEM} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "environment variable $name is not set" }
}
set database $::env(CHECK_DATABASE)
set netlist $::env(CHECK_NETLIST)
set spef_stem $::env(CHECK_SPEF_STEM)

load_stage $database WC
write_verilog $netlist

# The checks report timing read from this SPEF as an estimate, by its first
# line. The platform has one set of wire RC for every corner, so both corner
# files hold the same estimate.
set estimate ${spef_stem}_estimate.tmp
estimate_parasitics -placement -spef_file $estimate
if {![file exists $estimate] || [file size $estimate] == 0} { error "no SPEF was written" }
set source [open $estimate]
set spef [open ${spef_stem}_WC.spef w]
puts $spef "// Placement estimate from estimate_parasitics, not an extraction"
fcopy $source $spef
close $source
close $spef
file delete $estimate
file copy -force ${spef_stem}_WC.spef ${spef_stem}_BC.spef
