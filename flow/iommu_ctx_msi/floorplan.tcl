# iommu_ctx_msi floorplan: one macro row along the south edge in data-flow order, pins by interface

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
foreach {name box} [list core $core die $die] {
  set ${name}_left [expr {[$box xMin] / double($dbu)}]
  set ${name}_bottom [expr {[$box yMin] / double($dbu)}]
  set ${name}_right [expr {[$box xMax] / double($dbu)}]
  set ${name}_top [expr {[$box yMax] / double($dbu)}]
}

# Macros by master, then unit and number
set unit_masters {
  dc_cache/tag fakeram7_64x21
  dc_cache/data fakeram7_64x256
  pc_cache/tag fakeram7_128x64
  pc_cache/data fakeram7_128x64
  msi_pte_cache/tag fakeram7_128x64
  msi_pte_cache/data fakeram_256x128
  mrif_queue/store fakeregfile_64x64
}
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $macro_masters} continue
  if {![regexp {u_(dc_cache|pc_cache|msi_pte_cache|mrif_queue)\W+u_(tag|data|store)(\d*)\W+u_ram} [$inst getName] -> unit kind number]} {
    fail "macro [$inst getName] belongs to no known unit"
  }
  if {[dict get $unit_masters $unit/$kind] ne $master} {
    fail "macro [$inst getName] is a $master"
  }
  dict set macros $unit/$kind$number $inst
}

# Columns from west to east, each stacked from the core edge
# DC tags face the ingress, DC data, PC and MSI PTE tags face the lookup
# logic to their west, and the MSI PTE data and the MRIF queue face the
# fabric port and tracker to the east.
set macro_row {
  R0 {dc_cache/tag0 dc_cache/tag1 dc_cache/tag2 dc_cache/tag3}
  R0 {dc_cache/data0}
  R0 {dc_cache/data1}
  R0 {dc_cache/data2}
  R0 {dc_cache/data3}
  R0 {pc_cache/tag0 pc_cache/data0 pc_cache/data1}
  R0 {pc_cache/tag1 pc_cache/data2 pc_cache/data3}
  R0 {msi_pte_cache/tag0 msi_pte_cache/tag1}
  MY {msi_pte_cache/data}
  MY {mrif_queue/store}
}
set planned 0
foreach {orientation keys} $macro_row {
  incr planned [llength $keys]
}
if {[dict size $macros] != $planned} {
  fail "found [dict size $macros] macros: [dict keys $macros]"
}

set x [expr {$core_left + $west_gap}]
set columns {}
foreach {orientation keys} $macro_row {
  if {$orientation eq "R0"} {
    set x [expr {$x + $pin_channel}]
  }
  set x [expr {ceil($x / $site_width) * $site_width}]
  set y $core_bottom
  set right $x
  foreach key $keys {
    set inst [dict get $macros $key]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set right [expr {max($right, [$box xMax] / double($dbu))}]
    set top [expr {[$box yMax] / double($dbu)}]
    if {$top > $core_bottom + $core_height + 1e-6} {
      fail "column at x $x is taller than the core"
    }
    set y [expr {$core_bottom + ceil(($top + $stack_gap - $core_bottom) / $row_height) * $row_height}]
  }
  lappend columns [list $orientation $x $right $y]
  set x $right
  if {$orientation eq "MY"} {
    set x [expr {$x + $pin_channel}]
  }
}
set east_gap [expr {$core_right - $x}]
puts [format "Macro row: %d columns, %.1f um left at the east end" [llength $columns] $east_gap]
if {$east_gap < 0} {
  fail "the macro row is wider than the core"
}

# Pin channels shut in between two columns take only repair buffers.
for {set index 1} {$index < [llength $columns]} {incr index} {
  lassign [lindex $columns [expr {$index - 1}]] west_orientation west_left west_right west_top
  lassign [lindex $columns $index] orientation left right top
  if {$left - $west_right >= 1.0} {
    create_blockage -soft -region [list $west_right $core_bottom $left [expr {min($top, $west_top)}]]
  }
}

# Pins by edge and interface
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    if {[llength $matched] == 0} {
      fail "no port matches $pattern"
    }
    lappend names {*}$matched
  }
  return $names
}

proc pin_group {edge start end patterns} {
  set names [port_names $patterns]
  set_io_pin_constraint -pin_names $names -region [format "%s:%.2f-%.2f" $edge $start $end]
  return [llength $names]
}

proc macro_span {keys} {
  global macros dbu
  set left 1e9
  set right -1e9
  foreach key $keys {
    set box [[dict get $macros $key] getBBox]
    set left [expr {min($left, [$box xMin] / double($dbu))}]
    set right [expr {max($right, [$box xMax] / double($dbu))}]
  }
  return [list $left $right]
}

# North edge, west to east. The translation block's pin order is fixed here,
# not by the pin placer: every north pin is placed by this script on M5, one
# pin every seven M5 tracks (0.336 um), each group centred in its region.
# Inside a group the pins run in the order of port_names: by port name, and
# within a bus from bit 0 at the west end to the top bit at the east end.
set north_pitch 0.40
set north_layer M5
set north_tracks 7
set north_track_pitch 0.048
set north_track_offset 0.012
set north_pin_size {0.024 0.192}
proc north_group {start end patterns} {
  global north_layer north_tracks north_track_pitch north_track_offset north_pin_size die_left die_top corner_margin
  set names [port_names $patterns]
  set pitch [expr {$north_tracks * $north_track_pitch}]
  set span [expr {([llength $names] - 1) * $pitch}]
  set track [expr {round((($start + $end - $span) / 2.0 - $die_left - $north_track_offset) / $north_track_pitch)}]
  set first [expr {$die_left + $north_track_offset + $track * $north_track_pitch}]
  if {$first < $start + $corner_margin || $first + $span > $end - $corner_margin} {
    fail [format "north group %s: %d pins at %.3f um pitch do not fit in %.2f to %.2f" $patterns [llength $names] $pitch $start $end]
  }
  set index 0
  foreach name $names {
    set x [expr {$first + $index * $pitch}]
    place_pin -pin_name $name -layer $north_layer -location [list $x $die_top] -pin_size $north_pin_size -force_to_die_boundary
    incr index
  }
  return [llength $names]
}
# Corners stay clear of pins as for place_pins' -corner_avoidance below.
set corner_margin 2.0
lassign [macro_span {dc_cache/data0 dc_cache/data3}] context_left context_right
set feedthrough_left [expr {$die_right - 113 * $north_pitch}]
set gstage_left [expr {$feedthrough_left - 132 * $north_pitch}]
north_group $die_left $context_left {xlt_fsr_*}
north_group $context_left $context_right {xlt_ctx_*}
north_group $gstage_left $feedthrough_left {xlt_gst_req_* xlt_gst_rsp_*}
north_group $feedthrough_left $die_right {xlt_ft_*}

# East edge, north to south, in proportion to the pin counts
set east_groups {{fab_ft_*} {fab_req_*} {fab_rsp_*}}
set east_counts [lmap patterns $east_groups {llength [port_names $patterns]}]
set east_total [tcl::mathop::+ {*}$east_counts]
set top $die_top
foreach patterns $east_groups count $east_counts {
  set bottom [expr {$top - ($die_top - $die_bottom) * $count / double($east_total)}]
  pin_group right $bottom $top $patterns
  set top $bottom
}

# West edge
pin_group left $die_bottom $die_top {agg_hdr_*}

# South edge: register port, scan and the management clock in the gap west of the row
lassign [lindex $columns 0] orientation first_left
pin_group bottom $die_left [expr {$first_left - $pin_channel}] {reg_* scan_* mgmt_clk mgmt_rst_n}

# The core clock and reset come in through the pin channel nearest the middle of the row.
set row_middle [expr {([lindex $columns 0 1] + [lindex $columns end 2]) / 2}]
set best 1e9
for {set index 1} {$index < [llength $columns]} {incr index} {
  set channel_left [lindex $columns [expr {$index - 1}] 2]
  set channel_right [lindex $columns $index 1]
  set distance [expr {abs(($channel_left + $channel_right) / 2 - $row_middle)}]
  if {$channel_right - $channel_left > 2 * $macro_halo && $distance < $best} {
    set best $distance
    set clock_channel [list [expr {$channel_left + $macro_halo}] [expr {$channel_right - $macro_halo}]]
  }
}
pin_group bottom {*}$clock_channel {clk rst_n}

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# North pin order for the translation block
set north {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if {[$box yMax] >= [$die yMax]} {
      lappend north [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [$bterm getName] [[lindex [$pin getBoxes] 0] getTechLayer]]
    }
  }
}
set handle [open $build_dir/north_pin_order.txt w]
puts $handle "# north edge of $design_name from west to east: x (um from the die's west edge), layer, port"
foreach entry [lsort -real -index 0 $north] {
  lassign $entry position name layer
  puts $handle [format "%9.3f %s %s" $position [$layer getName] $name]
}
close $handle
