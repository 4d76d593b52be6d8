# Stage checks that stop the flow

proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![$inst isPlaced]} {
      fail "macro $name is not placed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      fail "macro $name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      fail "macro $name is off the manufacturing grid at $x $y"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fail "macros $name and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  puts "Macros: [llength $macros] placed legally"
}

proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
        if {$open < 10} {
          puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    fail "$open supply pins are not on VDD or VSS"
  }
  puts "Supply pins: all connected"
}

# The log scan in the make fragment catches object lists that match nothing.
# Pins matching skip (scan inputs before stitching) are let through.
proc check_constraints {stage {skip ""}} {
  global report_dir
  set report $report_dir/${stage}_check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $report
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  set problems {}
  set skipped 0
  foreach line $lines {
    if {[string trim $line] eq ""} continue
    if {[string match "Warning: There are * unconstrained endpoints." $line]} continue
    if {$skip ne "" && [regexp $skip [string trim $line]]} {
      incr skipped
      continue
    }
    lappend problems $line
  }
  if {[llength $problems] > 0} {
    puts [join [lrange $problems 0 20] "\n"]
    fail "check_setup reports [llength $problems] problems ($report)"
  }
  puts "Constraints: every endpoint constrained ($skipped unstitched scan inputs left out)"
}

proc report_vt_mix {} {
  global slvt_max_pct
  set counts {L 0 R 0 SL 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> tag]} {
      dict incr counts $tag
      incr total
    }
  }
  set slvt_pct [expr {100.0 * [dict get $counts SL] / max($total, 1)}]
  puts [format "Vt mix: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%, limit %d%%)" $total \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] $slvt_pct $slvt_max_pct]
}
