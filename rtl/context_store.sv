// North context store. Two output registers take turns driving xlt_ctx_data
// through a 2:1 mux after the flops, and six gated places queue behind them.
// xlt_ctx_ready only moves the two valid flags and the select: a register that
// was consumed is empty for one cycle and is then refilled from the places or
// the push, so the store still sends one context per cycle.
module context_store
  import iommu_ctx_msi_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic push_write,
  input  logic push_valid,
  input  logic [CTX_W-1:0] push_data,

  output logic xlt_ctx_valid,
  input  logic xlt_ctx_ready,
  output logic [CTX_W-1:0] xlt_ctx_data,
  output logic leave
);

  localparam int PLACES = CTX_STORE_DEPTH - 2;
  localparam int SELECT_COPIES = 8;
  localparam int SLICE_W = CTX_W / SELECT_COPIES;
  localparam logic [2:0] FULL = 3'(PLACES);

  logic [2:0] head;
  logic [2:0] tail;
  logic [2:0] count;
  logic [CTX_W-1:0] places [PLACES];

  function automatic logic [2:0] next_place(input logic [2:0] place);
    next_place = (place == 3'(PLACES - 1)) ? 3'd0 : place + 3'd1;
  endfunction

  // Output registers. select names the older one, which drives the port.
  logic valid_a;
  logic valid_b;
  logic select;
  logic [CTX_W-1:0] data_a;
  logic [CTX_W-1:0] data_b;
  logic pop;

  // The port is low from the first cycle in which the store is in reset, one
  // edge before its flags clear, so no transfer happens while in reset.
  assign xlt_ctx_valid = (valid_a || valid_b) && rst_n;
  assign pop = xlt_ctx_valid && xlt_ctx_ready;
  assign leave = pop;

  // Refill. An empty register loads from the places, or from the push when the
  // places are empty. Its enable uses push_write, so the late push decision
  // reaches only the flags and pointers. When both are empty
  // the places are empty too, and the register named by select takes the push.
  logic any_empty;
  logic fill_a;
  logic fill_b;
  logic from_place;
  logic direct;
  logic [CTX_W-1:0] refill_data;

  assign any_empty = !valid_a || !valid_b;
  assign from_place = count != '0;
  assign refill_data = from_place ? places[head] : push_data;
  assign fill_a = !valid_a && (from_place || push_valid) && (valid_b || !select);
  assign fill_b = !valid_b && (from_place || push_valid) && (valid_a || select);
  assign direct = push_valid && !from_place && any_empty;

  logic load;
  logic clk_a;
  logic clk_b;

  assign load = from_place || push_write;

  clock_gate u_gate_a (
    .clk(clk),
    .enable(!valid_a && load),
    .scan_en(scan_en),
    .gclk(clk_a)
  );

  clock_gate u_gate_b (
    .clk(clk),
    .enable(!valid_b && load),
    .scan_en(scan_en),
    .gclk(clk_b)
  );

  always_ff @(posedge clk_a) begin
    data_a <= refill_data;
  end

  always_ff @(posedge clk_b) begin
    data_b <= refill_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
      valid_b <= 1'b0;
      select <= 1'b0;
    end else begin
      valid_a <= (valid_a && !(pop && !select)) || fill_a;
      valid_b <= (valid_b && !(pop && select)) || fill_b;
      select <= select ^ pop;
    end
  end

  // Output mux. The select has one copy for every 40 bits, placed beside its
  // slice of the pins, to keep a buffer tree across the whole channel out of
  // the output budget. Each copy toggles on its own output, so synthesis
  // cannot merge the copies.
  for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : g_select
    logic select_copy;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        select_copy <= 1'b0;
      end else begin
        select_copy <= select_copy ^ pop;
      end
    end

    assign xlt_ctx_data[copy*SLICE_W +: SLICE_W] = select_copy ? data_b[copy*SLICE_W +: SLICE_W]
                                                               : data_a[copy*SLICE_W +: SLICE_W];
  end

  // Places. push_write comes from the station register without the late window
  // compare, so the tail place is written for every context that may go north
  // and the tail moves only for one that is kept there.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      head <= (from_place && any_empty) ? next_place(head) : head;
      tail <= (push_valid && !direct) ? next_place(tail) : tail;
      count <= count + 3'(push_valid && !direct) - 3'(from_place && any_empty);
    end
  end

  for (genvar place = 0; place < PLACES; place++) begin : g_place
    logic place_enable;
    logic place_clk;
    logic [CTX_W-1:0] place_data;

    assign place_enable = push_write && tail == 3'(place);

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

  // Checks are off while the reset pin is low too, since a reset stage can power up high
  // The ingress reserves room for every context before it is granted, so the
  // tail place is free whenever a context may be written there
  assert property (@(posedge clk) disable iff (!iommu_ctx_msi.rst_n || !rst_n) !(push_write && count == FULL && !any_empty));
  assert property (@(posedge clk) disable iff (!iommu_ctx_msi.rst_n || !rst_n) !(push_valid && !push_write));
  assert property (@(posedge clk) disable iff (!iommu_ctx_msi.rst_n || !rst_n) !(from_place && !valid_a && !valid_b));
  assert property (@(posedge clk) disable iff (!iommu_ctx_msi.rst_n || !rst_n) !(valid_a != valid_b && valid_b != select));

endmodule
