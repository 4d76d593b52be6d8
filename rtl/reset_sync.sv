// Reset synchronizer: the pin's level after two flops. ASAP7's scan flops have
// no reset pin, so assertion is synchronous too and the clock must run in reset.
module reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_pin;
    stage2 <= stage1;
  end

  assign rst_n = stage2;

endmodule
