# Clock-pin slew at the typical corner on the routed database, in a session of
# its own: the leaf nets whose registers see more than the ECO's target are
# written for flow/lib/eco.tcl to split
source [file join [file dirname [info script]] setup.tcl]

load_design $build_dir/5_route.odb
read_spef $build_dir/5_route.spef
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# The sign-off clocks check limits clock-pin slew at TT to 60 ps. In run 25 it
# failed at 67.3 ps on 17 registers of one leaf of 20 registers spread over
# 40 x 27 um, which the flow's two corners never looked at. Leaves are split
# from 5 ps under the limit, since their wires are routed again.
set clock_slew_target 55.0
set slow_leaves [dict create]
set worst 0.0
set count 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  set worst [expr {max($worst, $slew)}]
  if {$slew <= $clock_slew_target} continue
  incr count
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {![dict exists $slow_leaves [$net getName]] || [dict get $slow_leaves [$net getName]] < $slew} {
    dict set slow_leaves [$net getName] $slew
  }
}
set handle [open $build_dir/clock_leaves.txt w]
dict for {net slew} $slow_leaves {
  puts $handle [format "%s %.1f" $net $slew]
}
close $handle
puts [format "ECO: clock-pin slew at TT %.1f ps at worst, %d pins on %d leaves over %.0f ps" \
  $worst $count [dict size $slow_leaves] $clock_slew_target]
