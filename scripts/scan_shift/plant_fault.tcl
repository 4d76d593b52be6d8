# Copy of a gate netlist with one scan connection broken

proc fail {message} {
  puts "plant_fault: $message"
  exit 1
}

if {[llength $argv] != 4} {
  fail "usage: plant_fault.tcl swap|tie|lockup NETLIST CHAIN_FILE OUT_NETLIST"
}
lassign $argv mode netlist chain_file out_netlist

# Flops of every chain, and the flop after each lockup latch
set handle [open $chain_file r]
set chain -1
set stages [dict create]
set lockups {}
set lockup ""
while {[gets $handle line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    dict set stages $chain {}
  } elseif {[regexp {^lockup (\S+)$} $line -> lockup]} {
    continue
  } elseif {$chain >= 0 && [regexp {^\S+$} $line] && ![string match "#*" $line]} {
    dict lappend stages $chain $line
    if {$lockup ne ""} {
      lappend lockups [list $chain $lockup $line]
      set lockup ""
    }
  }
}
close $handle

set handle [open $netlist r]
set text [read $handle]
close $handle

# Start and end of the net name on one pin of an instance statement
proc pin_range {name pin} {
  global text
  set start [string first " \\$name  (" $text]
  if {$start < 0} {
    set start [string first " $name (" $text]
  }
  if {$start < 0} {
    fail "instance $name is not in the netlist"
  }
  set end [string first ";" $text $start]
  set connection [string first ".$pin\(" $text $start]
  if {$connection < 0 || $connection > $end} {
    fail "instance $name has no $pin connection"
  }
  set first [expr {$connection + [string length $pin] + 2}]
  set close [string first ")" $text $first]
  return [list $first [expr {$close - 1}]]
}

proc stage {chain fraction} {
  global stages
  if {![dict exists $stages $chain]} {
    fail "the chain file has no chain $chain"
  }
  set flops [dict get $stages $chain]
  return [lindex $flops [expr {int([llength $flops] * $fraction)}]]
}

switch $mode {
  swap {
    # A quarter down chain 3 against three quarters down chain 5, so that
    # both chains change length
    set first_flop [stage 3 0.25]
    set second_flop [stage 5 0.75]
    lassign [pin_range $first_flop SI] first_start first_end
    lassign [pin_range $second_flop SI] second_start second_end
    set first_net [string range $text $first_start $first_end]
    set second_net [string range $text $second_start $second_end]

    # Replace the later one first so that the earlier offsets stay valid.
    if {$first_start > $second_start} {
      set text [string replace $text $first_start $first_end $second_net]
      set text [string replace $text $second_start $second_end $first_net]
    } else {
      set text [string replace $text $second_start $second_end $first_net]
      set text [string replace $text $first_start $first_end $second_net]
    }
    puts "plant_fault: SI nets of $first_flop ($first_net) and $second_flop ($second_net) swapped"
  }
  tie {
    # The middle of chain 7, which leaves its scan_out stuck
    set flop [stage 7 0.5]
    lassign [pin_range $flop SI] start end
    set net [string range $text $start $end]
    set text [string replace $text $start $end "1'b0"]
    puts "plant_fault: SI of $flop tied low (was $net)"
  }
  lockup {
    # The flop after the lockup latch of chain 11 reads the latch's input.
    set index [lsearch -exact -index 0 $lockups 11]
    if {$index < 0} {
      fail "the chain file has no lockup latch in chain 11"
    }
    lassign [lindex $lockups $index] chain latch flop
    lassign [pin_range $latch D] start end
    set latch_input [string range $text $start $end]
    lassign [pin_range $flop SI] start end
    set net [string range $text $start $end]
    set text [string replace $text $start $end $latch_input]
    puts "plant_fault: SI of $flop moved from $net to $latch_input, the input of $latch"
  }
  default {
    fail "unknown fault $mode, expected swap, tie or lockup"
  }
}

set handle [open $out_netlist w]
puts -nonewline $handle $text
close $handle
