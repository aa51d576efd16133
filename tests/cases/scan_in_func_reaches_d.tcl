# Bad input for checks/scan_in_func.tcl: the database with scan_in[0] also
# wired to the D pin of a functional flop
# Passes only when the check fails on that pin.
source [file join [pwd] flow common.tcl]

set out $::env(CHECK_OUT)
file mkdir $out
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set port [$block findBTerm {scan_in[0]}]
if {$port eq "NULL"} { error "no scan_in\[0\] port" }
set target ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set d [$inst findITerm D]
  if {$d ne "NULL" && [$d getNet] ne "NULL"} { set target $d; break }
}
if {$target eq ""} { error "no scan flop with a connected D pin" }
set victim [[$target getInst] getName]
$target disconnect
$target connect [$port getNet]
set bad $out/scan_in_reaches_d.odb
write_db $bad

set failed [catch {exec env CHECK_DATABASE=$bad CHECK_OUT=$out/check openroad -exit -no_init -threads $::env(THREADS) checks/scan_in_func.tcl} output]
file delete $bad
if {!$failed} {
  puts $output
  error "the scan_in check passed with scan_in\[0\] on $victim/D"
}
if {![string match "*FAIL scan_in\\\[0\\\] reaches *D (*which is not a scan-data input*" $output]} {
  puts $output
  error "the scan_in check failed, but not on $victim/D"
}
puts "scan_in check rejected scan_in\[0\] on $victim/D, as it must"
