# Constraints of one mode (HANDOFF_MODE) as written by OpenSTA on the final
# database, so that integration reads them without the project's SDC helpers
source [file join [file dirname [file normalize [info script]]] .. .. flow lib setup.tcl]

read_db $build_dir/6_final.odb
set_routing_and_rc
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

# Port delays refer to the register nearest the tree's mean arrival, which is
# found on the routed clock tree at every corner.
set ::clock_tree_built 1
read_sdc $block_dir/$::env(HANDOFF_MODE).sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_SDC)
if {![file exists $::env(HANDOFF_SDC)]} {
  fail "no constraints written for mode $::env(HANDOFF_MODE)"
}
