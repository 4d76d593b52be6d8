# iommu_ctx_msi power grid: rails, M5 and M6, dense M7, M8 and M9 mesh on the bump array

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump array, one bump every 50 um for each rail, VSS offset by half a pitch
# in both directions
set bump_pitch 50.0
set bump_offsets {VDD 25.0 VSS 50.0}

# Core grid
# M5 at 5.4 um keeps the rail ends beside the macro halos within 5.4 um of a
# strap. Run 9 routed 11.6 mm of signal on M7, about 1% of its tracks, so M7
# takes a strap pair every 2.688 um (42 tracks) and shares the vertical
# current with M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.16 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.8 -pitch 2.688 -offset 2.0

# M8 and M9 carry no signals. Nine strap pairs per bump pitch, VSS first, put
# every bump on a crossing of its own net's M8 and M9 straps. Straps of 1.77 um
# leave 1.008 um between nets, just over the deck's 1.0 um for wide M8 and M9,
# and stay under the 1.805 um width that asks for two-cut vias.
set top_width 1.77
set top_pitch [expr {round($bump_pitch / 9 * $dbu) / double($dbu)}]
set top_spacing [expr {$top_pitch / 2 - $top_width}]
foreach {layer origin} [list M8 $core_bottom M9 $core_left] {
  set top_offset [expr {fmod([dict get $bump_offsets VSS] - $origin, $top_pitch)}]
  add_pdn_stripe -grid core -layer $layer -width $top_width -spacing $top_spacing -pitch $top_pitch -offset $top_offset -starts_with GROUND
}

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
# its own M5 straps down to its M4 supply pins. They are 0.312 um wide for
# more cuts to the pins and to M6, because the DC tag column draws 13 mW in
# 5.5 um of width.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.312 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Feed points for static IR drop, one a bump on the nearest M9 strap of its net
set handle [open $build_dir/power_sources.txt w]
dict for {net offset} $bump_offsets {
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
