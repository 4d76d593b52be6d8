# iommu_ctx_msi functional mode (ps, fF)

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name mgmt_clk -period 5000 [get_ports mgmt_clk]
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

# Scan enable is held low outside scan shift.
set_case_analysis 0 [get_ports scan_en]

# Port environment
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set mgmt_outside [at_mean_arrival mgmt_clk]

# West edge, header in
set_input_delay {*}$outside -max 450 [get_ports {agg_hdr_valid agg_hdr_data*}]
set_input_delay {*}$outside -min 0 [get_ports {agg_hdr_valid agg_hdr_data*}]
set_output_delay {*}$outside -max 450 [get_ports agg_hdr_ready]
set_output_delay {*}$outside -min 0 [get_ports agg_hdr_ready]

# North edge, translation block and feedthrough in
set north_inputs [get_ports {xlt_ctx_ready xlt_fsr_valid xlt_fsr_data* xlt_gst_req_ready xlt_gst_rsp_valid xlt_gst_rsp_data* xlt_ft_*}]
set north_outputs [get_ports {xlt_ctx_valid xlt_ctx_data* xlt_fsr_ready xlt_gst_req_valid xlt_gst_req_data* xlt_gst_rsp_ready}]
set_input_delay {*}$outside -max 650 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 650 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# East edge, fabric stop and feedthrough out
set east_inputs [get_ports {fab_req_credit fab_rsp_*}]
set east_outputs [get_ports {fab_req_valid fab_req_data* fab_ft_*}]
set_input_delay {*}$outside -max 400 $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max 400 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# South edge, register port on the management clock
set_input_delay {*}$mgmt_outside -max 2000 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$mgmt_outside -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$mgmt_outside -max 2000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$mgmt_outside -min 0 [get_ports {reg_ack reg_rdata*}]

# South edge, resets and scan
# Chain 11 starts in the management domain, and every chain ends in the core domain.
set core_test_inputs [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set mgmt_test_inputs [get_ports {mgmt_rst_n scan_in[11]}]
set_input_delay {*}$outside -max 500 $core_test_inputs
set_input_delay {*}$outside -min 0 $core_test_inputs
set_input_delay {*}$mgmt_outside -max 500 $mgmt_test_inputs
set_input_delay {*}$mgmt_outside -min 0 $mgmt_test_inputs
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Register port crossings
# The request, acknowledge and reset-state handshakes cross between the two
# asynchronous clocks through two-flop synchronizers, and the address and data
# buses are stable while the synchronized handshake qualifies them. Each
# direction keeps a bound of one core period and has no hold relation.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks mgmt_clk]
