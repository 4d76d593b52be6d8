# Dumps the outline, macros, standard cells and pins of a database for layout_picture.py
# Run: BOXES_DB=IN.odb BOXES_OUT=OUT.txt openroad -exit -no_init scripts/layout_boxes.tcl
read_db $::env(BOXES_DB)
set block [ord::get_db_block]
set out [open $::env(BOXES_OUT) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] eq "CORE"} {
    set kind cell
  } else {
    continue
  }
  set line "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  if {$kind eq "macro"} {
    set parts [lmap part [split [$inst getName] "./"] {string map {u_ ""} $part}]
    append line " [join [lrange $parts 0 end-1] " "]"
  }
  puts $out $line
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
