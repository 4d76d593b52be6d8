// One distribution flop between the core reset synchronizer and a unit
module reset_stage (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n
);

  always_ff @(posedge clk) begin
    rst_n <= rst_n_in;
  end

endmodule
