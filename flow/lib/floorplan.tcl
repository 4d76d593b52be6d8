# Floorplan stage: die and rows, scan flops, macros and pins, taps, power grid
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/checks.tcl

read_verilog $build_dir/1_synth.v
link_design $design_name
read_sdc $block_dir/func.sdc

# Die and rows
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_and_rc

# Scan flops
scan_swap_flops

# One tie cell for each load. Synthesis shares one tie cell per constant, and
# run 9's sign-off read 14 ns of slew on the TIELOx1 that drove the 16 constant
# read-data bits across the core; placement puts each new tie beside its load.
foreach {tie_master tie_port} {TIELOx1 L TIEHIx1 H} {
  set tie_lib_pin [lindex [get_lib_pins */${tie_master}_ASAP7_75t_[vt_tag [lindex $vt_list 0]]/$tie_port] 0]
  if {$tie_lib_pin eq ""} {
    puts "FLOW-ERROR: no Liberty pin $tie_port of $tie_master"
    exit 1
  }
  repair_tie_fanout -separation 0 $tie_lib_pin
}

# Macros, pins and blockages
source $block_dir/floorplan.tcl

# Taps
set tap_cell TAPCELL_ASAP7_75t_[vt_tag [lindex $vt_list 0]]
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid
source $block_dir/pdn.tcl

# Checks
check_macros
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $report_dir/floorplan_grid_$net.rpt
}
check_constraints floorplan {/SI$}
report_cell_usage -file $report_dir/floorplan_cells.rpt
report_design_area

write_db $build_dir/2_floorplan.odb
