// One reset distribution flop between the core reset synchronizer and a group
// of at most about 800 reset flops. It is a kit cell so that synthesis keeps
// each copy: inferred flops with the same input are merged into one, which
// then drives the whole die again.
module reset_stage (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n
);

  logic reset_in;

  assign reset_in = ~rst_n_in;

  DFFHQNx1_ASAP7_75t_R u_flop (
    .CLK(clk),
    .D(reset_in),
    .QN(rst_n)
  );

endmodule
