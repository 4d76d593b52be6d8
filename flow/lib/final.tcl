# Final stage: fill, supply connections, database, DEF and netlist
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/checks.tcl

load_design $build_dir/5_eco.odb

# Fill
# Decap cells placed after routing can break the spacing to the wires, so
# the gaps get plain fill only.
set fill_cells {}
foreach vt $vt_list {
  foreach cell {FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_[vt_tag $vt]
  }
}
filler_placement $fill_cells
check_placement -verbose -report_file_name $report_dir/final_check_placement.rpt
global_connect

# Checks
check_macros
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/final_grid_$net.rpt
}
report_design_area
report_cell_usage -file $report_dir/final_cells.rpt
report_vt_mix

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# Timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final.spef
}
set ::clock_tree_built 1
# Port budgets as in a session of one corner (budgets.tcl)
source $flow_dir/lib/budgets.tcl
read_sdc $block_dir/func.sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
  puts [format "Corner %s final: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/final_hold.rpt
foreach corner $corners {
  puts "Clock tree at corner $corner"
  report_clock_latency -scenes $corner -include_internal_latency -digits 1
  report_clock_skew -hold -scenes $corner -include_internal_latency -digits 1
}
