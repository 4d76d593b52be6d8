# Clock-tree stage: trees for clk and mgmt_clk, SRAM clock pins on the register tree, repair at both corners
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/scan.tcl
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

# Port registers by their pins
# The placer left some port registers far from their pins (run 4: the
# feedthrough input register of xlt_ft_data[85] missed its 350 ps budget by
# 19 ps). A register that alone takes an input from its port buffer, or alone
# drives an output's port buffer, is moved onto the buffer before the tree is
# built, and legalization puts it beside it.
set moved 0
set farthest 0.0
set port_registers {}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $port_register_skip [$bterm getName]] >= 0} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set buffer ""
  set register ""
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set buffer [[lindex $loads 0] getInst]
    set inner [[$buffer findITerm Y] getNet]
    set loads [lmap iterm [$inner getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} continue
    set register [[lindex $loads 0] getInst]
  } else {
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1 || ![string match BUF* [[[[lindex $drivers 0] getInst] getMaster] getName]]} continue
    set buffer [[lindex $drivers 0] getInst]
    set inner [[$buffer findITerm A] getNet]
    set iterms [$inner getITerms]
    if {[llength $iterms] != 2} continue
    foreach iterm $iterms {
      if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "QN"} {
        set register [$iterm getInst]
      }
    }
    if {$register eq ""} continue
  }
  if {![regexp {^(SDF|DFF)} [[$register getMaster] getName]]} continue
  lappend port_registers $register
  lassign [$buffer getLocation] x y
  lassign [$register getLocation] register_x register_y
  set distance [expr {(abs($x - $register_x) + abs($y - $register_y)) / $dbu}]
  if {$distance < $port_register_reach} continue
  $register setLocation $x $y
  incr moved
  set farthest [expr {max($farthest, $distance)}]
}
detailed_placement
puts [format "Port registers: %d moved to their port buffers, the farthest from %.1f um" $moved $farthest]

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

# Sibling leaves merged
# The tree builder clusters the registers of a clock net only from 200 of
# them, so the tree of each smaller gated clock ends in leaves of about ten
# registers: in run 25 a walk-queue gate's 140 registers had 16 leaf buffers
# and 13 dummy loads. Leaves of one parent are merged two at a time, nearest
# first, while a leaf keeps within the cluster size and diameter that the
# builder uses elsewhere. A merged leaf loses its dummy loads, and the leaf
# balance below evens out the arrivals that change.
proc clock_leaf_info {driver} {
  set net [[$driver findITerm Y] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set sinks {}
  set dummies {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clkload* [$inst getName]]} {
      lappend dummies $inst
    } elseif {[regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
      lappend sinks $iterm
    } else {
      return {}
    }
  }
  if {[llength $sinks] == 0} {
    return {}
  }
  set x0 1e18
  set y0 1e18
  set x1 -1e18
  set y1 -1e18
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  return [list $driver $net $sinks $dummies [list $x0 $y0 $x1 $y1]]
}

set siblings [dict create]
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
  set leaf [clock_leaf_info $inst]
  if {$leaf eq {}} continue
  set parent [[$inst findITerm A] getNet]
  if {$parent eq "NULL"} continue
  dict lappend siblings $parent $leaf
}
set merged 0
set dummies_removed 0
set diameter_dbu [expr {$clock_cluster_diameter * $dbu}]
dict for {parent leaves} $siblings {
  while {[llength $leaves] > 1} {
    set best ""
    set best_span 1e18
    for {set i 0} {$i < [llength $leaves]} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $leaves]} {incr j} {
        lassign [lindex $leaves $i] - - sinks_i - box_i
        lassign [lindex $leaves $j] - - sinks_j - box_j
        if {[llength $sinks_i] + [llength $sinks_j] > $clock_cluster_size} continue
        set span [expr {max(max([lindex $box_i 2], [lindex $box_j 2]) - min([lindex $box_i 0], [lindex $box_j 0]),
                            max([lindex $box_i 3], [lindex $box_j 3]) - min([lindex $box_i 1], [lindex $box_j 1]))}]
        if {$span > $diameter_dbu || $span >= $best_span} continue
        set best [list $i $j]
        set best_span $span
      }
    }
    if {$best eq ""} break
    lassign $best i j
    lassign [lindex $leaves $i] driver_i net_i sinks_i dummies_i
    lassign [lindex $leaves $j] driver_j net_j sinks_j dummies_j
    foreach iterm $sinks_j {
      $iterm disconnect
      $iterm connect $net_i
    }
    foreach dummy [concat $dummies_i $dummies_j] {
      odb::dbInst_destroy $dummy
      incr dummies_removed
    }
    odb::dbInst_destroy $driver_j
    odb::dbNet_destroy $net_j
    incr merged
    set leaves [lreplace $leaves $j $j]
    lset leaves $i [clock_leaf_info $driver_i]
  }
}
puts "Clock tree: $merged leaves merged into their siblings, $dummies_removed dummy loads removed"

# SRAM clock pins on the register tree
# An SRAM clock pin loads a leaf as much as about fifty flops, which made its
# leaf the slowest of the tree. Each SRAM pin therefore gets a tree buffer of
# its own, driven from a net above the nearest flop leaf. How far above sets
# the SRAM's useful skew (macro_clock_lift in the block's clock settings).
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

set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc clock_arrival {inst} {
  return [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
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
set macro_hangs {}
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

  # The tree net above the leaf whose arrival comes nearest to giving the SRAM
  # its lead over the leaf
  set target [expr {[clock_arrival $nearest] - $macro_clock_lead - $macro_clock_buffer_delay}]
  set net [[$nearest findITerm A] getNet]
  set parent_net $net
  set best_error 1e18
  while {1} {
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
    set error [expr {abs([clock_arrival $driver] - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set parent_net $net
    }
    set net [[$driver findITerm A] getNet]
  }
  lappend macro_hangs [list $iterm $parent_net $x $y [$nearest getName] [clock_arrival $nearest]]
}

# The tree is edited only once every arrival has been read, because the
# timer cannot be queried between an inserted buffer and new parasitics, and
# the buffers go in on fresh parasitics of the new connections.
foreach hang $macro_hangs {
  [lindex $hang 0] connect [lindex $hang 1]
}
estimate_parasitics -placement
foreach hang $macro_hangs {
  lassign $hang iterm parent_net x y leaf leaf_arrival
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  insert_buffer -load_pins [get_pins $pin_name] -buffer_cell $clock_buffer \
    -buffer_name clkbuf_macro_$macro_buffer_count -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
  incr macro_buffer_count
  puts [format "Clock tree: %s beside leaf %s (%.0f ps), from %s" $pin_name $leaf $leaf_arrival [$parent_net getName]]
}

# Leaf drivers beside their registers
# The tree builder left some leaf buffers up to 60 um from their registers
# (run 11), which put up to 81 ps of slew on 140 clock pins at TT against 60
# (placement estimate). Moving every leaf buffer that sits more than the reach
# from its registers' centroid onto it (143 buffers) left none over 60 and the
# worst at 51 ps, with the same slack after repair. SRAM leaves keep their
# buffer at the macro's pin.
set leaf_nets [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set net [get_nets -of_objects $pin]
  if {$net ne ""} {
    dict set leaf_nets [sta::sta_to_db_net $net] 1
  }
}
set pulled 0
foreach net [dict keys $leaf_nets] {
  set driver "NULL"
  set xs {}
  set ys {}
  set macro 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    if {[[$iterm getInst] isBlock]} {
      set macro 1
    }
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {$macro || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [$driver getLocation] driver_x driver_y
  if {(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu <= $clock_leaf_reach} continue
  $driver setLocation $x $y
  incr pulled
}
puts "Clock tree: $pulled leaf buffers moved to their registers"

# Leaves balanced to the mean arrival
# Sign-off holds the registers on port paths to the mean register arrival, and
# the port budgets count from it. The tree builder balances gated branches
# against free ones only coarsely: in run 7 the clk tree spanned 181 ps, and
# 5,573 registers arrived more than 20 ps ahead of the mean, most behind the
# walker's clock gates, which cost hold buffers and setup on their paths. Each
# round reads every register's arrival midway between early and late at the
# slow corner (as the port budgets do), averages it per leaf, and puts one
# buffer ahead of the driver of every leaf whose registers arrive on average
# more than the window ahead of the mean. Late leaves are left as they are.
# Arrivals are all read before the tree is edited, because the timer cannot be
# queried between an inserted buffer and new parasitics.
proc clock_leaf_arrivals {clock corner} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all $clock]} {
    fail "no register arrivals on $clock"
  }
  set leaves [dict create]
  set registers [dict create]
  dict for {pin corners} [dict get $all $clock] {
    if {![dict exists $corners $corner]} continue
    set arrival [sta::time_sta_ui [dict get $corners $corner]]
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend leaves [$iterm getNet] $arrival
    dict set registers [$iterm getInst] $arrival
  }
  return [list $leaves $registers]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set balance_total 0
foreach clock {clk mgmt_clk} {
  for {set round 0} {1} {incr round} {
    lassign [clock_leaf_arrivals $clock slow] leaves registers
    set values [dict values $registers]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set early 0
    set late 0
    foreach arrival $values {
      if {$arrival < $mean - $clock_balance_window} {
        incr early
      } elseif {$arrival > $mean + $clock_balance_window} {
        incr late
      }
    }
    set early_drivers {}
    dict for {net arrivals} $leaves {
      set average [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      if {$average >= $mean - $clock_balance_window} continue
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} continue
      set input "NULL"
      foreach pin {A CLK} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL"} break
      }
      if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
      lappend early_drivers [list $driver $input]
    }
    puts [format "Clock balance: %s round %d, %d leaves, mean arrival %.1f ps, %d registers more than %.0f ps early and %d late, %d early leaves" \
      $clock $round [dict size $leaves] $mean $early $clock_balance_window $late [llength $early_drivers]]
    if {$round >= $clock_balance_rounds || [llength $early_drivers] == 0} break
    set added 0
    foreach entry $early_drivers {
      lassign $entry driver input
      lassign [$driver getLocation] x y
      insert_buffer -load_pins [get_pins [$driver getName]/[[$input getMTerm] getName]] -buffer_cell $clock_balance_buffer \
        -buffer_name clkbuf_balance_${clock}_${round}_$added -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
      incr added
    }
    incr balance_total $added
    estimate_parasitics -placement
  }

  # Port registers against the mean
  set early 0
  set late 0
  set count 0
  foreach register [lsort -unique $port_registers] {
    if {![dict exists $registers $register]} continue
    incr count
    set offset [expr {[dict get $registers $register] - $mean}]
    if {$offset < -$clock_balance_window} {
      incr early
    } elseif {$offset > $clock_balance_window} {
      incr late
    }
  }
  puts [format "Port registers: %d on %s, %d more than %.0f ps early and %d late against the mean of %.1f ps" \
    $count $clock $early $clock_balance_window $late $mean]
}
puts "Clock balance: $balance_total buffers"

# Scan chains by clock leaf, once the leaves are balanced
scan_restitch_by_leaf $build_dir/scan_chains.txt $build_dir/scan_chains_cts.txt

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
global_connect

# Mirroring, checks and reports in a fresh session (mirror.tcl)
write_db $build_dir/4_cts_legal.odb
