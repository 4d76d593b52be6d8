# Parasitics of a routed database, in a session of its own: extraction drops
# the router's patches from the database in memory, so it never runs in a
# session that writes the database afterwards.
source [file join [file dirname [info script]] setup.tcl]

read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
if {![file exists $::env(EXTRACT_SPEF)]} {
  fail "no parasitics were extracted from $::env(EXTRACT_DB)"
}
