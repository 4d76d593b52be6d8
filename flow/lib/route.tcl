# Global-route stage: global route, repair on its parasitics, antennas
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/checks.tcl
source $block_dir/clock.tcl
source $block_dir/route.tcl

load_design $build_dir/4_cts.odb
set_dont_use_cells
set_propagated_clock [all_clocks]

# Global route
# Signals stay on M2 to M7 and clock nets on M5 to M7 (set_routing_and_rc).
# On the placed database the stock reserve of 25% on every layer left about
# 2,500 overflows, all in the macro row: over the DC tag column and in the
# strip below it, where the SRAMs block M1 to M4, and over the PC columns.
# M5 and M6 are the only layers left there and use 10% and 24% of their tracks
# overall, so they keep no reserve, and the other layers keep 10%.
set_global_routing_layer_adjustment M2-M4 0.10
set_global_routing_layer_adjustment M5-M6 0.0
set_global_routing_layer_adjustment M7 0.10
global_route -congestion_iterations 50 -congestion_report_file $report_dir/route_congestion.rpt -verbose

# Port budgets against the built tree, on global-route wires
set_routing_and_rc $route_capacitance_scale
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $block_dir/func.sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
  puts [format "Corner %s at global route: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}

# Setup repair on global-route parasitics
# In run 14, 363 pins on long nets came out over the slew limit once routed,
# so slew and capacitance are repaired here with a margin. The scan enable is
# freed for it, since repair_design leaves nets under case analysis alone.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $route_electrical_margin -cap_margin $route_electrical_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
repair_timing -setup -setup_margin $route_size_margin -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal
foreach corner $corners {
  puts [format "Corner %s after setup repair: setup wns %.1f tns %.1f" $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max]]
}

# Hold repair on placement parasitics
# On global-route parasitics the hold repair of 730 endpoints had not finished
# its first ten iterations in 12 minutes. Hold paths here are short and local,
# so placement estimates serve. The router's incremental mode is opened first
# so that it records the new nets, and legalization crashed in it otherwise.
global_route -start_incremental
estimate_parasitics -placement
set hold_lib_cells {}
foreach cell $hold_cells {
  lappend hold_lib_cells {*}[get_lib_cells */${cell}_ASAP7_75t_*]
}
unset_dont_use $hold_lib_cells
repair_timing -hold -setup_margin $route_hold_setup_margin -hold_margin $route_hold_margin -repair_tns 100
set_dont_use $hold_lib_cells
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt

# Hold again on global-route parasitics, with the SRAM inputs padded
# The placement estimate leaves few endpoints for this pass. The SRAM clock
# pins take more hold uncertainty than the constraints give the clock.
estimate_parasitics -global_routing
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {clk wclk rclk} {
    if {[$inst findITerm $name] ne "NULL"} {
      lappend macro_clock_pins [get_pins [$inst getName]/$name]
    }
  }
}
if {[llength $macro_clock_pins] != 19} {
  fail "found [llength $macro_clock_pins] SRAM clock pins, not 19"
}
# A pin's uncertainty replaces its clock's for setup as well, so both are set.
set handle [open $block_dir/func.sdc]
set constraints [read $handle]
close $handle
foreach check {setup hold} {
  if {![regexp -line "^set_clock_uncertainty -$check (\\S+) \\\[all_clocks\\\]" $constraints -> clock_uncertainty($check)]} {
    fail "no $check uncertainty on all clocks in the constraints"
  }
}
set_clock_uncertainty -setup $clock_uncertainty(setup) $macro_clock_pins
set_clock_uncertainty -hold [expr {$clock_uncertainty(hold) + $macro_route_hold_extra}] $macro_clock_pins
unset_dont_use $hold_lib_cells
repair_timing -hold -setup_margin $route_hold_setup_margin -hold_margin $route_hold_margin -repair_tns 100
set_dont_use $hold_lib_cells

# Delay cells on port paths
# A hold path from an input port that is short of the margin at either corner
# takes a delay cell at one of its load pins, the endpoint's first and then
# back towards the port, at the first pin where every setup path through the
# new cell keeps the margin that the setup repair works to. Hold repair only
# pads the endpoint, which on these registers also slows their setup paths
# from the other north inputs. The new nets have no global route yet, so they
# are timed on placement estimates, and each pin's setup and each endpoint's
# hold are read against the difference between the two estimates before any
# cell went in. Without it, run 20's cells passed on placement estimates and
# left -40.1 ps of setup from xlt_gst_req_ready at global route.
set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set inputs {}
foreach port [get_ports -filter "direction==input"] {
  if {[get_full_name $port] ni $port_register_skip} {
    lappend inputs $port
  }
}
# remove_buffers left such a cell in place in a trial, and with an empty
# list it removes every buffer, so a rejected cell is taken out here.
proc undo_delay_cell {buffer} {
  set inst [sta::sta_to_db_inst $buffer]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  if {[llength [$output_net getBTerms]] > 0} {
    fail "delay cell [$inst getName] drives a port"
  }
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}
proc endpoint_hold {endpoint} {
  set path_end [lindex [find_timing_paths -to $endpoint -path_delay min -group_path_count 1] 0]
  return [expr {$path_end eq "" ? 1e9 : [get_property $path_end slack]}]
}
proc pin_setup {pin} {
  set path_end [lindex [find_timing_paths -through $pin -path_delay max -group_path_count 1] 0]
  return [expr {$path_end eq "" ? 1e9 : [get_property $path_end slack]}]
}

# Targets on global-route parasitics
# path ends do not outlive a change of the netlist, but pins do
set targets {}
foreach path_end [find_timing_paths -from $inputs -path_delay min -group_path_count 1000 -slack_max $port_hold_margin -sort_by_slack] {
  set load_pins {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "input"} {
      set load_pins [linsert $load_pins 0 $pin]
    }
  }
  lappend targets [list [get_property $path_end endpoint] $load_pins]
}
set routed_hold [dict create]
set routed_setup [dict create]
foreach target $targets {
  lassign $target endpoint load_pins
  dict set routed_hold $endpoint [endpoint_hold $endpoint]
  foreach pin $load_pins {
    if {![dict exists $routed_setup $pin]} {
      dict set routed_setup $pin [pin_setup $pin]
    }
  }
}

# Differences to placement estimates
global_route -start_incremental
estimate_parasitics -placement
set hold_offset [dict create]
set setup_offset [dict create]
dict for {endpoint slack} $routed_hold {
  dict set hold_offset $endpoint [expr {[endpoint_hold $endpoint] - $slack}]
}
dict for {pin slack} $routed_setup {
  dict set setup_offset $pin [expr {[pin_setup $pin] - $slack}]
}

set port_hold_count 0
set port_hold_tries 0
set port_hold_left 0
foreach target $targets {
  lassign $target endpoint load_pins
  for {set added 0} {$added < $port_hold_cells_max} {incr added} {
    set before [expr {[endpoint_hold $endpoint] - [dict get $hold_offset $endpoint]}]
    if {$before >= $port_hold_margin} break
    set kept 0
    foreach pin $load_pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      insert_buffer -load_pins $pin -buffer_cell $port_hold_cell -buffer_name port_hold_${port_hold_tries}_ \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
      # the tool appends a number to the name it is given
      set buffer [get_cells port_hold_${port_hold_tries}_*]
      incr port_hold_tries
      if {[llength $buffer] != 1} {
        fail "found [llength $buffer] delay cells for one insertion"
      }
      set setup [expr {[pin_setup [get_pins -of_objects $buffer -filter "direction==output"]] - [dict get $setup_offset $pin]}]
      set after [expr {[endpoint_hold $endpoint] - [dict get $hold_offset $endpoint]}]
      if {$setup >= $route_size_margin && $after > $before} {
        puts [format "Port hold: %s from %.1f to %.1f ps, delay cell at %s, setup through it %.1f ps" \
          [get_full_name $endpoint] $before $after [get_full_name $pin] $setup]
        incr port_hold_count
        set kept 1
        break
      }
      undo_delay_cell $buffer
      if {[llength [get_cells -quiet port_hold_[expr {$port_hold_tries - 1}]_*]] != 0} {
        fail "a rejected delay cell is still in the netlist"
      }
    }
    if {!$kept} {
      puts [format "Port hold: %s keeps %.1f ps, no load pin on its path takes a delay cell within the setup margin" \
        [get_full_name $endpoint] $before]
      incr port_hold_left
      break
    }
  }
}
puts "Port hold: $port_hold_count delay cells on [llength $targets] port paths, $port_hold_left left short of the margin"

# The router's incremental mode was opened before the delay cells, so that it
# records their nets; legalization in it crashed otherwise (run 20).
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_hold.rpt
global_connect

# Figures with the constraints' own uncertainty
unset_clock_uncertainty -setup -hold $macro_clock_pins
estimate_parasitics -global_routing
set setup_floor 0.0
set hold_floor 0.0
foreach corner $corners {
  set setup_wns [sta::worst_slack -scene $corner -max]
  set hold_wns [sta::worst_slack -scene $corner -min]
  puts [format "Corner %s after global-route repair: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $corner \
    $setup_wns [sta::total_negative_slack -scene $corner -max] $hold_wns [sta::total_negative_slack -scene $corner -min]]
  set setup_floor [expr {min($setup_floor, $setup_wns)}]
  set hold_floor [expr {min($hold_floor, $hold_wns)}]
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/grt_hold.rpt

# Detailed routing takes most of the run, so it starts only on a global route
# that is within reach of timing closure at every corner. With the scaled wire
# capacitance the figures here are those of the extracted database: run 16's
# global route read -52.1 ps and -922.8 ps in all after repair, where run 14
# read -54.4 ps and -923.6 ps routed and extracted. What is left is clock skew
# into and out of gated registers and logic depth, which routing does not
# change, so a run goes on to the ECO and sign-off within 60 ps.
set route_slack_limit -60.0
if {$setup_floor < $route_slack_limit || $hold_floor < $route_slack_limit} {
  write_db $build_dir/5_grt.odb
  fail [format "timing at global route is %.1f ps setup and %.1f ps hold, below %.1f ps" $setup_floor $hold_floor $route_slack_limit]
}

# Antennas
# The technology LEF has no antenna rules and the library has no diode, so
# the check is expected to pass and the repair can only add jumpers.
set antenna_nets [check_antennas -report_file $report_dir/grt_antennas.rpt]
if {$antenna_nets > 0} {
  repair_antennas -jumper_only
  check_placement
}
write_db $build_dir/5_grt.odb
