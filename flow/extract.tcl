# Extraction of a routed database to a SPEF, in a session of its own
# Extraction drops the router's patches from the database in memory, so no
# session that goes on to write or route a database extracts.
source [file join [pwd] flow common.tcl]
foreach name {EXTRACT_DB EXTRACT_SPEF} {
  if {![info exists ::env($name)]} { error "environment variable $name is not set" }
}
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
