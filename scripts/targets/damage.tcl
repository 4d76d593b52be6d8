# Damaged copy of a database, to see each target check fail for its own reason
# Run: DAMAGE=utilization|outline|slvt|station DAMAGE_IN=... DAMAGE_OUT=... openroad -exit -no_init scripts/targets/damage.tcl

read_db $::env(DAMAGE_IN)
set db [ord::get_db]
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

proc scaled {box x_scale y_scale} {
  set x [$box xMin]
  set y [$box yMin]
  set right [expr {$x + round([$box dx] * $x_scale)}]
  set top [expr {$y + round([$box dy] * $y_scale)}]
  return [odb::new_Rect $x $y $right $top]
}

switch $::env(DAMAGE) {
  utilization {
    # Die and core grow by a quarter each way, so the ratio stays and the
    # utilization falls to 64% of its figure.
    $block setDieArea [scaled $die 1.25 1.25]
    $block setCoreArea [scaled $core 1.25 1.25]
    puts "Damage: die and core 1.25 times as wide and as tall"
  }
  outline {
    # Die and core become square with the area they had, so only the outline moves.
    set die_side [expr {sqrt(double([$die dx]) * [$die dy])}]
    set core_side [expr {sqrt(double([$core dx]) * [$core dy])}]
    $block setDieArea [scaled $die [expr {$die_side / [$die dx]}] [expr {$die_side / [$die dy]}]]
    $block setCoreArea [scaled $core [expr {$core_side / [$core dx]}] [expr {$core_side / [$core dy]}]]
    puts "Damage: die and core made square at their areas"
  }
  slvt {
    # Cells take their SLVT master in turn until 40% of them are SLVT.
    set cells {}
    set slvt 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
      if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
      } else {
        lappend cells $inst
      }
    }
    set wanted [expr {int(0.40 * ($slvt + [llength $cells])) - $slvt}]
    set swapped 0
    foreach inst $cells {
      if {$swapped >= $wanted} break
      regsub {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] {_ASAP7_75t_SL} name
      set master [$db findMaster $name]
      if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr swapped
      }
    }
    puts "Damage: $swapped cells swapped to SLVT"
  }
  station {
    # The loads of one middle feedthrough register move onto its D net, so that
    # bit skips the station.
    set inst [$block findInst {u_feedthrough.ft_mid_data\[0\]_reg}]
    if {$inst eq "NULL"} {
      puts "Damage: no u_feedthrough.ft_mid_data\[0\]_reg in $::env(DAMAGE_IN)"
      exit 1
    }
    set input [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    set moved 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
        incr moved
      }
    }
    puts "Damage: $moved loads of [$inst getName] moved onto its D net [$input getName]"
  }
  default {
    puts "Damage: unknown DAMAGE $::env(DAMAGE)"
    exit 1
  }
}

write_db $::env(DAMAGE_OUT)
