# Bus stage timing shared by the ECO's threshold swaps and the Bus plan document

# Worst setup path from one set of stage objects to another. A start is
# {name port} or {name instance}, an end {port name} or {pin name}.
proc bus_stage_path {starts ends} {
  set from {}
  foreach start $starts {
    lassign $start name kind
    if {$kind eq "port"} {
      lappend from {*}[get_ports $name]
    } else {
      lappend from [sta::find_instance $name]
    }
  }
  set to {}
  foreach end $ends {
    lassign $end kind name
    if {$kind eq "port"} {
      lappend to {*}[get_ports $name]
    } else {
      lappend to [sta::find_pin $name]
    }
  }
  set worst ""
  foreach path_end [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1] {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

# Copy of a SPEF in which every signal net counts its coupling capacitors
# twice, as for neighbours that switch the other way at the same time. Clock
# nets, listed one to a line in clock_file, keep theirs once, because a slower
# capture clock would hide part of the data's delay. The copy is needed
# because read_spef -coupling_reduction_factor of this OpenSTA reads any
# factor other than 0 as 1. Coupling capacitors are the *CAP lines with two
# nodes. SPEF names escape their dots and the database's do not, so both are
# compared without backslashes. Returns the number of capacitors doubled.
proc double_coupling {spef copy clock_file} {
  set script {
    BEGIN {while ((getline line < clocks) > 0) clock[line] = 1}
    /^\*[A-Z]/ {mapping = ($1 == "*NAME_MAP")}
    mapping && /^\*[0-9]+ / {name = $2; gsub(/\\/, "", name); names[$1] = name}
    /^\*D_NET/ {net = ($2 in names) ? names[$2] : $2; gsub(/\\/, "", net); skip = (net in clock)}
    /^\*CAP/ {inside = 1; print > copy; next}
    /^\*/ {inside = 0}
    inside && NF == 4 && !skip {count++; $4 = 2 * $4}
    {print > copy}
    END {print count + 0}
  }
  return [exec awk -v copy=$copy -v clocks=$clock_file $script $spef]
}

# The clock nets of the database, for double_coupling
proc write_clock_nets {file_name} {
  set handle [open $file_name w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      puts $handle [string map {\\ {}} [$net getName]]
    }
  }
  close $handle
}
