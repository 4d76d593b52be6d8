# Detailed route of the ECO stage, on the database that flow/lib/eco.tcl left
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/5_eco_grt.odb
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
set handle [open $report_dir/eco_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "ECO: detailed route left $markers violations"

write_db $build_dir/5_eco_route.odb
