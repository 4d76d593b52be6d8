# North-edge pin table of iommu_ctx_msi: written to doc/north_pins.rst, checked against it, or one pin moved
# Run: NORTH_PINS_MODE=write|check|move NORTH_PINS_DB=build/flow/6_final.odb openroad -exit -no_init -threads 2 scripts/north_pins.tcl
#   with NORTH_PINS_DOC and NORTH_PINS_SOURCE (write), NORTH_PINS_DOC (check), NORTH_PINS_PORT and NORTH_PINS_OUT (move)

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts "NORTH-FAIL $message"
  exit 1
}

set mode [setting NORTH_PINS_MODE write]
set db_file [setting NORTH_PINS_DB build/flow/6_final.odb]
set doc_file [setting NORTH_PINS_DOC doc/north_pins.rst]
if {$mode ni {write check move}} {
  stop "unknown NORTH_PINS_MODE $mode"
}
if {![file exists $db_file]} {
  stop "no database $db_file"
}
read_db $db_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$db_file holds no block"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# Moved pin, for the check's own failure test
# One M5 track is the smallest move that keeps the pin on a track.
if {$mode eq "move"} {
  set port [setting NORTH_PINS_PORT {xlt_ctx_data[0]}]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    stop "no port $port in $db_file"
  }
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  set step [$layer getPitch]
  set corners [list [expr {[$box xMin] + $step}] [$box yMin] [expr {[$box xMax] + $step}] [$box yMax]]
  odb::dbBox_destroy $box
  odb::dbBox_create $pin $layer {*}$corners
  puts [format "Moved: %s %.3f um east on %s" $port [expr {$step / $dbu}] [$layer getName]]
  write_db [setting NORTH_PINS_OUT north_moved.odb]
  exit 0
}

# North pins from the database
set groups {
  {^xlt_fsr_} xlt_fsr_*
  {^xlt_ctx_} xlt_ctx_*
  {^xlt_gst_} xlt_gst_*
  {^xlt_ft_} xlt_ft_*
}
proc group_of {name} {
  foreach {pattern group} $::groups {
    if {[regexp $pattern $name]} {
      return $group
    }
  }
  return none
}

set north {}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set on_north 0
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMax] < [$die yMax]} continue
      set centre [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / $dbu}]
      set width [expr {([$box xMax] - [$box xMin]) / $dbu}]
      set depth [expr {([$box yMax] - [$box yMin]) / $dbu}]
      lappend north [list $centre $name [group_of $name] [[$box getTechLayer] getName] $width $depth]
      set on_north 1
    }
  }
  if {!$on_north && [group_of $name] ne "none"} {
    lappend unplaced $name
  }
}
set north [lsort -real -index 0 $north]
puts "Database: $db_file, [llength $north] north pins"

# Committed table against the database
if {$mode eq "check"} {
  if {![file exists $doc_file]} {
    stop "no table $doc_file"
  }
  set handle [open $doc_file]
  set lines [split [read $handle] "\n"]
  close $handle

  set header [lsearch -regexp $lines {^Order\s+Port\s+Group\s+x \(um\)\s+Layer\s+Width \(um\)\s*$}]
  if {$header < 1 || ![regexp {^=[= ]+$} [lindex $lines [expr {$header - 1}]]] || ![regexp {^=[= ]+$} [lindex $lines [expr {$header + 1}]]]} {
    stop "no pin table in $doc_file"
  }
  set planned {}
  set order 0
  set closed 0
  for {set index [expr {$header + 2}]} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^=[= ]+$} $line]} {
      set closed 1
      break
    }
    if {![regexp {^(\d+)\s+``([^`]+)``\s+``([^`]+)``\s+(\d+\.\d{3})\s+(M\d+)\s+(\d+\.\d{3})\s*$} $line -> number name group position layer width]} {
      stop "$doc_file line [expr {$index + 1}] is no pin row: $line"
    }
    incr order
    if {$number != $order} {
      stop "$doc_file line [expr {$index + 1}] is row $number, expected $order"
    }
    if {[dict exists $planned $name]} {
      stop "$doc_file lists $name twice"
    }
    dict set planned $name [list $position $layer]
  }
  if {!$closed || $order == 0} {
    stop "the pin table in $doc_file has no rows or no closing rule"
  }

  set misses {}
  set found {}
  foreach entry $north {
    lassign $entry centre name group layer
    if {[dict exists $found $name]} {
      lappend misses "shapes: $name has more than one shape on the north edge"
      continue
    }
    dict set found $name 1
    if {![dict exists $planned $name]} {
      lappend misses [format "extra: %s at %.3f um on %s is not in the table" $name $centre $layer]
      continue
    }
    lassign [dict get $planned $name] position planned_layer
    # Positions are compared in nm, to within 1 nm.
    if {abs($centre * 1000.0 - round($position * 1000.0)) > 1.0 + 1e-6} {
      lappend misses [format "position: %s at %.3f um, the table has %.3f um" $name $centre $position]
    }
    if {$layer ne $planned_layer} {
      lappend misses "layer: $name on $layer, the table has $planned_layer"
    }
  }
  foreach name [dict keys $planned] {
    if {![dict exists $found $name]} {
      lappend misses [format "missing: %s (%.3f um in the table) has no pin on the north edge" $name [lindex [dict get $planned $name] 0]]
    }
  }

  foreach miss [lrange $misses 0 19] {
    puts "NORTH-FAIL $miss"
  }
  if {[llength $misses] > 20} {
    puts "NORTH-FAIL [llength $misses] misses in all"
  }
  if {[llength $misses] > 0} {
    puts "north_pins: [llength $misses] misses against $doc_file"
    exit 1
  }
  puts "north_pins: all $order north pins as in $doc_file"
  exit 0
}

proc simple_table {out columns rows} {
  set widths [lmap column $columns {string length $column}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  puts $out $rule
  foreach row [linsert $rows 0 $columns] {
    puts $out [string trimright [join [lmap width $widths cell $row {format %-*s $width $cell}] "  "]]
    if {$row eq $columns} {
      puts $out $rule
    }
  }
  puts $out $rule
}

proc paragraph {out text} {
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > 80} {
      puts $out $line
      set line $word
    } else {
      set line [string trim "$line $word"]
    }
  }
  puts $out $line
  puts $out ""
}

# Generated page
if {[llength $unplaced] > 0} {
  stop "[llength $unplaced] translation-block ports have no north pin, first [lindex $unplaced 0]"
}
set strays [lsearch -all -inline -exact -index 2 $north none]
if {[llength $strays] > 0} {
  stop "[llength $strays] other ports have a pin on the north edge, first [lindex $strays 0 1]"
}

set source [setting NORTH_PINS_SOURCE "``$db_file``"]
set die_width [expr {[$die dx] / $dbu}]
set out [open $doc_file.new w]
puts $out "North-edge pins"
puts $out "==============="
puts $out ""
paragraph $out "Generated by ``scripts/north_pins.tcl`` from $source. Regenerate it with\
  ``make north-pins DB=<database>``, and compare a database with it by\
  ``make north-pins-check DB=<database>``. Do not edit it by hand."
paragraph $out [format "The table lists every pin on the north edge of ``%s``, from west to east.\
  A position is the pin's centre in um from the die's west edge (the die is %.3f um wide),\
  and a width is the pin's extent along the edge. The order rule, the pitch and the\
  translation block's ports that face each group are given in the Integration notes,\
  section North-edge pin order." [$block getName] $die_width]

# Groups
set summary {}
foreach {pattern group} $groups {
  set members [lsearch -all -inline -exact -index 2 $north $group]
  if {[llength $members] == 0} {
    stop "no pin of $group on the north edge"
  }
  set positions [lmap entry $members {lindex $entry 0}]
  set steps {}
  for {set index 1} {$index < [llength $positions]} {incr index} {
    lappend steps [format %.3f [expr {[lindex $positions $index] - [lindex $positions [expr {$index - 1}]]}]]
  }
  set steps [lsort -unique -real $steps]
  set pitch [expr {[llength $steps] == 1 ? [lindex $steps 0] : "[lindex $steps 0] to [lindex $steps end]"}]
  set layers [join [lsort -unique [lmap entry $members {lindex $entry 3}]] ", "]
  set depths [join [lsort -unique [lmap entry $members {format %.3f [lindex $entry 5]}]] ", "]
  lappend summary [list "``$group``" [llength $members] [format %.3f [lindex $positions 0]] [format %.3f [lindex $positions end]] $pitch $layers $depths]
}
simple_table $out {Group Pins {First (um)} {Last (um)} {Pitch (um)} Layer {Depth (um)}} $summary
puts $out ""

# Pins
set rows {}
set order 0
foreach entry $north {
  lassign $entry centre name group layer width
  incr order
  lappend rows [list $order "``$name``" "``$group``" [format %.3f $centre] $layer [format %.3f $width]]
}
simple_table $out {Order Port Group {x (um)} Layer {Width (um)}} $rows
close $out
file rename -force $doc_file.new $doc_file
puts "north_pins: $order north pins written to $doc_file"
