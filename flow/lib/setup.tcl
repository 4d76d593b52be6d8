# Platform views and block settings for every OpenROAD stage

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set design_name [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "iommu_ctx_msi"}]
set block_dir $flow_dir/$design_name
source $block_dir/setup.tcl

set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set report_dir $build_dir/reports
file mkdir $report_dir
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

proc vt_tag {vt} {
  return [string map {VT ""} $vt]
}

# Physical views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform_dir/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}

source $platform_dir/liberty_suppressions.tcl

# Timing views by corner
# The standard cells are read first so that SDC units stay in ps and fF.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
set corner_process {slow SS fast FF typical TT}
define_corners {*}$corners
foreach corner $corners {
  set process [dict get $corner_process $corner]
  foreach vt $vt_list {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$date.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
}

proc load_design {db_file} {
  global design_name block_dir
  read_db $db_file
  read_sdc $block_dir/func.sdc
  set_routing_and_rc
}

proc set_routing_and_rc {{capacitance_scale 1.0}} {
  global platform_dir min_routing_layer max_routing_layer min_clock_routing_layer
  source $platform_dir/setRC.tcl

  # Signal layers with their capacitance scaled, for repair at global route
  if {$capacitance_scale != 1.0} {
    set handle [open $platform_dir/setRC.tcl]
    set scaled 0
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
        set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $capacitance_scale}]
        incr scaled
      }
    }
    close $handle
    if {$scaled != 6} {
      fail "found $scaled of the 6 signal layers M2 to M7 in the platform's RC settings"
    }
  }

  # The platform gives M8 and M9 no resistance, which stops grid analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-01
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-01

  # Clock nets are estimated on M5, where the tree is routed.
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
}

proc set_dont_use_cells {} {
  global dont_use_cells
  foreach pattern $dont_use_cells {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells] > 0} {
      set_dont_use $cells
    }
  }
}

proc fail {message} {
  puts "FLOW-ERROR $message"
  exit 1
}
