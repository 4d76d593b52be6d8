# Detailed-route stage on the global-route database
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/checks.tcl

load_design $build_dir/5_grt.odb
set block [ord::get_db_block]

# Clock buffers without loads
# The clock-tree stage can leave a buffer whose loads it moved on; it is
# removed before it is routed.
set removed 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
  odb::dbInst_destroy $inst
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
  incr removed
}
puts "Detailed route: $removed clock buffers without loads removed"

# Detailed route
# The router reads the guides that the global-route stage left in the database.
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
set handle [open $report_dir/route_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
set antenna_nets [check_antennas -report_file $report_dir/route_antennas.rpt]
puts "Detailed route: $markers violations, $antenna_nets nets with antenna violations"

# The router's patches are lost once parasitics are extracted, so the database
# and the DEF are written first.
write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def
