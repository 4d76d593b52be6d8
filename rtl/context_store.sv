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
  logic direct;
  logic write;

  assign pop = xlt_ctx_valid && xlt_ctx_ready;
  assign leave = pop;

  // The output register takes the new context only when nothing older waits
  assign direct = push_valid && count == '0 && (!xlt_ctx_valid || pop);
  assign write = push_valid && !direct;

  function automatic logic [2:0] next_place(input logic [2:0] place);
    next_place = (place == 3'(PLACES - 1)) ? 3'd0 : place + 3'd1;
  endfunction

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xlt_ctx_valid <= 1'b0;
    end else if (direct) begin
      xlt_ctx_valid <= 1'b1;
    end else if (pop || !xlt_ctx_valid) begin
      xlt_ctx_valid <= count != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (direct) begin
      xlt_ctx_data <= push_data;
    end else if ((pop || !xlt_ctx_valid) && count != '0) begin
      xlt_ctx_data <= places[head];
    end
  end

  // Places behind it
  logic take;

  assign take = (pop || !xlt_ctx_valid) && count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (write) begin
        tail <= next_place(tail);
      end
      if (take) begin
        head <= next_place(head);
      end
      count <= count + 4'(write) - 4'(take);
    end
  end

  for (genvar place = 0; place < PLACES; place++) begin : g_place
    logic place_enable;
    logic place_clk;
    logic [CTX_W-1:0] place_data;

    assign place_enable = write && tail == 3'(place);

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

  assert property (@(posedge clk) disable iff (!rst_n) !(write && count == FULL));

endmodule
