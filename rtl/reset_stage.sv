// One distribution flop between the core reset synchronizer and a unit. It is
// a kit cell so that synthesis keeps one flop per unit: inferred copies with
// the same input are merged into one, which drives the whole die again.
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
