# Stations, route, layers and stage slack of every bus over 64 bits in iommu_ctx_msi
# Run: BUS_DB=build/flow/6_final.odb BUS_TABLE=build/targets/bus_plan.tsv CORNERS=slow \
#   openroad -exit -no_init -threads 2 scripts/targets/bus_plan.tcl

# Every bus is traced bit by bit from its source to its sink. A register that
# matches the bus's stations is counted and passed, the sink ends the trace, and
# any other register leaves the bus. Patterns match the register's name without
# its bit indexes and without _reg (u_walker.g_walk.fill_low).
set buses {
  {header "header (agg_hdr_data)" 148 "west pins" "slot register" none
    {ports agg_hdr_data*} {} 0 {registers {^u_ingress\.slot_data$}} all}
  {first_stage_result "first-stage result (xlt_fsr_data)" 128 "north pins" "slot register" "port register"
    {ports xlt_fsr_data*} {^u_ingress\.fsr_port_data$} 1 {registers {^u_ingress\.slot_data$}} all}
  {context "context (xlt_ctx_data)" 320 "context store output registers" "north pins" none
    {registers {^u_lookup\.u_context_store\.data_[ab]$}} {} 0 {ports xlt_ctx_data*} all}
  {dc_read "DC read" 256 "DC data macros" "context store, MSI check, walker and ingress" "station register"
    {macros {^u_dc_cache\.u_data[0-3]\.u_ram$} {^rd_out}} {^u_lookup\.(s4_|ctx_event_)} 1
    {registers {^u_lookup\.u_context_store\.|^u_msi_check\.|^u_walker\.|^u_ingress\.}} all}
  {pc_read "PC read" 128 "PC data macros" "context store" "station register"
    {macros {^u_pc_cache\.u_data[0-3]\.u_ram$} {^rd_out}} {^u_lookup\.(s4_|ctx_event_)} 1
    {registers {^u_lookup\.u_context_store\.}} all}
  {walker_context "device context to the walker (ctx_walk_dc)" 256 "station register" "walker request register" none
    {registers {^u_lookup\.s4_dc$}} {} 0 {registers {^u_walker\.request_}} some}
  {msi_pte_read "MSI PTE read" 128 "MSI PTE data macro" "fabric port, MRIF queue and tracker" "PTE register"
    {macros {^u_msi_pte_cache\.u_data\.u_ram$} {^rd_out}} {^u_msi_pte_cache\.} 1
    {registers {^u_fabric_port\.|^u_mrif_queue\.|^u_mrif_tracker\.}} all}
  {interrupt_file_write "interrupt-file write (msi_write_req)" 128 "PTE register" "MSI write FIFO and request register" none
    {registers {^u_msi_pte_cache\.s9_(ppn|offset|wdata)$}} {} 0 {registers {^u_fabric_port\.}} all}
  {fabric_request "fabric request (fab_req_data)" 128 "request register" "east pins" none
    {registers {^u_fabric_port\.fab_req_data$}} {} 0 {ports fab_req_data*} all}
  {fabric_response "fabric response (fab_rsp_data)" 256 "east pins" "walker response register" "response register"
    {ports fab_rsp_data*} {^u_fabric_port\.walker_rsp_data$} 1 {registers {^u_walker\.}} all}
  {fill_data "fill data" 256 "walker fill buffers" "fill station register" none
    {registers {^u_walker\.g_walk\.fill_(low|high)$}} {} 0 {registers {^u_ingress\.fill_station$}} all}
  {fill_station "fill station" 256 "fill station register" "DC, PC and MSI PTE data macros" none
    {registers {^u_ingress\.fill_station$}} {} 0
    {macros {^u_(dc_cache|pc_cache|msi_pte_cache)\.u_data[0-3]?\.u_ram$} {^wd_in}} all}
  {feedthrough "feedthrough (xlt_ft_data to fab_ft_data)" 112 "north pins" "east pins" "input, middle and output registers"
    {ports xlt_ft_data*} {^u_feedthrough\.} 3 {ports fab_ft_data*} all}
}

# Inputs
foreach variable {BUS_DB BUS_TABLE} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "BUS-FAIL setup: $variable is not set"
    exit 1
  }
}
if {![file readable $::env(BUS_DB)]} {
  puts "BUS-FAIL setup: cannot read $::env(BUS_DB)"
  exit 1
}
source [file join [file dirname [file normalize [info script]]] .. .. flow lib setup.tcl]
source $flow_dir/lib/bus_stages.tcl
if {[lsearch $corners slow] < 0} {
  puts "BUS-FAIL setup: the slow corner is not loaded (CORNERS is $corners)"
  exit 1
}
read_db $::env(BUS_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Route source
set route detailed
set found_wire 0
set found_guide 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  if {[$net getWire] ne "NULL"} {
    set found_wire 1
    break
  }
  if {!$found_guide && [llength [$net getGuides]] > 0} {
    set found_guide 1
  }
}
if {!$found_wire} {
  set route [expr {$found_guide ? "global" : "placement"}]
}
set route_text [dict get {
  detailed "detailed-route wires"
  global "global-route guides (no detailed wires in this database)"
  placement "half-perimeter of the pins (no routing in this database)"
} $route]
puts "Database: $::env(BUS_DB), lengths and layers from $route_text"

# Parasitics and constraints
set_routing_and_rc
# The timer sees extracted parasitics only through a SPEF, which the
# crosstalk estimate below reads a second time. BUS_SPEF names one written by
# the flow for this database.
set spef ""
if {[info exists ::env(BUS_SPEF)] && $::env(BUS_SPEF) ne ""} {
  set spef $::env(BUS_SPEF)
  set parasitics "read from [file tail $spef]"
} else {
  switch $route {
    detailed {
      set spef [file rootname $::env(BUS_TABLE)].spef
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
      write_spef $spef
      set parasitics "extracted from the wires"
    }
    global {
      estimate_parasitics -global_routing
      set parasitics "estimated on the global route"
    }
    placement {
      estimate_parasitics -placement
      set parasitics "estimated from placement"
    }
  }
}
if {$spef ne ""} {
  read_spef $spef
}
set clock_built 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set clock_built 1
    break
  }
}
if {$clock_built} {
  set ::clock_tree_built 1
  read_sdc $block_dir/func.sdc
  set_propagated_clock [all_clocks]
  set clocks "propagated through the built tree"
} else {
  read_sdc $block_dir/func.sdc
  set clocks "ideal (no clock tree in this database)"
}
puts "Timing: func mode at the slow corner, setup, parasitics $parasitics, clocks $clocks"

# Cell kinds
set kinds {}
proc master_kind {master} {
  global kinds
  set name [$master getName]
  if {![dict exists $kinds $name]} {
    if {[$master isBlock]} {
      set kind macro
    } elseif {[regexp {^(DFF|SDF|ASYNC_DFF)} $name]} {
      set kind register
    } elseif {[regexp {^(DHL|DLL|ICG)} $name]} {
      set kind stop
    } else {
      set kind logic
    }
    dict set kinds $name $kind
  }
  return [dict get $kinds $name]
}

proc group_name {inst_name} {
  regsub -all {\\\[[0-9]+\\\]} $inst_name "" name
  regsub -all {\[[0-9]+\]} $name "" name
  regsub {_reg$} $name "" name
  return $name
}

proc has_loads {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return 1
    }
  }
  return 0
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Source pins of a bus, each as {name net kind}
proc source_pins {spec} {
  set block [ord::get_db_block]
  set pins {}
  set open 0
  switch [lindex $spec 0] {
    ports {
      foreach bterm [$block getBTerms] {
        if {[string match [lindex $spec 1] [$bterm getName]]} {
          set net [$bterm getNet]
          if {$net eq "NULL" || ![has_loads $net]} {
            incr open
          } else {
            lappend pins [list [$bterm getName] $net port]
          }
        }
      }
    }
    registers {
      foreach inst [$block getInsts] {
        if {[master_kind [$inst getMaster]] eq "register" && [regexp [lindex $spec 1] [group_name [$inst getName]]]} {
          foreach net [output_nets $inst] {
            if {[has_loads $net]} {
              lappend pins [list [$inst getName] $net instance]
            } else {
              incr open
            }
          }
        }
      }
    }
    macros {
      foreach inst [$block getInsts] {
        if {[master_kind [$inst getMaster]] ne "macro" || ![regexp [lindex $spec 1] [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
          if {![regexp [lindex $spec 2] [[$iterm getMTerm] getName]]} continue
          if {[$iterm getNet] eq "NULL" || ![has_loads [$iterm getNet]]} {
            incr open
          } else {
            lappend pins [list [$inst getName] [$iterm getNet] instance]
          }
        }
      }
    }
  }
  return [list $pins $open]
}

# Trace of one bit
# Returns {outcome stations nets end left}: outcome is sink, leaves or deep, stations
# the registers passed in order, nets those on the way, end the sink's pin or port,
# and left the registers outside the bus that the bit reached.
proc trace_bit {start_net station_pattern sink max_stations} {
  lassign $sink sink_kind sink_pattern sink_pin
  set parent [dict create $start_net {}]
  set left {}
  set frontier [list $start_net]
  for {set level 0} {$level <= $max_stations} {incr level} {
    set next {}
    set queue $frontier
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set end ""
      if {$sink_kind eq "ports"} {
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "OUTPUT" && [string match $sink_pattern [$bterm getName]]} {
            set end [list port [$bterm getName]]
            break
          }
        }
      }
      if {$end eq ""} {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set pin [[$iterm getMTerm] getName]
          switch [master_kind [$inst getMaster]] {
            macro {
              if {$sink_kind eq "macros" && [regexp $sink_pattern [$inst getName]] && [regexp $sink_pin $pin]} {
                set end [list pin "[$inst getName]/$pin"]
                break
              }
            }
            register {
              if {$pin ne "D"} continue
              set group [group_name [$inst getName]]
              if {$sink_kind eq "registers" && [regexp $sink_pattern $group]} {
                set end [list pin "[$inst getName]/D"]
                break
              }
              if {$station_pattern ne "" && [regexp $station_pattern $group]} {
                foreach out [output_nets $inst] {
                  if {![dict exists $parent $out]} {
                    dict set parent $out [list $net $inst]
                    lappend next $out
                  }
                }
              } else {
                dict set left $group 1
              }
            }
            logic {
              foreach out [output_nets $inst] {
                if {![dict exists $parent $out]} {
                  dict set parent $out [list $net {}]
                  lappend queue $out
                }
              }
            }
          }
        }
      }
      if {$end ne ""} {
        set stations {}
        set nets [list $net]
        while {[dict get $parent $net] ne {}} {
          lassign [dict get $parent $net] previous register
          if {$register ne {}} {
            set stations [linsert $stations 0 [$register getName]]
          }
          set net $previous
          lappend nets $net
        }
        return [list sink $stations $nets $end [dict keys $left]]
      }
    }
    if {[llength $next] == 0} {
      return [list leaves {} {} {} [dict keys $left]]
    }
    set frontier $next
  }
  return [list deep {} {} {} [dict keys $left]]
}

# Route of one net: length in um, {layer length} pairs, and whether it has a route
set net_routes {}
proc net_route {net} {
  global net_routes route dbu
  if {[dict exists $net_routes $net]} {
    return [dict get $net_routes $net]
  }
  set layers {}
  set length 0.0
  set routed 1
  switch $route {
    detailed {
      set wire [$net getWire]
      set routed [expr {$wire ne "NULL"}]
      if {$routed} {
        set iterator [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
          while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} continue
            set segment [expr {[$shape getLength] / $dbu}]
            set layer [[$path_shape cget -layer] getName]
            if {![dict exists $layers $layer]} {
              dict set layers $layer 0.0
            }
            dict set layers $layer [expr {[dict get $layers $layer] + $segment}]
            set length [expr {$length + $segment}]
          }
        }
      }
    }
    global {
      # A guide is a run of gcells, so its length is taken from the centre of
      # its first gcell to the centre of its last.
      set routed [expr {[llength [$net getGuides]] > 0}]
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        set segment [expr {(max([$box dx], [$box dy]) - min([$box dx], [$box dy])) / $dbu}]
        if {$segment <= 0} continue
        set layer [[$guide getLayer] getName]
        if {![dict exists $layers $layer]} {
          dict set layers $layer 0.0
        }
        dict set layers $layer [expr {[dict get $layers $layer] + $segment}]
        set length [expr {$length + $segment}]
      }
    }
    placement {
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      if {[llength $xs] > 1} {
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set length [expr {($width + $height) / $dbu}]
      }
    }
  }
  set result [list $length $layers $routed]
  dict set net_routes $net $result
  return $result
}

# Worst setup slack from one set of objects to another
proc stage_slack {starts ends} {
  set path_end [bus_stage_path $starts $ends]
  return [expr {$path_end eq "" ? "" : [get_property $path_end slack]}]
}

proc bit_count {count} {
  return [expr {$count == 1 ? "1 bit" : "$count bits"}]
}

proc layer_order {layers} {
  set tech [[ord::get_db] getTech]
  set levels {}
  foreach layer $layers {
    lappend levels [list [[$tech findLayer $layer] getRoutingLevel] $layer]
  }
  return [lmap level [lsort -integer -index 0 $levels] {lindex $level 1}]
}

# Buses
file mkdir [file dirname $::env(BUS_TABLE)]
set table [open $::env(BUS_TABLE).new w]
puts $table "# database\t$::env(BUS_DB)"
puts $table "# route\t$route_text"
puts $table "# parasitics\t$parasitics"
puts $table "# clocks\t$clocks"
set columns {bus title width from to planned_stations station_names status stations traced sources open ends_elsewhere station_groups length_mean_um length_max_um layers worst_slack_ps worst_stage}
set rows {}
set bus_nets {}
set bus_stages {}
set misses 0
set checked 0
set only [expr {[info exists ::env(BUS_ONLY)] ? $::env(BUS_ONLY) : ""}]
foreach bus $buses {
  lassign $bus key title width from to station_names source stations planned sink coverage
  if {$only ne "" && $key ni $only} continue
  incr checked
  lassign [source_pins $source] pins open
  set counts {}
  set groups {}
  set elsewhere 0
  set deep 0
  set traced {}
  set left_groups {}
  foreach source_pin $pins {
    lassign $source_pin name net kind
    lassign [trace_bit $net $stations $sink [expr {$planned + 2}]] outcome passed path_nets end left
    switch $outcome {
      sink {
        dict incr counts [llength $passed]
        lappend traced [list $source_pin $passed $path_nets $end]
        foreach register $passed {
          dict set groups [group_name $register] 1
        }
      }
      leaves {
        incr elsewhere
        foreach group $left {
          dict incr left_groups $group
        }
      }
      deep {
        incr deep
      }
    }
  }

  # Latency
  set problems {}
  if {[llength $pins] == 0} {
    lappend problems "no source pins found"
  } elseif {[llength $traced] == 0} {
    lappend problems "no bit reaches the sink within [expr {$planned + 2}] stations"
  }
  dict for {count bits} $counts {
    if {$count != $planned} {
      lappend problems "[bit_count $bits] with $count stations"
    }
  }
  if {$deep > 0} {
    lappend problems "[bit_count $deep] with more than [expr {$planned + 2}] stations"
  }
  if {$coverage eq "all" && $elsewhere > 0} {
    lappend problems "[bit_count $elsewhere] leaving the bus through other registers"
  }
  set measured [join [lsort -integer [dict keys $counts]] ", "]

  # Route
  set lengths {}
  set bus_layers {}
  set unrouted {}
  foreach trace $traced {
    set length 0.0
    foreach net [lindex $trace 2] {
      lassign [net_route $net] net_length net_layers routed
      if {!$routed} {
        dict set unrouted $net 1
      }
      set length [expr {$length + $net_length}]
      dict for {layer layer_length} $net_layers {
        if {![dict exists $bus_layers $layer]} {
          dict set bus_layers $layer 0.0
        }
        dict set bus_layers $layer [expr {[dict get $bus_layers $layer] + $layer_length}]
      }
    }
    lappend lengths $length
  }
  if {[dict size $unrouted] > 0} {
    lappend problems "[dict size $unrouted] nets on the way have no [expr {$route eq {detailed} ? {wires} : {guides}}], for example [[lindex [dict keys $unrouted] 0] getName]"
  }
  set mean_length [expr {[llength $lengths] ? [tcl::mathop::+ 0.0 {*}$lengths] / [llength $lengths] : 0.0}]
  set max_length [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0.0}]
  set layer_list [expr {[dict size $bus_layers] ? [join [layer_order [dict keys $bus_layers]] " "] : "-"}]

  # Stage slack
  set worst ""
  set worst_stage ""
  set stages [expr {$planned + 1}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set starts {}
    set ends {}
    foreach trace $traced {
      lassign $trace source_pin passed path_nets end
      if {[llength $passed] != $planned} continue
      set chain [concat [list [list [lindex $source_pin 0] [lindex $source_pin 2]]] [lmap register $passed {list $register instance}]]
      dict set starts [lindex $chain $stage] 1
      if {$stage < $planned} {
        dict set ends [list pin "[lindex $passed $stage]/D"] 1
      } else {
        dict set ends $end 1
      }
    }
    if {[dict size $starts] == 0} continue
    dict lappend bus_stages $key [list [dict keys $starts] [dict keys $ends]]
    set slack [stage_slack [dict keys $starts] [dict keys $ends]]
    set stage_name [expr {$stage == 0 ? $from : [join [lsort -unique [lmap register [dict keys $starts] {group_name [lindex $register 0]}]] ", "]}]
    set stage_end [expr {$stage < $planned ? [join [lsort -unique [lmap end [dict keys $ends] {group_name [file dirname [lindex $end 1]]}]] ", "] : $to}]
    if {$planned == 0} {
      set stage_label "$from to $to"
    } elseif {$stage == 0} {
      set stage_label "$from to station 1"
    } elseif {$stage == $planned} {
      set stage_label "station $planned to $to"
    } else {
      set stage_label "station $stage to station [expr {$stage + 1}]"
    }
    if {$slack eq ""} {
      lappend problems "no timed path from $stage_name to $stage_end"
      continue
    }
    puts [format "  %s stage %d (%s to %s): worst setup slack %.1f ps" $key $stage $stage_name $stage_end $slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_stage $stage_label
    }
  }

  if {$elsewhere > 0} {
    puts "  $key: bits that leave the bus end at [join [lmap {group bits} $left_groups {format {%s (%d)} $group $bits}] {, }]"
  }

  set status [expr {[llength $problems] ? "FAIL" : "PASS"}]
  if {[llength $problems]} {
    incr misses
  }
  set slack_text [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
  puts [format "BUS-%s %s: %d of %d source bits traced (%d unconnected, %d leave the bus), stations %s (planned %d: %s), route %.1f um per bit on average and %.1f um at most, layers %s, worst stage slack %s ps%s" \
    $status $key [llength $traced] [llength $pins] $open $elsewhere [expr {$measured eq "" ? "-" : $measured}] $planned $station_names \
    $mean_length $max_length $layer_list $slack_text [expr {[llength $problems] ? "; [join $problems {; }]" : ""}]]
  foreach trace $traced {
    foreach net [lindex $trace 2] {
      dict set bus_nets $key [$net getName] 1
    }
  }
  lappend rows [list $key $title $width $from $to $planned $station_names $status [expr {$measured eq "" ? "-" : $measured}] \
    [llength $traced] [llength $pins] $open $elsewhere [expr {[dict size $groups] ? [join [lsort [dict keys $groups]] " "] : "-"}] \
    [format %.1f $mean_length] [format %.1f $max_length] $layer_list $slack_text $worst_stage]
}

# Stage sets for the ECO's threshold swaps
if {[info exists ::env(BUS_STAGES)] && $::env(BUS_STAGES) ne ""} {
  set handle [open $::env(BUS_STAGES).new w]
  puts $handle [list set bus_stage_sets $bus_stages]
  close $handle
  file rename -force $::env(BUS_STAGES).new $::env(BUS_STAGES)
}

# Crosstalk estimate
# The timer grounds every coupling capacitor of the SPEF at its own value. We
# read a copy in which every signal net counts its coupling capacitors twice
# (double_coupling). The change in net capacitance is the bus's coupling, and
# the stage slacks then hold the worst case of that kind. Without timing
# windows or noise analysis both figures are estimates.
proc net_capacitance {names} {
  set total 0.0
  foreach name $names {
    set net [sta::find_net $name]
    if {$net eq "NULL"} {
      puts "BUS-FAIL crosstalk: net $name is not in the timer's netlist"
      exit 1
    }
    set total [expr {$total + [$net capacitance [sta::cmd_scene] max]}]
  }
  return $total
}

set couplings 0
if {$spef ne ""} {
  set clock_file [file rootname $::env(BUS_TABLE)]_clock_nets.txt
  write_clock_nets $clock_file
  set coupled_spef [file rootname $::env(BUS_TABLE)]_coupling_doubled.spef
  set couplings [double_coupling $spef $coupled_spef $clock_file]
}
if {$spef ne "" && $couplings == 0} {
  file delete $coupled_spef
  set crosstalk "not estimated, since [file tail $spef] has no coupling capacitors"
  set spef ""
} elseif {$spef ne ""} {
  set grounded {}
  foreach row $rows {
    set key [lindex $row 0]
    dict set grounded $key [expr {[dict exists $bus_nets $key] ? [net_capacitance [dict keys [dict get $bus_nets $key]]] : 0.0}]
  }
  read_spef $coupled_spef
  file delete $coupled_spef
  set crosstalk "$couplings coupling capacitors on the signal nets of [file tail $spef]"
} else {
  set crosstalk "not estimated, since parasitics $parasitics have no coupling capacitors"
}
lappend columns coupling_share worst_slack_coupled_ps
set found_coupling 0
set table_rows {}
foreach row $rows {
  set key [lindex $row 0]
  set share -
  set coupled_text -
  if {$spef ne "" && [dict exists $bus_nets $key]} {
    set total [dict get $grounded $key]
    set coupled [net_capacitance [dict keys [dict get $bus_nets $key]]]
    if {$total > 0} {
      set share [format %.3f [expr {($coupled - $total) / $total}]]
      set found_coupling [expr {$found_coupling || $coupled > $total}]
    }
    set worst ""
    foreach stage [expr {[dict exists $bus_stages $key] ? [dict get $bus_stages $key] : {}}] {
      set slack [stage_slack {*}$stage]
      if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    if {$worst ne ""} {
      set coupled_text [format %.1f $worst]
    }
    puts [format "BUS-XTALK %s: coupling %s of the net capacitance, worst stage slack %s ps with coupling counted twice (%s ps once)" \
      $key $share $coupled_text [lindex $row [lsearch $columns worst_slack_ps]]]
  }
  lappend table_rows [join [concat $row [list $share $coupled_text]] "\t"]
}
if {$spef ne "" && !$found_coupling} {
  puts "BUS-FAIL crosstalk: [file tail $spef] has $couplings coupling capacitors, but the timer counted none of them on the buses"
  exit 1
}
puts $table "# crosstalk\t$crosstalk"
puts $table [join $columns "\t"]
puts $table [join $table_rows "\n"]
close $table
file rename -force $::env(BUS_TABLE).new $::env(BUS_TABLE)

if {$checked == 0} {
  puts "BUS-FAIL setup: no bus matches BUS_ONLY ($only)"
  exit 1
}
if {$misses > 0} {
  puts "bus_plan: $misses buses off plan"
  exit 1
}
puts "bus_plan: every bus has its planned stations"
