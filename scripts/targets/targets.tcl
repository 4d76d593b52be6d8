# Utilization, outline and SLVT share of a routed iommu_ctx_msi database
# Run: TARGET_DB=build/flow/6_final.odb openroad -exit -no_init -threads 2 scripts/targets/targets.tcl

# The specification's bars
set utilization_target 46.0
set utilization_tolerance 1.0
set outline_ratio 2.5
set slvt_max_pct 32.0

# The specification asks for an outline of about 5:2 without a tolerance. 2% covers
# the rounding of the core to whole rows and sites and the die's margin of 8 rows.
set outline_tolerance_pct 2.0

# TARGETS_ONLY (for example "outline") judges only the targets whose names
# start with one of its words. The planted faults use it, because each must fail
# a check that passes on the clean database. The other targets are printed as
# left out.
set only [expr {[info exists ::env(TARGETS_ONLY)] ? $::env(TARGETS_ONLY) : ""}]
set misses 0
proc report {passed check message} {
  global misses only
  set judged [expr {[llength $only] == 0}]
  foreach word $only {
    if {[string match $word* $check]} {
      set judged 1
    }
  }
  if {!$judged} {
    puts "TARGET-LEFT-OUT $check: not judged with TARGETS_ONLY=$only ($message)"
  } elseif {$passed} {
    puts "TARGET-PASS $check: $message"
  } else {
    puts "TARGET-FAIL $check: $message"
    incr misses
  }
}

if {![info exists ::env(TARGET_DB)] || ![file readable $::env(TARGET_DB)]} {
  puts "TARGET-FAIL database: set TARGET_DB to a readable .odb"
  exit 1
}
read_db $::env(TARGET_DB)
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  puts "TARGET-FAIL database: $::env(TARGET_DB) holds no placed block"
  exit 1
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Routing state
set wired 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set wired 1
    break
  }
}
set state [expr {$wired ? "detailed routing present" : "no detailed routing in this database"}]
puts "Database: $::env(TARGET_DB), $state"

# Cell classes
# Fill and decap are left out of every figure, taps count as cells for utilization
# only, and macros are counted apart.
set cell_area 0.0
set cell_count 0
set tap_area 0.0
set tap_count 0
set macro_area 0.0
set macro_count 0
set logic_area 0.0
set logic_count 0
set slvt_area 0.0
set slvt_count 0
set unknown_vt {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} continue
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
    incr tap_count
    continue
  }
  set logic_area [expr {$logic_area + $area}]
  incr logic_count
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    lappend unknown_vt $name
  } elseif {$vt eq "SL"} {
    set slvt_area [expr {$slvt_area + $area}]
    incr slvt_count
  }
}

# Utilization
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set cell_density [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set low [expr {$utilization_target - $utilization_tolerance}]
set high [expr {$utilization_target + $utilization_tolerance}]
report [expr {$utilization >= $low && $utilization <= $high}] utilization [format \
  "%.2f%% of the core, bar %.0f%% to %.0f%% (standard cells %.0f um2 in %d cells with %d taps, macros %.0f um2 in %d, core %.0f um2); standard cells fill %.2f%% of the core left beside the macros" \
  $utilization $low $high $cell_area $cell_count $tap_count $macro_area $macro_count $core_area $cell_density]

# Outline
foreach {box label} [list $core core $die die] {
  set width [expr {[$box dx] / $dbu}]
  set height [expr {[$box dy] / $dbu}]
  set ratio [expr {$width / $height}]
  set deviation [expr {100.0 * ($ratio - $outline_ratio) / $outline_ratio}]
  set sides [expr {$width > $height ? "long side west to east" : "long side not west to east"}]
  report [expr {abs($deviation) <= $outline_tolerance_pct && $width > $height}] "outline $label" [format \
    "%.3f x %.3f um, %.3f:1 with the %s, %+.2f%% from 5:2 (bar %.0f%%)" \
    $width $height $ratio $sides $deviation $outline_tolerance_pct]
}

# Threshold voltage mix
if {[llength $unknown_vt] > 0} {
  report 0 slvt "[llength $unknown_vt] cells of no known threshold voltage, for example [lindex $unknown_vt 0]"
} elseif {$logic_count == 0} {
  report 0 slvt "no standard cells besides taps, fill and decap"
} else {
  set count_pct [expr {100.0 * $slvt_count / $logic_count}]
  set area_pct [expr {100.0 * $slvt_area / $logic_area}]
  report [expr {$count_pct <= $slvt_max_pct && $area_pct <= $slvt_max_pct}] slvt [format \
    "%.2f%% of the cells (%d of %d) and %.2f%% of their area (%.0f of %.0f um2), bar %.0f%% for each; taps, fill and decap left out" \
    $count_pct $slvt_count $logic_count $area_pct $slvt_area $logic_area $slvt_max_pct]
}

if {$misses > 0} {
  puts "targets: $misses misses"
  exit 1
}
if {[llength $only] > 0} {
  puts "targets: $only held, the rest left out"
} else {
  puts "targets: utilization, outline and SLVT share held"
}
