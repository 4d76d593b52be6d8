# Synthesis in Yosys, flat, at the slow corner
yosys -import

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set design_name [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "iommu_ctx_msi"}]
source $flow_dir/$design_name/setup.tcl
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set report_dir $build_dir/reports
file mkdir $report_dir $build_dir/lib
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Slow-corner Liberty, unpacked because ABC reads no compressed files
set cell_libs {}
set primary_tag [string map {VT ""} [lindex $vt_list 0]]
foreach vt $vt_list {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set name asap7sc7p5t_${group}_${vt}_SS_nldm_$date.lib
    set source $platform_dir/lib/NLDM/$name
    if {[file exists $source.gz]} {
      exec gzip -dc $source.gz > $build_dir/lib/$name
    } else {
      file copy -force $source $build_dir/lib/$name
    }
    lappend cell_libs $build_dir/lib/$name
  }
}
set seq_lib $build_dir/lib/asap7sc7p5t_SEQ_[lindex $vt_list 0]_SS_nldm_220123.lib

foreach lib $cell_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach master $macro_masters {
  read_liberty -overwrite -setattr liberty_cell -lib $platform_dir/lib/NLDM/$master.lib
}

# RTL
set slang_args [list -D SYNTHESIS --top $design_name --ignore-assertions]
foreach master $macro_masters {
  lappend slang_args --blackboxed-module $master
}
if {[info exists ::env(SYNTH_PARAMS)]} {
  foreach param $::env(SYNTH_PARAMS) {
    lappend slang_args -G $param
  }
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design_name

# Flops kept for the RTL comparison
# Memories become flops here and every flop is kept until it is mapped, because
# merged equal registers and renamed array words leave RTL registers unpaired.
yosys proc
memory_collect
memory_map
setattr -set keep 1 t:*dff*

# Generic synthesis
# The adder map stays empty and the generic ABC pass is skipped, because
# delay-mapped ripple logic met the period where the stock full adders did not.
synth -flatten -top $design_name -run :fine -noabc
synth -top $design_name -run fine: -noabc
chformal -remove
yosys rename -wire -suffix _reg t:*DFF* t:*dff*
opt -purge

# Flip-flops
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
setattr -unset keep
opt
setundef -zero

# Logic mapping for delay at the core period
# ABC's area script gave 538 um2 less logic on run 25's RTL, but run 27's
# global-route repair then reached only -30.1 ps where run 25's reached
# +11.0, on long control paths into the miss buffer.
set constraint_file $build_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$primary_tag"
puts $handle "set_load 3.898"
close $handle
set lib_args {}
foreach lib $cell_libs {
  lappend lib_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $constraint_file -D $clock_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary_tag H -locell TIELOx1_ASAP7_75t_$primary_tag L
insbuf -buf BUFx2_ASAP7_75t_$primary_tag A Y

# Reports and netlist
tee -o $report_dir/synth_check.txt check
set stat_args $lib_args
foreach master $macro_masters {
  lappend stat_args -liberty $platform_dir/lib/NLDM/$master.lib
}
tee -o $report_dir/synth_stat.txt stat {*}$stat_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v.new
