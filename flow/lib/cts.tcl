# Clock-tree stage: trees for clk and mgmt_clk, SRAM clock pins on the register tree, repair at both corners
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/checks.tcl
source $block_dir/clock.tcl

load_design $build_dir/3_place.odb
set_dont_use_cells
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set clock_net [[$block findBTerm clk] getNet]

# Scan enable fanout
# repair_design leaves a net under case analysis alone, so scan_en is freed
# while its fanout of every scan flop gets its buffer tree, and held again.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# SRAM clock pins off the tree
# Left on clk, the SRAMs go on the tree builder's macro tree, which is balanced
# against the flops only coarsely. They are hung on the register tree once it
# is built.
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}
puts "Clock tree: [llength $macro_clock_pins] SRAM clock pins taken off clk"

# Clock trees
# The tree's nets get no non-default rule, because repair_timing after the tree
# can stop with ODB-0445 on such nets.
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets -apply_ndr none

# SRAM clock pins on the register tree
# An SRAM clock pin loads a leaf as much as about fifty flops, which made its
# leaf the slowest of the tree. Each SRAM pin therefore gets a tree buffer of
# its own, driven from the net above the nearest flop leaf, so that it sits at
# the leaves' depth.
proc clock_leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set has_sink 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        set has_sink 1
      }
    }
    if {$has_sink} {
      lappend leaves $net
    }
  }
  return $leaves
}

set leaf_drivers {}
foreach net [clock_leaf_nets $clock_net] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend leaf_drivers [list [$iterm getInst] {*}[[$iterm getInst] getLocation]]
    }
  }
}
set macro_buffer_count 0
foreach iterm $macro_clock_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best 1e18
  foreach entry $leaf_drivers {
    lassign $entry driver leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $driver
    }
  }
  set parent_net [[$nearest findITerm A] getNet]
  $iterm connect $parent_net
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  insert_buffer -load_pins [get_pins $pin_name] -buffer_cell $clock_buffer \
    -buffer_name clkbuf_macro_$macro_buffer_count -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
  incr macro_buffer_count
  puts [format "Clock tree: %s beside leaf %s, from %s" $pin_name [$nearest getName] [$parent_net getName]]
}

# Legalize the tree
# Clocks are propagated before the wires are estimated, because an ideal
# clock net gets no parasitics and its tree would then look faster than it is.
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# Port budgets against the built tree
# The constraints are read again so that the port delays take the mean
# register arrival as their reference.
set ::clock_tree_built 1
read_sdc $block_dir/func.sdc
set_propagated_clock [all_clocks]

# Tree figures
report_cts -out_file $report_dir/cts_tree.rpt
# report_clock_skew fails on -clocks in this build, so every clock is reported.
foreach corner $corners {
  puts "Clock tree at corner $corner"
  report_clock_latency -scenes $corner -include_internal_latency -digits 1
  report_clock_skew -setup -scenes $corner -include_internal_latency -digits 1
  report_clock_skew -hold -scenes $corner -include_internal_latency -digits 1
}

foreach corner $corners {
  puts [format "Corner %s before repair: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}

# Setup, then hold, at every loaded corner
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
set hold_lib_cells {}
foreach cell $hold_cells {
  lappend hold_lib_cells {*}[get_lib_cells */${cell}_ASAP7_75t_*]
}
unset_dont_use $hold_lib_cells
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100
set_dont_use $hold_lib_cells
detailed_placement
optimize_mirroring
global_connect

# Checks
check_placement -verbose -report_file_name $report_dir/cts_check_placement.rpt
check_macros
check_supply_pins
check_constraints cts

# Reports
estimate_parasitics -placement
foreach corner $corners {
  puts [format "Corner %s after repair: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/cts_hold.rpt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area
report_cell_usage -file $report_dir/cts_cells.rpt
report_vt_mix

write_db $build_dir/4_cts.odb
