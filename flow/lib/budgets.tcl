# Port budgets of a session with several corners, as the sign-off times them
# with one corner loaded
#
# The constraints give every port its delay against the register clock pin
# nearest the mean clock arrival (at_mean_arrival of the sign-off command's
# sdc.tcl). With one corner loaded, that is the pin nearest that corner's
# mean; with the slow and fast corners loaded together, it is the pin whose
# larger distance from the two means is least, which can sit several ps from
# either mean. On run 21's final database, a session with both corners read
# setup +5.1 ps at the slow corner and a session with the slow corner alone
# -0.4 ps, on the feedthrough's input stage: its port budgets were 5.5 ps
# apart. The sign-off command loads one corner at a time.
#
# Sourced before read_sdc, this file wraps the timer's port-delay commands.
# Where a delay is set against a reference pin, it is moved by the difference
# between that pin's clock arrival and the arrival at the pin that a session of
# one corner would choose: a -max delay by the difference at the setup corner
# (slow), a -min delay by the difference at the hold corner (fast). The timer
# then gives setup at the slow corner and hold at the fast corner as sessions
# of one corner do. Setup at the fast corner and hold at the slow corner are
# off by the difference between the two shifts, which each session prints
# ("Port budgets:"). On run 21's final database the shifts were -5.53 ps
# (slow) and +2.42 ps (fast): setup at SS read -0.41 ps and hold at FF 7.41 ps,
# as in sessions of one corner, and hold at SS 23.98 ps against 20.84 ps alone.
#
# With one corner loaded, the chosen pins are the same and nothing moves.

namespace eval ::flow_budgets {
  variable shifts {}
  variable reported {}
}

# Early (min) or late (max) arrival of a rising clock edge at a register clock
# pin, by clock and corner, in the timer's units
proc ::flow_budgets::rising {pin side} {
  set found {}
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
    lassign $key clock corner edge
    if {$edge eq "rise"} {
      dict set found $clock $corner $time
    }
  }
  return $found
}

# The shifts of one clock and reference pin: {max seconds min seconds}
proc ::flow_budgets::shifts_for {clock_name reference} {
  global corners
  set setup_corner [expr {[lsearch $corners slow] >= 0 ? "slow" : [lindex $corners 0]}]
  set hold_corner [expr {[lsearch $corners fast] >= 0 ? "fast" : [lindex $corners 0]}]
  lassign [::clock_arrival::measure $clock_name] name pins means
  if {![dict size $means]} {
    error "flow_budgets: clock $clock_name has no propagated arrivals"
  }
  set result {}
  foreach {side corner} [list max $setup_corner min $hold_corner] {
    if {![dict exists $means $corner]} {
      error "flow_budgets: clock $clock_name has no mean arrival at corner $corner"
    }
    set mean [dict get $means $corner]
    # The pin that at_mean_arrival chooses with this corner alone: the least
    # distance of its midway rising arrival from the mean, the first by name
    # among equals.
    set ranked {}
    dict for {pin pin_corners} $pins {
      set midway [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $midway $name $corner]} continue
      lappend ranked [list [expr {abs([dict get $midway $name $corner] - $mean)}] [sta::get_full_name $pin] $pin]
    }
    if {![llength $ranked]} {
      error "flow_budgets: no register of clock $clock_name has a rising arrival at corner $corner"
    }
    set alone [lindex [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] 2]
    set here [rising $reference $side]
    set there [rising $alone $side]
    if {![dict exists $here $name $corner] || ![dict exists $there $name $corner]} {
      error "flow_budgets: no $side arrival of $name at corner $corner on [sta::get_full_name $reference] or [sta::get_full_name $alone]"
    }
    set shift [expr {[dict get $here $name $corner] - [dict get $there $name $corner]}]
    dict set result $side $shift
    puts [format "Port budgets: clock %s, %s delays against %s, which a session of corner %s alone replaces by %s, %+.2f ps" \
      $name $side [sta::get_full_name $reference] $corner [sta::get_full_name $alone] [expr {$shift * 1e12}]]
  }
  return $result
}

proc ::flow_budgets::shift {clock reference min_max} {
  variable shifts
  if {$reference eq "NULL" || $clock eq "NULL"} {
    return 0.0
  }
  if {$min_max ni {max min}} {
    error "flow_budgets: a port delay against [sta::get_full_name $reference] is set for $min_max; set -max and -min apart"
  }
  set key [list [sta::get_name $clock] [sta::get_full_name $reference]]
  if {![dict exists $shifts $key]} {
    dict set shifts $key [shifts_for [sta::get_name $clock] $reference]
  }
  return [dict get $shifts $key $min_max]
}

# An input's delay counts from the reference pin's arrival: the data arrives
# the shift earlier at the pin a session of one corner chooses.
if {[info commands ::flow_budgets::input_cmd] eq ""} {
  rename ::sta::set_input_delay_cmd ::flow_budgets::input_cmd
  proc ::sta::set_input_delay_cmd {pin edge clock clock_edge reference source network side add delay} {
    set delay [expr {$delay - [::flow_budgets::shift $clock $reference $side]}]
    ::flow_budgets::input_cmd $pin $edge $clock $clock_edge $reference $source $network $side $add $delay
  }
  # An output's required time counts from the reference pin's arrival too.
  rename ::sta::set_output_delay_cmd ::flow_budgets::output_cmd
  proc ::sta::set_output_delay_cmd {pin edge clock clock_edge reference source network side add delay} {
    set delay [expr {$delay + [::flow_budgets::shift $clock $reference $side]}]
    ::flow_budgets::output_cmd $pin $edge $clock $clock_edge $reference $source $network $side $add $delay
  }
}
