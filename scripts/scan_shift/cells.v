// Scan flops with 10 ps clock-to-output on top of the platform's zero-delay models
`timescale 1ns/10ps

module SDFHx1_delayed (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire qn_cell;

  SDFHx1_ASAP7_75t_R flop (.QN(qn_cell), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = qn_cell;
endmodule

module SDFHx2_delayed (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire qn_cell;

  SDFHx2_ASAP7_75t_R flop (.QN(qn_cell), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = qn_cell;
endmodule

module SDFHx3_delayed (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire qn_cell;

  SDFHx3_ASAP7_75t_R flop (.QN(qn_cell), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = qn_cell;
endmodule

module SDFHx4_delayed (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire qn_cell;

  SDFHx4_ASAP7_75t_R flop (.QN(qn_cell), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = qn_cell;
endmodule
