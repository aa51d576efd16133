# Bad input for flow/check_outline.tcl: a floorplan with a square die
# Passes only when the check fails on it, naming the ratio.
source [file join [pwd] flow common.tcl]

# Run at the bank's level, whose LEFs are all the platform's
read_physical_libraries
read_verilog [file join [pwd] tests cases outline_square_die.v]
link_design outline_square_die
initialize_floorplan -site asap7sc7p5t -die_area {0 0 200 200} -core_area {1.08 1.08 198.92 198.92}
set bad $build/check_square_die.odb
write_db $bad

set failed [catch {exec env CHECK_DATABASE=$bad openroad -exit -no_init -threads 1 flow/check_outline.tcl} output]
file delete $bad
if {!$failed} { error "the outline check passed a square die" }
if {![regexp {FAIL outline: .* 1\.00 to 1} $output]} {
  puts $output
  error "the outline check failed, but not on the ratio"
}
puts "outline check rejected the square die, as it must"
