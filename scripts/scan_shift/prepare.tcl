# Simulation copy of a gate netlist and the chain data of one scan shift run

proc fail {message} {
  puts "SCAN-FAIL prepare: $message"
  exit 1
}

if {[llength $argv] != 4} {
  fail "usage: prepare.tcl NETLIST CHAIN_FILE OUT_DIR CHAINS (a comma list, or all)"
}
lassign $argv netlist chain_file out_dir run_list
foreach input [list $netlist $chain_file] {
  if {![file readable $input]} {
    fail "$input cannot be read"
  }
}
file mkdir $out_dir

# Chain file
# Every line must parse, and each chain must list exactly as many flops as its
# header gives. Lockup latches are listed but hold no cycle.
set handle [open $chain_file r]
set line_number 0
set chain -1
set lengths [dict create]
set stages [dict create]
set listed [dict create]
set lockups [dict create]
while {[gets $handle line] >= 0} {
  incr line_number
  if {[string trim $line] eq "" || [string match "#*" $line]} continue
  if {[regexp {^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$} $line -> chain in_index out_index length]} {
    if {$in_index != $chain || $out_index != $chain} {
      fail "$chain_file:$line_number: chain $chain names scan_in\[$in_index\] and scan_out\[$out_index\]"
    }
    if {[dict exists $lengths $chain]} {
      fail "$chain_file:$line_number: chain $chain is listed twice"
    }
    dict set lengths $chain $length
    dict set stages $chain {}
  } elseif {$chain < 0} {
    fail "$chain_file:$line_number: stage before the first chain header"
  } elseif {[regexp {^lockup (\S+)$} $line -> name]} {
    dict set lockups $name $chain
  } elseif {[regexp {^\S+$} $line]} {
    if {[dict exists $listed $line]} {
      fail "$chain_file:$line_number: $line is listed twice"
    }
    dict set listed $line $chain
    dict lappend stages $chain $line
  } else {
    fail "$chain_file:$line_number: cannot parse '$line'"
  }
}
close $handle

set chains [dict size $lengths]
if {$chains == 0} {
  fail "$chain_file lists no chain"
}
for {set index 0} {$index < $chains} {incr index} {
  if {![dict exists $lengths $index]} {
    fail "$chain_file has no chain $index"
  }
  set length [dict get $lengths $index]
  if {[llength [dict get $stages $index]] != $length} {
    fail "chain $index header gives $length flops, its stage list holds [llength [dict get $stages $index]]"
  }
  if {$length == 0} {
    fail "chain $index is empty"
  }
}

# Chains of this run
if {$run_list eq "all"} {
  set run_chains [dict keys $lengths]
} else {
  set run_chains [split $run_list ,]
}
set longest 0
foreach index $run_chains {
  if {![dict exists $lengths $index]} {
    fail "$chain_file has no chain $index"
  }
  set longest [expr {max($longest, [dict get $lengths $index])}]
}

# Netlist
set handle [open $netlist r]
set text [read $handle]
close $handle
foreach port {scan_in scan_out} direction {input output} {
  if {![regexp -line "^\\s*$direction \\\[(\\d+):0\\\] $port;" $text -> msb]} {
    fail "$netlist declares no $direction bus $port"
  }
  if {$msb + 1 != $chains} {
    fail "$netlist has [expr {$msb + 1}] bits of $port, $chain_file lists $chains chains"
  }
}
if {![regexp -line {^\s*input scan_en;} $text]} {
  fail "$netlist has no scan_en input"
}

# Every threshold voltage maps to the RVT model, which has the same function.
set cells [regsub -all -line {^(\s*[A-Za-z0-9]+_ASAP7_75t_)(?:L|SL) } $text {\1R } text]

# Scan flops get a wrapper with clock-to-output delay. The cell models have
# none, so a flop on a shallow clock leaf could update in the same time step
# as its successor's clock edge arrives through more buffers, and the successor
# would then take the new value.
set scan_flops [regsub -all -line {^(\s*SDFHx[1-4])_ASAP7_75t_R } $text {\1_delayed } text]

# Flops and latches against the chain file
# Every flop must be a scan flop on a chain, and every latch a listed lockup
# latch. The clock pins of scan flops outside this run are tied low, which
# saves most of the simulation time, since Icarus spends it on the clock events
# of the scan flops. A chain of this run that reaches one of them reads X and
# fails.
set lines [split $text "\n"]
unset text
set found [dict create]
set found_lockups [dict create]
set frozen 0
set freeze 0
set output {}
foreach line $lines {
  if {[regexp {^\s*([A-Za-z0-9]+)_(?:ASAP7_75t_R|delayed)\s+\\?(\S+)\s} $line -> cell name]} {
    if {[regexp {^SDFHx[1-4]$} $cell]} {
      if {![dict exists $listed $name]} {
        fail "scan flop $name of the netlist is on no chain of $chain_file"
      }
      dict set found $name 1
      set freeze [expr {[lsearch -exact $run_chains [dict get $listed $name]] < 0}]
      incr frozen $freeze
    } elseif {[regexp {^(?:DLL|DHL)} $cell]} {
      if {![dict exists $lockups $name]} {
        fail "latch $name ($cell) of the netlist is no lockup latch of $chain_file"
      }
      dict set found_lockups $name 1
    } elseif {[regexp {^(?:DFF|SDF|ASYNC)} $cell]} {
      fail "flop $name ($cell) of the netlist has no scan"
    }
  }
  if {$freeze && ([regsub {\.CLK\([^)]*\)} $line {.CLK(1'b0)} line] || [string match "*);" [string trimright $line]])} {
    set freeze 0
  }
  lappend output $line
}
foreach {kind names present} [list flop $listed $found "lockup latch" $lockups $found_lockups] {
  set missing 0
  set first ""
  foreach name [dict keys $names] {
    if {![dict exists $present $name]} {
      incr missing
      if {$first eq ""} {
        set first $name
      }
    }
  }
  if {$missing > 0} {
    fail "$missing of [dict size $names] ${kind}s of the chain file are not in the netlist, first $first"
  }
}

set handle [open $out_dir/netlist.v w]
puts -nonewline $handle [join $output "\n"]
close $handle

# Chain data for the testbench
set handle [open $out_dir/chains.svh w]
puts $handle "localparam int CHAINS = $chains;"
puts $handle "localparam int LONGEST = $longest;"
puts $handle "function automatic int file_length(input int chain);"
puts $handle "  case (chain)"
foreach index $run_chains {
  puts $handle "    $index: return [dict get $lengths $index];"
}
puts $handle "    default: return 0;"
puts $handle "  endcase"
puts $handle "endfunction"

# Every flop of the run by its position, read from the netlist by name
puts $handle "task automatic check_stages(input int cycle);"
foreach index $run_chains {
  set position 0
  foreach name [dict get $stages $index] {
    incr position
    puts $handle "  stage_check(cycle, $index, $position, \"$name\", dut.\\$name .QN);"
  }
}
puts $handle "endtask"
close $handle

puts "prepare: chains [join $run_chains ,] of $chains, up to $longest flops, [expr {$scan_flops - $frozen}] of $scan_flops scan flops clocked, [dict size $lockups] lockup latches, $cells cells mapped to RVT models"
