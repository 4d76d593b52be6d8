# Port arcs of the Liberty model against the block's own timing at one corner.
# ARCS_SIDE=block times the final database in openroad and writes ARCS_TABLE,
# ARCS_SIDE=model times the model alone in sta and compares with that table.

# The model is OpenSTA's own timing of this database, so its setup and hold
# arcs agree with the block exactly. Its output arcs differ only by the wire
# resistance between the output driver and the pin, which the model leaves
# out of series with the external load (0.4 ps at most on run 16's routed
# database with its extracted SPEF, 0.7 ps on its global route). 2 ps allows
# for the longest port wires and still fails on a port load counted twice,
# which costs 9 to 12 ps at SS and 5 ps at FF.
set tolerance_ps 2.0

set side $::env(ARCS_SIDE)
set corner $::env(ARCS_CORNER)
set table $::env(ARCS_TABLE)

# Ports checked, by edge: the worst bit of each group is timed at rise and fall.
set groups {
  input agg_hdr_data* clk
  input agg_hdr_valid clk
  input xlt_fsr_data* clk
  input xlt_ctx_ready clk
  input xlt_ft_data* clk
  input fab_rsp_data* clk
  input fab_req_credit clk
  input reg_wdata* mgmt_clk
  output agg_hdr_ready clk
  output xlt_ctx_data* clk
  output xlt_gst_req_data* clk
  output fab_req_data* clk
  output fab_ft_data* clk
  output reg_rdata* mgmt_clk
}

# Design
if {$side eq "block"} {
  source [file join [file dirname [file normalize [info script]]] .. .. flow lib setup.tcl]
  read_db $::env(ARCS_DB)
  set_routing_and_rc
  read_spef -corner $corner $::env(ARCS_SPEF)
} else {
  read_liberty $::env(ARCS_LIB)
  read_verilog $::env(ARCS_WRAPPER)
  link_design $::env(ARCS_TOP)
}

# Constraints
# Both sides are timed alike: every port at zero delay against its clock,
# 4 fF on every output as in the functional constraints, no driving cell and
# no derates, since the model is written without them and the integration
# applies its own to the model's arcs.
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name mgmt_clk -period 5000 [get_ports mgmt_clk]
set_case_analysis 0 [get_ports scan_en]
set_load 4 [all_outputs]
foreach {direction pattern clock} $groups {
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $pattern]
  } else {
    set_output_delay 0 -clock $clock [get_ports $pattern]
  }
}
# An ideal clock would take the model's internal clock latency off its hold
# and output arcs, so the model's clock is propagated too (zero at its pin).
set_propagated_clock [all_clocks]

proc worst_slack {args} {
  set worst ""
  foreach path_end [find_timing_paths {*}$args -group_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Arcs checked at each port: setup and hold from an input, clock to output at
# an output (the model's early clock to output is its late one).
proc port_arcs {direction} {
  if {$direction eq "input"} {
    return {setup rise -rise_from max setup fall -fall_from max hold rise -rise_from min hold fall -fall_from min}
  }
  return {output rise -rise_to max output fall -fall_to max}
}

if {$side eq "block"} {
  set handle [open $table.new w]
  puts $handle "# corner\t$corner"
  set rows 0
  foreach {direction pattern clock} $groups {
    set ports [get_ports $pattern]
    set ends [find_timing_paths [expr {$direction eq "input" ? "-from" : "-to"}] $ports -path_delay max -group_path_count 1]
    if {[llength $ends] == 0} {
      puts "HANDOFF-FAIL arcs $corner: no timed path at $pattern"
      exit 1
    }
    set point [get_property [lindex $ends 0] [expr {$direction eq "input" ? "startpoint" : "endpoint"}]]
    set port [get_full_name $point]
    foreach {check edge option delay} [port_arcs $direction] {
      set slack [worst_slack $option [get_ports $port] -path_delay $delay]
      if {$slack eq ""} continue
      puts $handle [join [list $port $direction $clock $check $edge [format %.3f $slack]] "\t"]
      incr rows
    }
  }
  close $handle
  file rename -force $table.new $table
  puts "arcs: $rows arcs of the block at corner $corner in $table"
  exit 0
}

# Model side: the same arcs through the Liberty model
set handle [open $table]
set lines [split [string trim [read $handle]] "\n"]
close $handle
if {[lindex $lines 0] ne "# corner\t$corner"} {
  puts "HANDOFF-FAIL arcs $corner: $table is not a table of corner $corner"
  exit 1
}
set checked 0
set failed 0
foreach line [lrange $lines 1 end] {
  lassign [split $line "\t"] port direction clock check edge block_slack
  foreach {arc_check arc_edge option delay} [port_arcs $direction] {
    if {$arc_check eq $check && $arc_edge eq $edge} break
  }
  set model_slack [worst_slack $option [get_ports $port] -path_delay $delay]
  incr checked
  if {$model_slack eq ""} {
    puts "HANDOFF-FAIL arcs $corner: $port $check $edge has no arc in the model (block slack $block_slack ps)"
    incr failed
    continue
  }
  set difference [expr {$model_slack - $block_slack}]
  set text [format "%s %s %s: model slack %.1f ps, block %.1f ps, difference %+.1f ps" \
    $port $check $edge $model_slack $block_slack $difference]
  if {abs($difference) > $tolerance_ps} {
    puts "HANDOFF-FAIL arcs $corner: $text"
    incr failed
  } else {
    puts "  $text"
  }
}
if {$checked == 0} {
  puts "HANDOFF-FAIL arcs $corner: no arc in $table"
  exit 1
}
if {$failed > 0} {
  puts "arcs: $failed of $checked arcs at corner $corner differ"
  exit 1
}
puts "HANDOFF-PASS arcs $corner: $checked arcs of the model within $tolerance_ps ps of the block"
