# ECO stage on the routed database: slew, capacitance and hold repair with an
# incremental route of the nets it changed; setup is left to threshold swaps
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/checks.tcl
source $block_dir/clock.tcl

load_design $build_dir/5_route.odb
set_dont_use_cells
set block [ord::get_db_block]

# Extracted parasitics, from their own session (flow/lib/extract.tcl)
foreach corner $corners {
  read_spef -corner $corner $build_dir/5_route.spef
}
set ::clock_tree_built 1
# Port budgets as in a session of one corner (budgets.tcl)
source $flow_dir/lib/budgets.tcl
read_sdc $block_dir/func.sdc
set_propagated_clock [all_clocks]

proc report_corners {label} {
  global corners
  set floor 0.0
  foreach corner $corners {
    set setup_wns [sta::worst_slack -scene $corner -max]
    set hold_wns [sta::worst_slack -scene $corner -min]
    puts [format "Corner %s %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $corner $label \
      $setup_wns [sta::total_negative_slack -scene $corner -max] $hold_wns [sta::total_negative_slack -scene $corner -min]]
    set floor [expr {min($floor, $setup_wns, $hold_wns)}]
  }
  return $floor
}

set floor [report_corners "routed"]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/eco_before_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/eco_before_hold.rpt
set hold_floor 0.0
foreach corner $corners {
  set hold_floor [expr {min($hold_floor, [sta::worst_slack -scene $corner -min])}]
}

# Slew and capacitance, with the scan enable's nets counted
unset_case_analysis [get_ports scan_en]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set_case_analysis 0 [get_ports scan_en]
puts "ECO: $electrical slew and capacitance violations on extracted wires"

# Clock leaves over the slew target at TT (flow/lib/eco_clock.tcl)
set clock_leaves {}
set handle [open $build_dir/clock_leaves.txt]
foreach line [split [string trim [read $handle]] "\n"] {
  if {$line eq ""} continue
  if {![regexp {^(\S+) [0-9.]+$} $line -> name]} {
    fail "unreadable line in clock_leaves.txt: $line"
  }
  lappend clock_leaves $name
}
close $handle
puts "ECO: [llength $clock_leaves] clock leaves to split"
if {$hold_floor >= 0.0 && $electrical == 0 && [llength $clock_leaves] == 0} {
  puts [format "ECO: hold and electrical met on extracted wires (setup floor %.1f ps, left to threshold swaps), database unchanged" $floor]
  file copy -force $build_dir/5_route.odb $build_dir/5_eco_route.odb
  exit 0
}
if {$::env(ECO_REPAIR) == 0} {
  puts [format "ECO: hold floor %.1f ps, $electrical electrical violations, [llength $clock_leaves] clock leaves over the slew target, repair not asked for (ECO_REPAIR=0), database unchanged" $hold_floor]
  file copy -force $build_dir/5_route.odb $build_dir/5_eco_route.odb
  exit 0
}

# Cells as routed
# Only new and resized cells may move in legalization, and every net whose
# pins changed or moved loses its wires before the incremental route.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental

# Clock leaves split in two
# The registers of a slow leaf are halved at the median along the longer side
# of their box. The leaf buffer moves to the centroid of one half, and a twin
# on the same parent net drives the other half from its centroid. Hold is
# repaired afterwards, on the new arrivals.
set split_count 0
foreach name $clock_leaves {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "clock leaf $name not found"
  }
  set driver "NULL"
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] < 2} {
    fail "clock leaf $name has no buffer driver or fewer than two loads"
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sinks] / 2}]
  set kept [lrange $sinks 0 [expr {$half - 1}]]
  set moved [lrange $sinks $half end]
  set twin [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$split_count]
  set twin_net [odb::dbNet_create $block clknet_split_$split_count]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$driver findITerm A] getNet]
  [$twin findITerm Y] connect $twin_net
  foreach sink $moved {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $twin_net
  }
  foreach {inst group} [list $driver $kept $twin $moved] {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  # The leaf keeps its wires to registers that moved to the twin, so they go.
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr split_count
}
puts "ECO: $split_count clock leaves split"

# Slew and capacitance on extracted wires
# No repair has seen the long nets since global route. On run 9's routed
# database this inserted 123 buffers on 91 nets. repair_design leaves nets
# under case analysis alone, so scan_en is freed for it: in run 16 one branch
# of the scan-enable tree (29 SE pins) came out at 0.347 ns against 0.32.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
report_corners "after slew repair"

set hold_lib_cells {}
foreach cell $hold_cells {
  lappend hold_lib_cells {*}[get_lib_cells */${cell}_ASAP7_75t_*]
}
unset_dont_use $hold_lib_cells
# Hold is repaired with the block's margin of the earlier stages: in run 13 a
# margin of 2 ps left +2.2 ps before the ECO's route and -14.1 ps at FF after it.
repair_timing -hold -setup_margin 0 -hold_margin $hold_margin -repair_tns 100
set_dont_use $hold_lib_cells

set kept {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
      && [dict get $before [$inst getName]] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}

set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr touched
    }
  }
}

# Neighbours of changed cells
# In run 25 each of two route attempts stopped on one scan-enable pin of an
# untouched flop beside a new cell (DRT-1231), 15 minutes in, after the pin
# access pass of the whole block. The signal nets of every cell within 1 um
# along the row, or in the next row, of a new, resized or moved cell therefore
# lose their wires too.
set dbu [$block getDbUnitsPerMicron]
set neighbour_reach_x [expr {round(1.0 * $dbu)}]
set neighbour_reach_y [expr {round(0.3 * $dbu)}]
set bin_size [expr {round(10.0 * $dbu)}]
set changed_bins [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  set box [$inst getBBox]
  set reach [list [expr {[$box xMin] - $neighbour_reach_x}] [expr {[$box yMin] - $neighbour_reach_y}] \
    [expr {[$box xMax] + $neighbour_reach_x}] [expr {[$box yMax] + $neighbour_reach_y}]]
  lassign $reach x0 y0 x1 y1
  # A cell is looked up by its lower-left corner, which can lie up to a cell
  # width below or left of the box it overlaps.
  for {set bx [expr {($x0 - $bin_size) / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
    for {set by [expr {($y0 - $bin_size) / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
      dict lappend changed_bins "$bx,$by" $reach
    }
  }
}
set neighbour_nets 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set key "[expr {[$box xMin] / $bin_size}],[expr {[$box yMin] / $bin_size}]"
  if {![dict exists $changed_bins $key]} continue
  set near 0
  foreach changed [dict get $changed_bins $key] {
    lassign $changed x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      set near 1
      break
    }
  }
  if {!$near} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr neighbour_nets
    }
  }
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $touched nets to route again, $neighbour_nets more of their neighbours"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
global_connect

# Detailed route in a session of its own
# Only the nets cleared above are routed again; every other net keeps its
# wires. In runs 13 and 14 the router stopped on pins of untouched nets beside
# new cells (DRT-1231), each attempt 10 to 25 minutes in. Such a pin's net
# loses its wires here, and the route runs again from the guides.
set route_input $build_dir/5_eco_grt.odb
set attempts 5
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
  write_db $route_input
  set failed [catch {exec openroad -exit -no_init -threads $::env(ROUTE_THREADS) \
    $flow_dir/lib/eco_route.tcl 2>@1} output]
  puts $output
  if {!$failed} break
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if {$pins eq ""} {
    error "ECO: detailed route failed"
  }
  set cleared 0
  foreach {line pin} $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "ECO: no instance for pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "ECO: route attempt $attempt stopped on [expr {[llength $pins] / 2}] pins without access point, $cleared nets cleared"
  if {$cleared == 0} {
    error "ECO: detailed route failed on pins whose nets have no wires"
  }
}
if {$failed} {
  error "ECO: detailed route failed after $attempts attempts"
}
