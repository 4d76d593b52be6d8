// Translated-header feedthrough, north pins to east pins in exactly three registers
module feedthrough
  import iommu_ctx_msi_pkg::*;
(
  input  logic clk,
  input  logic xlt_ft_valid,
  input  logic [FT_W-1:0] xlt_ft_data,
  output logic fab_ft_valid,
  output logic [FT_W-1:0] fab_ft_data
);

  // No reset on any stage, so the latency stays three cycles through a core reset
  logic ft_in_valid;
  logic [FT_W-1:0] ft_in_data;
  logic ft_mid_valid;
  logic [FT_W-1:0] ft_mid_data;
  logic ft_out_valid;
  logic [FT_W-1:0] ft_out_data;

  always_ff @(posedge clk) begin
    ft_in_valid <= xlt_ft_valid;
    ft_in_data <= xlt_ft_data;
    ft_mid_valid <= ft_in_valid;
    ft_mid_data <= ft_in_data;
    ft_out_valid <= ft_mid_valid;
    ft_out_data <= ft_mid_data;
  end

  assign fab_ft_valid = ft_out_valid;
  assign fab_ft_data = ft_out_data;

endmodule
