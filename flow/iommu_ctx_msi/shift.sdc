# iommu_ctx_msi scan shift mode (ps, fF)

# Clocks
# The tester runs both clocks at 100 MHz from one source during shift, so the
# two domains are timed as synchronous and the lockup latch covers their skew.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have a typical view only, so their cell delays get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fake*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fake*]

# Scan enable is held high for the whole shift.
set_case_analysis 1 [get_ports scan_en]

# Port environment
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set mgmt_outside [at_mean_arrival mgmt_clk]

# Every port has 40% of the shift period on the tester side.
set core_inputs [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] agg_hdr_valid agg_hdr_data* xlt_ctx_ready xlt_fsr_valid xlt_fsr_data* xlt_gst_req_ready xlt_gst_rsp_valid xlt_gst_rsp_data* xlt_ft_* fab_req_credit fab_rsp_*}]
set core_outputs [get_ports {scan_out* agg_hdr_ready xlt_ctx_valid xlt_ctx_data* xlt_fsr_ready xlt_gst_req_valid xlt_gst_req_data* xlt_gst_rsp_ready fab_req_valid fab_req_data* fab_ft_*}]
set mgmt_inputs [get_ports {mgmt_rst_n scan_in[11] reg_req reg_write reg_addr* reg_wdata*}]
set mgmt_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$outside -max 4000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_input_delay {*}$mgmt_outside -max 4000 $mgmt_inputs
set_input_delay {*}$mgmt_outside -min 0 $mgmt_inputs
set_output_delay {*}$outside -max 4000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs
set_output_delay {*}$mgmt_outside -max 4000 $mgmt_outputs
set_output_delay {*}$mgmt_outside -min 0 $mgmt_outputs

# Crossings between the domains in shift mode
# With scan_en held high, the mux of every scan flop (SDFH) selects SI, so its
# functional D pin captures nothing while the chains shift. The register
# port's crossings (the synchronizers' first stages and the data they qualify)
# end on such D pins. They keep the functional bound of 1 ns without clock
# latency and lose only their hold check against the other domain's tree. The
# chains' own crossing from the management domain into the core domain,
# through the lockup latch to an SI pin, keeps both checks. The pins are named
# by register rather than passed with -through, which multiplied the timer's
# path tags and kept one corner of run 11's sign-off running for over 90
# minutes.
set core_crossing_d [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" \
  {u_reg_port.u_core.* u_reg_port.u_req_sync.stage1_reg u_reg_port.u_mgmt_running_sync.stage1_reg}] -filter "lib_pin_name == D"]
set mgmt_crossing_d [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" \
  {u_reg_port.u_mgmt.* u_reg_port.u_core_running_sync.stage1_reg u_reg_port.u_ack_sync.stage1_reg}] -filter "lib_pin_name == D"]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks mgmt_clk] -to $core_crossing_d
set_false_path -hold -from [get_clocks mgmt_clk] -to $core_crossing_d
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $mgmt_crossing_d
set_false_path -hold -from [get_clocks clk] -to $mgmt_crossing_d
