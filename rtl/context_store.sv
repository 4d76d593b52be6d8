// North context store. Its head is the output register, which is loaded directly
// when the seven gated places behind it are empty.
module context_store
  import iommu_ctx_msi_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic push_valid,
  input  logic [CTX_W-1:0] push_data,

  output logic xlt_ctx_valid,
  input  logic xlt_ctx_ready,
  output logic [CTX_W-1:0] xlt_ctx_data,
  output logic leave
);

  localparam int PLACES = CTX_STORE_DEPTH - 1;

  logic [2:0] head;
  logic [2:0] tail;
  logic [3:0] count;
  logic [CTX_W-1:0] places [PLACES];
  logic pop;

  assign pop = xlt_ctx_valid && xlt_ctx_ready;
  assign leave = pop;

  function automatic logic [2:0] next_place(input logic [2:0] place);
    next_place = (place == 3'(PLACES - 1)) ? 3'd0 : place + 3'd1;
  endfunction

  // xlt_ctx_ready arrives late, so every register here is loaded through one 2:1
  // mux between its next state with a pop and its next state without one. Both
  // are computed from flops and the push.
  logic empty;
  logic direct_pop;
  logic direct_hold;
  logic take_pop;
  logic take_hold;

  assign empty = count == '0;
  assign direct_pop = push_valid && empty;
  assign direct_hold = push_valid && empty && !xlt_ctx_valid;
  assign take_pop = !empty;
  assign take_hold = !xlt_ctx_valid && !empty;

  // Output register
  logic valid_pop;
  logic valid_hold;

  assign valid_pop = push_valid || !empty;
  assign valid_hold = xlt_ctx_valid || direct_hold || !empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xlt_ctx_valid <= 1'b0;
    end else begin
      xlt_ctx_valid <= xlt_ctx_ready ? valid_pop : valid_hold;
    end
  end

  logic [CTX_W-1:0] data_pop;
  logic [CTX_W-1:0] data_hold;

  assign data_pop = direct_pop ? push_data : (take_pop ? places[head] : xlt_ctx_data);
  assign data_hold = direct_hold ? push_data : (take_hold ? places[head] : xlt_ctx_data);

  always_ff @(posedge clk) begin
    xlt_ctx_data <= xlt_ctx_ready ? data_pop : data_hold;
  end

  // Places behind it. The push is written at the tail even when it goes to the
  // output register, which keeps xlt_ctx_ready off the place enables, and the
  // tail only moves when the place is kept.
  logic [2:0] head_pop;
  logic [2:0] head_hold;
  logic [2:0] tail_pop;
  logic [2:0] tail_hold;
  logic [3:0] count_pop;
  logic [3:0] count_hold;

  assign head_pop = take_pop ? next_place(head) : head;
  assign head_hold = take_hold ? next_place(head) : head;
  assign tail_pop = (push_valid && !direct_pop) ? next_place(tail) : tail;
  assign tail_hold = (push_valid && !direct_hold) ? next_place(tail) : tail;
  assign count_pop = count + 4'(push_valid && !direct_pop) - 4'(take_pop);
  assign count_hold = count + 4'(push_valid && !direct_hold) - 4'(take_hold);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      head <= xlt_ctx_ready ? head_pop : head_hold;
      tail <= xlt_ctx_ready ? tail_pop : tail_hold;
      count <= xlt_ctx_ready ? count_pop : count_hold;
    end
  end

  for (genvar place = 0; place < PLACES; place++) begin : g_place
    logic place_enable;
    logic place_clk;
    logic [CTX_W-1:0] place_data;

    assign place_enable = push_valid && tail == 3'(place);

    clock_gate u_gate (
      .clk(clk),
      .enable(place_enable),
      .scan_en(scan_en),
      .gclk(place_clk)
    );

    always_ff @(posedge place_clk) begin
      place_data <= push_data;
    end

    assign places[place] = place_data;
  end

  // The ingress reserves a place for every context before it is granted
  localparam logic [3:0] FULL = 4'(PLACES);

  assert property (@(posedge clk) disable iff (!rst_n) !(push_valid && count == FULL));

endmodule
