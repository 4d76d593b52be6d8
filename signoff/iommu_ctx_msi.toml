# Sign-off configuration of iommu_ctx_msi (flat block, the only level)
include = ["signoff/iommu_ctx_msi.limits.toml", "signoff/iommu_ctx_msi.sources.toml"]
design = "design.json"

# At about 120,000 instances the layout and netlist tools run several times
# longer than the command's defaults allow.
patience = 4

[vars]
build = "build/flow"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/iommu_ctx_msi/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/iommu_ctx_msi/shift.sdc"]

# Macros: the kit's LEF and Liberty where they lie, our own behavioural models
[[macro]]
name = "fakeram7_64x256"
model = ["sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["sram/fakeram7_64x21.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sram/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sram/fakeregfile_64x64.sv"]

# Asynchronous inputs and crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "mgmt_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and enter through their domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.u_mgmt.req_flag_reg", "u_reg_port.u_core.ack_q_reg", "u_reg_port.mgmt_running_reg", "u_reg_port.core_running_reg"]
reason = "four-phase register-port handshake: the request and acknowledge levels and each side's running flag enter the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.u_mgmt.mgmt_addr[*]_reg", "u_reg_port.u_mgmt.mgmt_wdata[*]_reg", "u_reg_port.u_mgmt.mgmt_write_reg"]
reason = "address, write data and direction are held from the rise of the request until the acknowledge returns, and the core takes them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.u_core.core_rdata[*]_reg"]
to = ["u_reg_port.u_mgmt.mgmt_wdata[*]_reg"]
reason = "the core loads its read data when it first takes a request and, through a core reset too, holds it until the synchronized request has fallen; the management side takes it only on the synchronized acknowledge, in the edge at which it lowers the request"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_11"]
reason = "lockup latch (DLLx1 on mgmt_clk) between the management flops and the core flops of scan chain 11"

[[allow]]
what = "constant_output"
names = ["reg_rdata[47]", "reg_rdata[48]", "reg_rdata[49]", "reg_rdata[50]", "reg_rdata[51]", "reg_rdata[52]", "reg_rdata[53]", "reg_rdata[54]", "reg_rdata[55]", "reg_rdata[56]", "reg_rdata[57]", "reg_rdata[58]", "reg_rdata[59]", "reg_rdata[60]", "reg_rdata[61]", "reg_rdata[62]"]
reason = "no register has a field in read-data bits 62 to 47 (Interface specification, section Register port (mgmt_clk)), so they read 0"

[[allow]]
what = "unread_input"
names = ["reg_wdata[48]", "reg_wdata[49]", "reg_wdata[50]", "reg_wdata[51]", "reg_wdata[52]", "reg_wdata[53]", "reg_wdata[54]", "reg_wdata[55]", "reg_wdata[56]", "reg_wdata[57]", "reg_wdata[58]", "reg_wdata[59]", "reg_wdata[60]", "reg_wdata[61]", "reg_wdata[62]", "reg_wdata[63]"]
reason = "no writable register has a field above bit 47 (Interface specification, section Register port (mgmt_clk))"

[[allow]]
what = "unread_input"
names = ["xlt_fsr_data[53]", "xlt_fsr_data[54]", "xlt_fsr_data[55]", "xlt_fsr_data[56]", "xlt_fsr_data[57]", "xlt_fsr_data[58]", "xlt_fsr_data[59]", "xlt_fsr_data[60]", "xlt_fsr_data[61]", "xlt_fsr_data[62]", "xlt_fsr_data[63]", "xlt_fsr_data[64]", "xlt_fsr_data[65]", "xlt_fsr_data[66]", "xlt_fsr_data[67]", "xlt_fsr_data[68]", "xlt_fsr_data[69]", "xlt_fsr_data[70]", "xlt_fsr_data[71]", "xlt_fsr_data[72]", "xlt_fsr_data[73]", "xlt_fsr_data[74]", "xlt_fsr_data[75]", "xlt_fsr_data[76]", "xlt_fsr_data[77]", "xlt_fsr_data[78]", "xlt_fsr_data[79]", "xlt_fsr_data[80]", "xlt_fsr_data[81]", "xlt_fsr_data[82]", "xlt_fsr_data[83]", "xlt_fsr_data[84]", "xlt_fsr_data[85]", "xlt_fsr_data[86]", "xlt_fsr_data[87]", "xlt_fsr_data[88]", "xlt_fsr_data[89]", "xlt_fsr_data[90]", "xlt_fsr_data[91]", "xlt_fsr_data[92]", "xlt_fsr_data[93]", "xlt_fsr_data[94]", "xlt_fsr_data[95]", "xlt_fsr_data[96]", "xlt_fsr_data[97]", "xlt_fsr_data[98]", "xlt_fsr_data[99]", "xlt_fsr_data[100]", "xlt_fsr_data[101]", "xlt_fsr_data[102]", "xlt_fsr_data[103]", "xlt_fsr_data[104]", "xlt_fsr_data[105]", "xlt_fsr_data[106]", "xlt_fsr_data[107]", "xlt_fsr_data[108]", "xlt_fsr_data[109]", "xlt_fsr_data[110]", "xlt_fsr_data[111]", "xlt_fsr_data[112]", "xlt_fsr_data[113]", "xlt_fsr_data[114]", "xlt_fsr_data[115]", "xlt_fsr_data[116]", "xlt_fsr_data[117]", "xlt_fsr_data[118]", "xlt_fsr_data[119]", "xlt_fsr_data[120]", "xlt_fsr_data[121]", "xlt_fsr_data[122]", "xlt_fsr_data[123]", "xlt_fsr_data[124]", "xlt_fsr_data[125]", "xlt_fsr_data[126]", "xlt_fsr_data[127]"]
reason = "bits 127 to 53 of the first-stage result are reserved (Interface specification, section First-stage result); only bits 52 to 0 are read"

[[allow]]
what = "unread_input"
names = ["xlt_gst_rsp_data[40]", "xlt_gst_rsp_data[41]", "xlt_gst_rsp_data[42]", "xlt_gst_rsp_data[43]", "xlt_gst_rsp_data[44]", "xlt_gst_rsp_data[45]", "xlt_gst_rsp_data[46]", "xlt_gst_rsp_data[47]", "xlt_gst_rsp_data[48]", "xlt_gst_rsp_data[49]", "xlt_gst_rsp_data[50]", "xlt_gst_rsp_data[51]", "xlt_gst_rsp_data[52]", "xlt_gst_rsp_data[53]", "xlt_gst_rsp_data[54]", "xlt_gst_rsp_data[55]", "xlt_gst_rsp_data[56]", "xlt_gst_rsp_data[57]", "xlt_gst_rsp_data[58]", "xlt_gst_rsp_data[59]", "xlt_gst_rsp_data[60]", "xlt_gst_rsp_data[61]", "xlt_gst_rsp_data[62]", "xlt_gst_rsp_data[63]"]
reason = "bits 63 to 40 of the G-stage response are reserved (Interface specification, section G-stage response); only bits 39 to 0 are read"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; scan_out is tied low in the RTL"

# Planted faults of the project's own checks
# Each build damages one input of the copy in place, named by a relative path
# so that only the copy is changed, and the check must then print its line.
[[fault]]
name = "floorplan_macro_turned"
build = "DAMAGE=macro DAMAGE_IN=build/flow/3_place.odb DAMAGE_OUT=build/flow/3_place.odb openroad -exit -no_init -threads 2 flow/lib/damage_floorplan.tcl"
command = "CHECK_DB=build/flow/3_place.odb openroad -exit -no_init -threads 2 scripts/check_floorplan.tcl"
says = "CHECK-FAIL orientation"
needs = ["build/flow/3_place.odb"]

[[fault]]
name = "floorplan_pin_moved"
build = "DAMAGE=pin DAMAGE_IN=build/flow/3_place.odb DAMAGE_OUT=build/flow/3_place.odb openroad -exit -no_init -threads 2 flow/lib/damage_floorplan.tcl"
command = "CHECK_DB=build/flow/3_place.odb openroad -exit -no_init -threads 2 scripts/check_floorplan.tcl"
says = "CHECK-FAIL pins"
needs = ["build/flow/3_place.odb"]

[[fault]]
name = "targets_utilization"
build = "DAMAGE=utilization DAMAGE_IN=build/flow/6_final.odb DAMAGE_OUT=build/flow/6_final.odb openroad -exit -no_init -threads 2 scripts/targets/damage.tcl"
command = "TARGETS_ONLY=utilization TARGET_DB=build/flow/6_final.odb openroad -exit -no_init -threads 2 scripts/targets/targets.tcl"
says = "TARGET-FAIL utilization:"
needs = ["build/flow/6_final.odb"]

[[fault]]
name = "targets_outline"
build = "DAMAGE=outline DAMAGE_IN=build/flow/6_final.odb DAMAGE_OUT=build/flow/6_final.odb openroad -exit -no_init -threads 2 scripts/targets/damage.tcl"
command = "TARGETS_ONLY=outline TARGET_DB=build/flow/6_final.odb openroad -exit -no_init -threads 2 scripts/targets/targets.tcl"
says = "TARGET-FAIL outline"
needs = ["build/flow/6_final.odb"]

[[fault]]
name = "targets_slvt"
build = "DAMAGE=slvt DAMAGE_IN=build/flow/6_final.odb DAMAGE_OUT=build/flow/6_final.odb openroad -exit -no_init -threads 2 scripts/targets/damage.tcl"
command = "TARGETS_ONLY=slvt TARGET_DB=build/flow/6_final.odb openroad -exit -no_init -threads 2 scripts/targets/targets.tcl"
says = "TARGET-FAIL slvt:"
needs = ["build/flow/6_final.odb"]

[[fault]]
name = "bus_plan_station"
build = "DAMAGE=station DAMAGE_IN=build/flow/6_final.odb DAMAGE_OUT=build/flow/6_final.odb openroad -exit -no_init -threads 2 scripts/targets/damage.tcl"
command = "mkdir -p build/targets && BUS_ONLY=feedthrough BUS_DB=build/flow/6_final.odb BUS_TABLE=build/targets/feedthrough.tsv CORNERS=slow openroad -exit -no_init -threads 2 scripts/targets/bus_plan.tcl"
says = "with 2 stations"
needs = ["build/flow/6_final.odb"]

[[fault]]
name = "scan_chains_swapped"
build = "tclsh scripts/scan_shift/plant_fault.tcl swap build/flow/6_final.v build/flow/scan_chains_cts.txt build/flow/6_final.v"
command = "scripts/scan_shift/run.sh --subset build/flow/6_final.v build/flow/scan_chains_cts.txt build/scan_sim/fault 3,4,5"
says = "SCAN-FAIL chain 3 length"
needs = ["build/flow/6_final.v", "build/flow/scan_chains_cts.txt"]

[[fault]]
name = "scan_input_tied"
build = "tclsh scripts/scan_shift/plant_fault.tcl tie build/flow/6_final.v build/flow/scan_chains_cts.txt build/flow/6_final.v"
command = "scripts/scan_shift/run.sh --subset build/flow/6_final.v build/flow/scan_chains_cts.txt build/scan_sim/fault 6,7,8"
says = "SCAN-FAIL chain 7 stuck"
needs = ["build/flow/6_final.v", "build/flow/scan_chains_cts.txt"]

[[fault]]
name = "scan_lockup_bypassed"
build = "tclsh scripts/scan_shift/plant_fault.tcl lockup build/flow/6_final.v build/flow/scan_chains_cts.txt build/flow/6_final.v"
command = "scripts/scan_shift/run.sh --subset build/flow/6_final.v build/flow/scan_chains_cts.txt build/scan_sim/fault 9,10,11"
says = "SCAN-FAIL chain 11 length"
needs = ["build/flow/6_final.v", "build/flow/scan_chains_cts.txt"]

[[fault]]
name = "x_reset_valid_a"
patch = "tests/cases/faults/x_reset_valid_a.patch"
command = "make x-reset-rtl"
says = "X-RESET ERROR: xlt_ctx_valid"

[[fault]]
name = "power_source_moved"
build = '''sed -i '0,/"M9", [0-9.]*/s//"M9", 1.000/' signoff/iommu_ctx_msi.sources.toml'''
command = "scripts/power_sources.sh --check build/flow/power_sources.txt signoff/iommu_ctx_msi.sources.toml"
says = "differs from the grid"
