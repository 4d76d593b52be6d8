# Hand-off views of the routed block: abstract LEF, SDC and a Liberty timing
# model of one corner (VIEW_CORNER). Each corner is written in a session of its
# own, because with several corners loaded the fast model took the slow
# corner's clock-to-output and would hide hold misses at the top.
source [file join [file dirname [info script]] setup.tcl]

set view_corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir
read_db $build_dir/6_final.odb
set_routing_and_rc
read_spef -corner $view_corner $build_dir/6_final.spef

# The model counts a port's driving cell and its load into every arc, and the
# level above adds its own, so the views are written from a copy of the
# constraints without set_driving_cell and set_load, read alone. With the load
# left in, every output arc of run 16's models read 8 to 12 ps slow at SS.
set handle [open $block_dir/func.sdc]
set constraints [read $handle]
close $handle
set handle [open $view_dir/func_views.sdc w]
foreach line [split $constraints "\n"] {
  if {![string match set_driving_cell* $line] && ![string match set_load* $line]} {
    puts $handle $line
  }
}
close $handle
set ::clock_tree_built 1
read_sdc $view_dir/func_views.sdc
set_propagated_clock [all_clocks]
write_timing_model -scene $view_corner -library_name ${design_name}_$view_corner $view_dir/${design_name}_$view_corner.lib

if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef
  write_sdc -no_timestamp $view_dir/$design_name.sdc
}
