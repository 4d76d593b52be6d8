# iommu_ctx_msi power grid: rails, light M5 and M6, M7 straps, M8 and M9 mesh

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.16 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7, and between M8 and M9, break the
# deck's cut spacing, so their pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# Narrow macros (5.5 um) would miss the core's M5 pitch, so every macro gets
# its own M5 straps down to its M4 supply pins.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Feed points for static IR drop, one a bump on a 50 um array for each rail,
# with the VSS array offset by half a pitch in both directions.
set bump_pitch 50.0
set handle [open $build_dir/power_sources.txt w]
foreach {net offset} {VDD 25.0 VSS 50.0} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set points {}
  for {set y $offset} {$y < $die_top - 10.0} {set y [expr {$y + $bump_pitch}]} {
    for {set x $offset} {$x < $die_right - 10.0} {set x [expr {$x + $bump_pitch}]} {
      set nearest [lindex $straps 0]
      foreach strap $straps {
        if {abs($strap - $x) < abs($nearest - $x)} {
          set nearest $strap
        }
      }
      lappend points [format {["M9", %.3f, %.3f]} $nearest $y]
    }
  }
  puts $handle "sources.$net = \[[join $points {, }]\]"
}
close $handle
