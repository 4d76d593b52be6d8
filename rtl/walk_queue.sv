// Pending walk requests, in arrival order, with a key match for deduplication
module walk_queue #(
  parameter int DEPTH = 24,
  parameter int KEY_W = 44,
  parameter int PAYLOAD_W = 94
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // context request, written first
  input  logic ctx_write,
  input  logic [1:0] ctx_kind,
  input  logic [KEY_W-1:0] ctx_key,
  input  logic [PAYLOAD_W-1:0] ctx_payload,
  input  logic ctx_stale,

  // PTE request
  input  logic pte_write,
  input  logic [KEY_W-1:0] pte_key,

  // key match
  input  logic [1:0] match_ctx_kind,
  input  logic [KEY_W-1:0] match_ctx_key,
  input  logic [KEY_W-1:0] match_pte_key,
  output logic match_ctx,
  output logic match_pte,

  input  logic mark_pc_stale,

  // head
  input  logic pop,
  output logic head_valid,
  output logic [1:0] head_kind,
  output logic [KEY_W-1:0] head_key,
  output logic [PAYLOAD_W-1:0] head_payload,
  output logic head_stale
);

  localparam int PTR_W = $clog2(DEPTH);
  localparam logic [1:0] KIND_PC = 2'd1;
  localparam logic [1:0] KIND_PTE = 2'd2;

  function automatic logic [PTR_W-1:0] next_place(input logic [PTR_W-1:0] place);
    if (place == PTR_W'(DEPTH - 1)) begin
      return '0;
    end
    return place + 1'b1;
  endfunction

  logic [PTR_W-1:0] head;
  logic [PTR_W-1:0] tail;
  logic [PTR_W-1:0] tail_plus1;
  logic [PTR_W-1:0] pte_place;
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] stale;
  logic [DEPTH-1:0] ctx_hit;
  logic [DEPTH-1:0] pte_hit;
  logic [1:0] kind [DEPTH];
  logic [KEY_W-1:0] key [DEPTH];
  logic [PAYLOAD_W-1:0] payload [DEPTH];

  assign tail_plus1 = next_place(tail);
  assign pte_place = ctx_write ? tail_plus1 : tail;

  // Places
  for (genvar i = 0; i < DEPTH; i++) begin : g_place
    logic take_ctx;
    logic take_pte;
    logic gclk;
    logic [1:0] place_kind;
    logic [KEY_W-1:0] place_key;
    logic [PAYLOAD_W-1:0] place_payload;

    assign take_ctx = ctx_write && tail == PTR_W'(i);
    assign take_pte = pte_write && pte_place == PTR_W'(i);

    clock_gate u_gate (
      .clk(clk),
      .enable(take_ctx | take_pte),
      .scan_en(scan_en),
      .gclk(gclk)
    );

    // The payload only matters for process-context requests.
    always_ff @(posedge gclk) begin
      place_kind <= take_pte ? KIND_PTE : ctx_kind;
      place_key <= take_pte ? pte_key : ctx_key;
      place_payload <= ctx_payload;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[i] <= 1'b0;
      end else if (take_ctx || take_pte) begin
        valid[i] <= 1'b1;
      end else if (pop && head == PTR_W'(i)) begin
        valid[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (take_ctx) begin
        stale[i] <= ctx_stale;
      end else if (take_pte) begin
        stale[i] <= 1'b0;
      end else if (mark_pc_stale && place_kind == KIND_PC) begin
        stale[i] <= 1'b1;
      end
    end

    assign kind[i] = place_kind;
    assign key[i] = place_key;
    assign payload[i] = place_payload;

    assign ctx_hit[i] = valid[i] && place_kind == match_ctx_kind && place_key == match_ctx_key;
    assign pte_hit[i] = valid[i] && place_kind == KIND_PTE && place_key == match_pte_key;
  end

  assign match_ctx = |ctx_hit;
  assign match_pte = |pte_hit;

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (ctx_write && pte_write) begin
        tail <= next_place(tail_plus1);
      end else if (ctx_write || pte_write) begin
        tail <= tail_plus1;
      end
      if (pop) begin
        head <= next_place(head);
      end
    end
  end

  assign head_valid = valid[head];
  assign head_kind = kind[head];
  assign head_key = key[head];
  assign head_payload = payload[head];
  assign head_stale = stale[head];

  // Checks are off while the reset pin is low too, since a reset stage can power up high
  // At most one request per distinct key is queued, so the queue cannot fill.
  assert property (@(posedge clk) disable iff (!iommu_ctx_msi.rst_n || !rst_n) ctx_write |-> !valid[tail]);
  assert property (@(posedge clk) disable iff (!iommu_ctx_msi.rst_n || !rst_n) pte_write |-> !valid[pte_place]);
  assert property (@(posedge clk) disable iff (!iommu_ctx_msi.rst_n || !rst_n) pop |-> head_valid);

endmodule
