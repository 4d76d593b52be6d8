# Threshold swaps on the ECO's database, timed on its own extraction
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/checks.tcl
source $block_dir/clock.tcl

read_db $build_dir/5_eco_route.odb
set_dont_use_cells
set_routing_and_rc
set block [ord::get_db_block]
foreach corner $corners {
  read_spef -corner $corner $build_dir/5_eco_route.spef
}
set ::clock_tree_built 1
# Port budgets as in a session of one corner (budgets.tcl)
source $flow_dir/lib/budgets.tcl
read_sdc $block_dir/func.sdc
set_propagated_clock [all_clocks]

proc slack_floors {label} {
  global corners
  set setup_floor 0.0
  set hold_floor 0.0
  foreach corner $corners {
    set setup_wns [sta::worst_slack -scene $corner -max]
    set hold_wns [sta::worst_slack -scene $corner -min]
    puts [format "Corner %s %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $corner $label \
      $setup_wns [sta::total_negative_slack -scene $corner -max] $hold_wns [sta::total_negative_slack -scene $corner -min]]
    set setup_floor [expr {min($setup_floor, $setup_wns)}]
    set hold_floor [expr {min($hold_floor, $hold_wns)}]
  }
  return [list $setup_floor $hold_floor]
}

lassign [slack_floors "before swaps"] setup_floor rerouted_hold_floor
set rerouted_unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr rerouted_unrouted
  }
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/eco_rerouted_setup.rpt
unset_case_analysis [get_ports scan_en]
set rerouted_electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set_case_analysis 0 [get_ports scan_en]
puts "ECO: $rerouted_electrical slew and capacitance violations before the swaps"
if {$::env(ECO_REPAIR) == 0} {
  puts "ECO: no threshold swaps"
  write_db $build_dir/5_eco.odb
  exit 0
}
# A database that meets setup, hold and slew gets only the bus stage swaps below
set swaps_needed [expr {$setup_floor < 0.0 || $rerouted_hold_floor < 0.0 || $rerouted_electrical > 0}]

# Setup by threshold swaps alone
# In run 16 the ECO's repair read +8.8 ps before its full reroute and the
# extraction after it -28.8 ps, on port paths through its new hold buffers,
# which it had timed without wires. The threshold flavours of a cell share its
# footprint and pins, so a swap keeps every wire as routed. The resizer's own
# swaps are not used here: they report to the global router, which then drops
# the routed wires of every net at a swapped cell (run 17: 73 nets).
set faster {R L L SL}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
proc path_insts {path_end} {
  global block
  set insts {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    # the database's own instance: its name escapes the brackets that the
    # timer's name shows, so a search by name misses every bus flop
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst ne "NULL" && [lsearch -exact $insts $inst] < 0} {
      lappend insts $inst
    }
  }
  return $insts
}
proc worst_hold {} {
  global corners
  set worst 1e9
  foreach corner $corners {
    set worst [expr {min($worst, [sta::worst_slack -scene $corner -min])}]
  }
  return $worst
}

# Hold guard
# In the release check of 1.2 the sign-off read -0.9 ps of hold at FF on a
# port path after the setup swaps. A round of swaps that takes hold
# below the guard (or below its figure before the swaps, if that is lower)
# gives back the swaps on the paths under it, and those cells are not swapped
# again. The guard covers the difference between the flow's extraction and
# the sign-off's, which read hold 1.6 ps apart in run 19.
set swap_margin 5.0
set hold_guard 3.0
# the corner floors above stop at zero, so the hold figure is read again here
set hold_limit [expr {min($hold_guard, [worst_hold])}]
set held {}
set swapped {}
set given_back 0
for {set round 0} {$round < 300} {incr round} {
  set path_end [lindex [find_timing_paths -path_delay max -scene slow -group_path_count 1 -sort_by_slack] 0]
  if {$path_end eq ""} break
  set slack [get_property $path_end slack]
  if {$slack >= $swap_margin || !$swaps_needed} break
  set round_swaps {}
  foreach inst [path_insts $path_end] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|DLL|DHL|ICG)} $name] || [lsearch -exact $held $inst] >= 0} continue
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem vt] || ![dict exists $faster $vt]} continue
    set master [[ord::get_db] findMaster $stem[dict get $faster $vt]]
    if {$master eq "NULL"} continue
    lappend round_swaps [list $inst [$inst getMaster]]
    $inst swapMaster $master
  }
  if {$round_swaps eq {}} {
    puts [format "ECO: worst setup path at %.1f ps has no cell left to swap" $slack]
    break
  }
  if {[worst_hold] < $hold_limit} {
    set under {}
    foreach corner $corners {
      foreach hold_path [find_timing_paths -path_delay min -scene $corner -group_path_count 100 -slack_max $hold_limit] {
        lappend under {*}[path_insts $hold_path]
      }
    }
    foreach entry $round_swaps {
      lassign $entry inst old
      if {[lsearch -exact $under $inst] >= 0} {
        $inst swapMaster $old
        lappend held $inst
        incr given_back
      }
    }
    if {[worst_hold] < $hold_limit} {
      foreach entry $round_swaps {
        lassign $entry inst old
        if {[$inst getMaster] ne $old} {
          $inst swapMaster $old
          lappend held $inst
          incr given_back
        }
      }
    }
  }
  foreach entry $round_swaps {
    lassign $entry inst old
    if {[$inst getMaster] ne $old && [lsearch -exact $swapped $inst] < 0} {
      lappend swapped $inst
    }
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    fail "instance $name appeared in the threshold swaps"
  }
  set old [dict get $masters $name]
  if {[$old getWidth] != [[$inst getMaster] getWidth] || [$old getHeight] != [[$inst getMaster] getHeight]} {
    fail "instance $name changed footprint from [$old getName] to [[$inst getMaster] getName]"
  }
}
puts [format "ECO: %d threshold swaps in %d rounds, %d given back at the hold guard of %.1f ps" \
  [llength $swapped] $round $given_back $hold_limit]
lassign [slack_floors "after threshold swaps"] setup_floor hold_floor

# Hold by threshold swaps one step slower
# Run 18's rerouted database missed hold at FF by 0.1 ps on one path (a flop
# to a flop of the MRIF tracker through one inverter, with 80 ps of clock skew
# between them), before any setup swap. A cell on the worst hold path, the
# data path's cells first and then its launching flop, takes the next slower
# threshold (SLVT to LVT to RVT); the swap is kept only if the path's hold
# slack improves and setup at every corner stays at least at the smaller of
# the swap margin and its figure before. Slowing the capturing flop is not
# tried, since that can raise its hold time.
set slower {SL L L R}
set hold_target $hold_guard
proc endpoint_hold_slack {endpoint} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay min -to $endpoint -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
set hold_swaps 0
for {set round 0} {$round < 50} {incr round} {
  set path_end [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
  if {$path_end eq ""} break
  set slack [get_property $path_end slack]
  if {$slack >= $hold_target || !$swaps_needed} break
  # the path end does not outlive a swap; its endpoint pin, on the capturing
  # flop that is never swapped, does
  set endpoint [get_property $path_end endpoint]
  set insts [path_insts $path_end]
  # the capturing flop is the path's last cell; the launching flop, if any, its first
  set insts [lrange $insts 0 end-1]
  set comb {}
  set launch {}
  foreach inst $insts {
    if {[regexp {^(SDF|DFF|DLL|DHL|ICG)} [[$inst getMaster] getName]]} {
      lappend launch $inst
    } else {
      lappend comb $inst
    }
  }
  set before_setup 1e9
  foreach corner $corners {
    set before_setup [expr {min($before_setup, [sta::worst_slack -scene $corner -max])}]
  }
  set setup_guard [expr {min($swap_margin, $before_setup)}]
  set kept 0
  foreach inst [concat $comb $launch] {
    set old [$inst getMaster]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$old getName] -> stem vt] || ![dict exists $slower $vt]} continue
    set master [[ord::get_db] findMaster $stem[dict get $slower $vt]]
    if {$master eq "NULL"} continue
    $inst swapMaster $master
    set after_setup 1e9
    foreach corner $corners {
      set after_setup [expr {min($after_setup, [sta::worst_slack -scene $corner -max])}]
    }
    set after_hold [endpoint_hold_slack $endpoint]
    if {$after_hold >= 1e9} {
      fail "no hold path to [get_full_name $endpoint] after a swap"
    }
    if {$after_hold > $slack && $after_setup >= $setup_guard} {
      puts [format "ECO: hold %s from %s to %s, endpoint hold %.1f to %.1f ps, setup floor %.1f ps" \
        [$inst getName] [$old getName] [$master getName] $slack $after_hold $after_setup]
      if {[lsearch -exact $swapped $inst] < 0} {
        lappend swapped $inst
      }
      incr hold_swaps
      set kept 1
      break
    }
    $inst swapMaster $old
  }
  if {!$kept} {
    puts [format "ECO: worst hold path at %.1f ps has no cell left to slow" $slack]
    break
  }
}
puts "ECO: $hold_swaps threshold swaps for hold"
foreach inst [$block getInsts] {
  set old [dict get $masters [$inst getName]]
  if {[$old getWidth] != [[$inst getMaster] getWidth] || [$old getHeight] != [[$inst getMaster] getHeight]} {
    fail "instance [$inst getName] changed footprint from [$old getName] to [[$inst getMaster] getName]"
  }
}
lassign [slack_floors "after hold swaps"] setup_floor hold_floor

# Slew by threshold swaps of the driver one step faster
# Run 18's sign-off found 4 pins over 0.32 ns at SS (worst 0.327 ns) on two
# nets of about 24 fF, each driven by an LVT scan flop over about 100 um,
# which the ECO's repair before its reroute had left alone. The driver of a
# violating pin takes the next faster threshold, kept only if the net's pins
# leave the violators, hold stays at least at the smaller of its target and
# its figure before, and setup at least at the smaller of the swap margin and
# its figure before. scan_en is free while slew is read, as in the ECO's
# repair, and held at 0 while setup and hold are read.
proc slew_violators {} {
  unset_case_analysis [get_ports scan_en]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 4
  set text [sta::redirect_string_end]
  set count [sta::max_slew_violation_count]
  set_case_analysis 0 [get_ports scan_en]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  if {[llength $pins] != $count} {
    fail "read [llength $pins] slew violators from the report, the timer counts $count"
  }
  return $pins
}
set slew_swaps 0
set slew_left {}
for {set round 0} {$round < 50} {incr round} {
  set violators [slew_violators]
  if {$violators eq {}} break
  set drivers {}
  foreach name $violators {
    set net [get_nets -of_objects [get_pins $name]]
    foreach driver [get_pins -of_objects $net -filter "direction==output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {[lsearch -exact $drivers $inst] < 0} {
        lappend drivers $inst
      }
    }
  }
  set kept 0
  foreach inst $drivers {
    if {[lsearch -exact $slew_left $inst] >= 0} continue
    set old [$inst getMaster]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$old getName] -> stem vt] || ![dict exists $faster $vt]} {
      lappend slew_left $inst
      continue
    }
    set master [[ord::get_db] findMaster $stem[dict get $faster $vt]]
    if {$master eq "NULL"} {
      lappend slew_left $inst
      continue
    }
    set before_count [llength $violators]
    set hold_before 1e9
    set setup_before 1e9
    foreach corner $corners {
      set hold_before [expr {min($hold_before, [sta::worst_slack -scene $corner -min])}]
      set setup_before [expr {min($setup_before, [sta::worst_slack -scene $corner -max])}]
    }
    $inst swapMaster $master
    set hold_after 1e9
    set setup_after 1e9
    foreach corner $corners {
      set hold_after [expr {min($hold_after, [sta::worst_slack -scene $corner -min])}]
      set setup_after [expr {min($setup_after, [sta::worst_slack -scene $corner -max])}]
    }
    set after [slew_violators]
    if {[llength $after] < $before_count && $hold_after >= min($hold_target, $hold_before) \
        && $setup_after >= min($swap_margin, $setup_before)} {
      puts [format "ECO: slew %s from %s to %s, %d to %d pins over, hold floor %.1f ps, setup floor %.1f ps" \
        [$inst getName] [$old getName] [$master getName] $before_count [llength $after] $hold_after $setup_after]
      if {[lsearch -exact $swapped $inst] < 0} {
        lappend swapped $inst
      }
      incr slew_swaps
      set kept 1
      break
    }
    $inst swapMaster $old
    lappend slew_left $inst
  }
  if {!$kept} {
    puts "ECO: [llength $violators] pins over the slew limit with no driver left to swap"
    break
  }
}
unset_case_analysis [get_ports scan_en]
set slew_over [sta::max_slew_violation_count]
set cap_over [sta::max_capacitance_violation_count]
set_case_analysis 0 [get_ports scan_en]
if {$slew_over + $cap_over > 0} {
  puts "ECO: the database keeps slew or capacitance violations; the sign-off's electrical check will fail"
}
puts "ECO: $slew_swaps threshold swaps for slew, $slew_over pins over the slew limit and $cap_over over the capacitance limit left"
foreach inst [$block getInsts] {
  set old [dict get $masters [$inst getName]]
  if {[$old getWidth] != [[$inst getMaster] getWidth] || [$old getHeight] != [[$inst getMaster] getHeight]} {
    fail "instance [$inst getName] changed footprint from [$old getName] to [[$inst getMaster] getName]"
  }
}
lassign [slack_floors "after slew swaps"] setup_floor hold_floor

# Bus stages with coupling counted twice
# The Bus plan document times every bus stage again with each signal net's
# coupling counted twice, and the release fails on a stage below zero. Run
# 27's feedthrough input stage read +6.5 ps with coupling once and -3.2 ps
# twice, since the port's hold delay cells leave it little setup. The slow
# corner reads such a copy of the extraction here, and the cells of the worst
# path of a stage under the margin go one threshold faster. A round that takes
# hold at FF below its guard is given back, and those cells are held. At the
# end the slow corner reads the extraction again, and every one of these swaps
# is given back if setup or hold then falls below its floor.
source $flow_dir/lib/bus_stages.tcl
source $build_dir/eco_buses/stages.tcl
set bus_margin 2.0
set bus_dir $build_dir/eco_buses
write_clock_nets $bus_dir/clock_nets.txt
set coupled_spef $bus_dir/coupling_doubled.spef
set couplings [double_coupling $build_dir/5_eco_route.spef $coupled_spef $bus_dir/clock_nets.txt]
if {$couplings == 0} {
  fail "5_eco_route.spef has no coupling capacitors"
}
set bus_setup_before 1e9
set bus_hold_before 1e9
foreach corner $corners {
  set bus_setup_before [expr {min($bus_setup_before, [sta::worst_slack -scene $corner -max])}]
  set bus_hold_before [expr {min($bus_hold_before, [sta::worst_slack -scene $corner -min])}]
}
read_spef -corner slow $coupled_spef
file delete $coupled_spef
# Returns {bus index slack stage} of the worst stage. A path end lasts only
# until the timer's next search, so the caller searches the stage again.
proc worst_bus_stage {{print 0}} {
  global bus_stage_sets
  set worst ""
  dict for {bus stages} $bus_stage_sets {
    set index 0
    foreach stage $stages {
      set path_end [bus_stage_path {*}$stage]
      if {$path_end ne ""} {
        set slack [get_property $path_end slack]
        if {$print} {
          puts [format "ECO: bus %s stage %d with coupling counted twice %.1f ps" $bus $index $slack]
        }
        if {$worst eq "" || $slack < [lindex $worst 2]} {
          set worst [list $bus $index $slack $stage]
        }
      }
      incr index
    }
  }
  return $worst
}
set bus_hold_limit [expr {min($hold_target, [sta::worst_slack -scene fast -min])}]
set bus_swaps {}
set bus_held {}
set worst [worst_bus_stage 1]
if {$worst eq ""} {
  fail "no timed path on any bus stage"
}
puts [format "ECO: worst bus stage with coupling counted twice %s stage %d at %.1f ps" {*}[lrange $worst 0 2]]
for {set round 0} {$round < 100} {incr round} {
  lassign $worst bus index slack stage
  if {$slack >= $bus_margin} break
  set round_swaps {}
  foreach inst [path_insts [bus_stage_path {*}$stage]] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|DLL|DHL|ICG)} $name] || [lsearch -exact $bus_held $inst] >= 0} continue
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem vt] || ![dict exists $faster $vt]} continue
    set master [[ord::get_db] findMaster $stem[dict get $faster $vt]]
    if {$master eq "NULL"} continue
    lappend round_swaps [list $inst [$inst getMaster]]
    $inst swapMaster $master
  }
  if {$round_swaps eq {}} {
    puts [format "ECO: bus %s stage %d at %.1f ps with coupling counted twice has no cell left to swap" $bus $index $slack]
    break
  }
  if {[sta::worst_slack -scene fast -min] < $bus_hold_limit} {
    foreach entry $round_swaps {
      lassign $entry inst old
      $inst swapMaster $old
      lappend bus_held $inst
    }
  } else {
    lappend bus_swaps {*}$round_swaps
  }
  set worst [worst_bus_stage]
}
puts [format "ECO: %d threshold swaps on bus stages in %d rounds, worst stage with coupling counted twice %s stage %d at %.1f ps" \
  [llength $bus_swaps] $round {*}[lrange $worst 0 2]]
read_spef -corner slow $build_dir/5_eco_route.spef
set bus_setup_after 1e9
set bus_hold_after 1e9
foreach corner $corners {
  set bus_setup_after [expr {min($bus_setup_after, [sta::worst_slack -scene $corner -max])}]
  set bus_hold_after [expr {min($bus_hold_after, [sta::worst_slack -scene $corner -min])}]
}
if {$bus_swaps ne {} && ($bus_setup_after < min($swap_margin, $bus_setup_before) || $bus_hold_after < min($hold_target, $bus_hold_before))} {
  puts [format "ECO: bus swaps given back, setup %.1f ps and hold %.1f ps with coupling once" $bus_setup_after $bus_hold_after]
  foreach entry [lreverse $bus_swaps] {
    lassign $entry inst old
    $inst swapMaster $old
  }
  set bus_swaps {}
}
foreach entry $bus_swaps {
  set inst [lindex $entry 0]
  if {[lsearch -exact $swapped $inst] < 0} {
    lappend swapped $inst
  }
}
lassign [slack_floors "after bus swaps"] setup_floor hold_floor

# Every signal net keeps its routed wires
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
if {$unrouted != $rerouted_unrouted} {
  fail "the threshold swaps left [expr {$unrouted - $rerouted_unrouted}] more signal nets without wires"
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/eco_swap_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/eco_swap_hold.rpt
write_db $build_dir/5_eco.odb
