# Damaged copy of a placed database, for the check's own failure test
# Run: DAMAGE=macro|pin DAMAGE_IN=... DAMAGE_OUT=... openroad -exit -no_init flow/lib/damage_floorplan.tcl

read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]

switch $::env(DAMAGE) {
  macro {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        $inst setPlacementStatus $status
        puts "Damage: [$inst getName] turned to R180"
        break
      }
    }
  }
  pin {
    set pin [lindex [[$block findBTerm {xlt_ctx_data[0]}] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x [$box xMin]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer $x 0 [expr {$x + $width}] $height
    puts "Damage: xlt_ctx_data\[0\] moved to the south edge"
  }
}

write_db $::env(DAMAGE_OUT)
