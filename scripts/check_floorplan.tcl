# Holds a placed or routed iommu_ctx_msi database to the floorplan and scan targets.
# Run: CHECK_DB=build/flow/3_place.odb openroad -exit -no_init scripts/check_floorplan.tcl

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/iommu_ctx_msi/setup.tcl

set misses 0
proc miss {check message} {
  global misses
  puts "CHECK-FAIL $check: $message"
  incr misses
}
proc pass {check message} {
  puts "CHECK-PASS $check: $message"
}

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "CHECK-FAIL database: set CHECK_DB to an existing .odb"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]

# Utilization
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area_um2 [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set utilization [expr {($cell_area + $macro_area) / $core_area_um2}]
if {$routed} {
  set low [expr {$target_utilization - $utilization_tolerance}]
  set high [expr {$target_utilization + $utilization_tolerance}]
} else {
  set low $placed_utilization_min
  set high $placed_utilization_max
}
set figures [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), band %.1f%% to %.1f%% %s" \
  [expr {100 * $utilization}] $cell_area $macro_area $core_area_um2 [expr {100 * $low}] [expr {100 * $high}] \
  [expr {$routed ? "on the routed database" : "predicted for placement"}]]
if {$utilization < $low || $utilization > $high} {
  miss utilization $figures
} else {
  pass utilization $figures
}

# Macro orientation and keep-outs
set halo [expr {round($macro_halo * $dbu)}]
set intrusions 0
foreach macro $macros {
  set orientation [$macro getOrient]
  if {$orientation ni {R0 MY}} {
    miss orientation "[$macro getName] is $orientation, not R0 or MY"
  }
  set box [$macro getBBox]
  set left [expr {[$box xMin] - $halo}]
  set bottom [expr {[$box yMin] - $halo}]
  set right [expr {[$box xMax] + $halo}]
  set top [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $right && [$cell_box xMax] > $left && [$cell_box yMin] < $top && [$cell_box yMax] > $bottom} {
      if {$intrusions < 10} {
        miss keepout "[$cell getName] lies within $macro_halo um of [$macro getName]"
      }
      incr intrusions
    }
  }
}
if {[llength $macros] != 18} {
  miss macros "[llength $macros] macros, 18 planned"
}
if {$intrusions == 0} {
  pass keepout "no standard cell within $macro_halo um of the [llength $macros] macros"
} elseif {$intrusions > 10} {
  miss keepout "$intrusions cells in the keep-outs in all"
}
set turned [lmap macro $macros {expr {[$macro getOrient] in {R0 MY} ? [list] : [$macro getName]}}]
if {[llength [concat {*}$turned]] == 0} {
  pass orientation "every macro R0 or MY"
}

# Pin sides and layers
set port_sides {
  {^xlt_fsr_} north {M5 M7}
  {^xlt_ctx_} north {M5 M7}
  {^xlt_gst_} north {M5 M7}
  {^xlt_ft_} north {M5 M7}
  {^fab_ft_} east {M4 M6}
  {^fab_req_} east {M4 M6}
  {^fab_rsp_} east {M4 M6}
  {^agg_} west {M4 M6}
  {^(reg_|scan_|mgmt_clk$|mgmt_rst_n$|clk$|rst_n$)} south {M5 M7}
}
set misplaced 0
set ports 0
set spans {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr ports
  set side ""
  foreach {pattern planned layers} $port_sides {
    if {[regexp $pattern $name]} {
      set side $planned
      break
    }
  }
  if {$side eq ""} {
    miss pins "$name belongs to no planned group"
    incr misplaced
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    miss pins "$name has no pin shape"
    incr misplaced
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set found [expr {[$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : [$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : "inside"}]
  if {$found ne $side || $layer ni $layers} {
    if {$misplaced < 10} {
      miss pins "$name is on the $found edge on $layer, planned $side on [join $layers { or }]"
    }
    incr misplaced
  }
  set group [lindex [regexp -inline {^[a-z]+_[a-z]+_} $name] 0]
  set centre [expr {$side in {north south} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
  if {[dict exists $spans $group]} {
    lassign [dict get $spans $group] low high
    dict set spans $group [list [expr {min($low, $centre)}] [expr {max($high, $centre)}]]
  } else {
    dict set spans $group [list $centre $centre]
  }
}
foreach {edge order} {north {xlt_fsr_ xlt_ctx_ xlt_gst_ xlt_ft_} east {fab_rsp_ fab_req_ fab_ft_}} {
  for {set index 1} {$index < [llength $order]} {incr index} {
    set before [lindex $order [expr {$index - 1}]]
    set after [lindex $order $index]
    if {[lindex [dict get $spans $before] 1] > [lindex [dict get $spans $after] 0]} {
      miss pins "on the $edge edge, ${before}* reaches past ${after}*"
      incr misplaced
    }
  }
}
if {$misplaced == 0} {
  pass pins "$ports ports on their planned edges, layers and order"
} elseif {$misplaced > 10} {
  miss pins "$misplaced pins off plan in all"
}

# Routing layers
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
if {$max_routing_layer ne "M7"} {
  miss layers "the flow routes signals up to $max_routing_layer, the specification's top is M7"
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
}
if {$high_wires > 0} {
  miss layers "$high_wires signal shapes above $max_routing_layer"
} else {
  pass layers "signals on $min_routing_layer to $max_routing_layer[expr {$routed ? {} : { (pins; not yet routed)}}]"
}

# Scan chains, traced through buffers from each scan_in to its scan_out
proc scan_successors {net} {
  set found {}
  set visited {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[string match BUF* $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      }
    }
  }
  return $found
}

set lengths {}
set chain_ok 1
set flops_total 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops_total
  }
}
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    miss chains "no port scan_in\[$chain\]"
    set chain_ok 0
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  set ended ""
  while {$ended eq ""} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      miss chains "chain $chain forks or stops after [expr {$last eq {} ? {scan_in} : [$last getName]}] ([llength $next] successors)"
      set chain_ok 0
      break
    }
    lassign [lindex $next 0] kind object
    switch $kind {
      port {
        set ended $object
      }
      latch {
        set net [[$object findITerm Q] getNet]
      }
      flop {
        incr length
        set last $object
        set net [[$object findITerm QN] getNet]
        if {$length > $flops_total} {
          miss chains "chain $chain loops"
          set chain_ok 0
          break
        }
      }
    }
  }
  if {$ended eq ""} continue
  if {$ended ne "scan_out\[$chain\]"} {
    miss chains "chain $chain ends at $ended"
    set chain_ok 0
  }
  if {$last ne "" && [regexp $sync_first_stage_pattern [$last getName]]} {
    miss chains "chain $chain ends on the synchronizer first stage [$last getName]"
    set chain_ok 0
  }
  lappend lengths $length
  incr chained $length
}
if {[llength $lengths] == $scan_chains} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest - $shortest > 2} {
    miss chains "lengths from $shortest to $longest flops"
    set chain_ok 0
  }
  if {$chained != $flops_total} {
    miss chains "$chained of $flops_total scan flops are on a chain"
    set chain_ok 0
  }
  if {$chain_ok} {
    pass chains "$scan_chains chains of $shortest to $longest flops hold all $flops_total scan flops"
  }
}

if {$misses > 0} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: all targets held"
