// Process-context cache of 2 ways and 128 sets. Tags and the two 64-bit halves of
// each way are in SRAM, valid bits and one LRU bit per set in flops, and the
// macros are used at the same fixed edges as in the device-context cache.
module pc_cache
  import iommu_ctx_msi_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Slot at edge 0
  input  logic slot_header,
  input  logic slot_fill,
  input  logic slot_inval,
  // The slot word is shared by every kind of operation, and a cache reads only its key
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [HDR_W-1:0] slot_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [127:0] fill_station,

  // Set of the fill waiting for its grant
  input  logic [6:0] fill_set,

  // Lookup results
  output logic pc_hit,
  output logic [127:0] pc_word
);

  // Local reset register, placed beside the flops that it resets
  logic unit_rst_n;

  reset_stage u_reset_stage (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n(unit_rst_n)
  );

  localparam int SETS = 128;

  // Slot decode, a header without a process ID looks up process ID 0
  logic [DID_W-1:0] slot_device_id;
  logic [PID_W-1:0] slot_process_id;
  logic fill_pc;
  logic inval_process;
  logic inval_all;

  assign slot_device_id = slot_data[29:6];
  assign slot_process_id = (slot_data[30] || !slot_header) ? slot_data[50:31] : '0;
  assign fill_pc = slot_fill && slot_data[1:0] == 2'd1;
  assign inval_process = slot_inval && slot_data[3:0] == INV_PC_PROCESS;
  assign inval_all = slot_inval && slot_data[3:0] == INV_PC_ALL;

  logic [6:0] slot_index;
  logic [36:0] slot_tag;

  assign slot_index = slot_process_id[6:0];
  assign slot_tag = {slot_device_id, slot_process_id[19:7]};

  // Valid bits, and LRU naming the way to replace
  logic [1:0] valid [SETS];
  logic lru [SETS];
  logic [1:0] fill_set_valid;
  logic [1:0] victim;

  // The victim is chosen in the cycle of the grant. The walker holds its fill key
  // until the grant, so the set is registered first to keep the walker's key mux
  // off this path.
  logic [6:0] victim_set;

  always_ff @(posedge clk) begin
    victim_set <= fill_set;
  end

  assign fill_set_valid = valid[victim_set];

  always_ff @(posedge clk) begin
    if (!fill_set_valid[0]) begin
      victim <= 2'b01;
    end else if (!fill_set_valid[1]) begin
      victim <= 2'b10;
    end else begin
      victim <= lru[victim_set] ? 2'b10 : 2'b01;
    end
  end

  // Edge 1: tag macros
  logic [1:0] tag_ce;
  logic [1:0] tag_we;
  logic [63:0] tag_rdata [2];

  assign tag_ce = (slot_header || inval_process) ? 2'b11 : (fill_pc ? victim : 2'b00);
  assign tag_we = fill_pc ? victim : 2'b00;

  sram_sp_128x64 u_tag0 (
    .clk(clk),
    .ce(tag_ce[0]),
    .we(tag_we[0]),
    .addr(slot_index),
    .wdata({27'd0, slot_tag}),
    .rdata(tag_rdata[0])
  );

  sram_sp_128x64 u_tag1 (
    .clk(clk),
    .ce(tag_ce[1]),
    .we(tag_we[1]),
    .addr(slot_index),
    .wdata({27'd0, slot_tag}),
    .rdata(tag_rdata[1])
  );

  logic s1_lookup;
  logic s1_fill;
  logic s1_inval;
  logic s1_inval_all;
  logic [6:0] s1_index;
  logic [36:0] s1_tag;
  logic [1:0] s1_valid;
  logic [1:0] s1_victim;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      s1_lookup <= 1'b0;
      s1_fill <= 1'b0;
      s1_inval <= 1'b0;
      s1_inval_all <= 1'b0;
    end else begin
      s1_lookup <= slot_header;
      s1_fill <= fill_pc;
      s1_inval <= inval_process;
      s1_inval_all <= inval_all;
    end
  end

  always_ff @(posedge clk) begin
    s1_index <= slot_index;
    s1_tag <= slot_tag;
    s1_valid <= valid[slot_index];
    s1_victim <= victim;
  end

  // Edge 2: compare
  logic [1:0] tag_match;
  logic [1:0] hit_way;

  assign tag_match[0] = s1_valid[0] && tag_rdata[0][36:0] == s1_tag;
  assign tag_match[1] = s1_valid[1] && tag_rdata[1][36:0] == s1_tag;
  assign hit_way = tag_match[0] ? 2'b01 : {tag_match[1], 1'b0};

  logic s2_lookup;
  logic s2_fill;
  logic [6:0] s2_index;
  logic [1:0] s2_hit_way;
  logic [1:0] s2_victim;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      s2_lookup <= 1'b0;
      s2_fill <= 1'b0;
    end else begin
      s2_lookup <= s1_lookup;
      s2_fill <= s1_fill;
    end
  end

  always_ff @(posedge clk) begin
    s2_index <= s1_index;
    s2_hit_way <= s1_lookup ? hit_way : 2'b00;
    s2_victim <= s1_victim;
  end

  // Invalidation compare, registered
  logic s2_inval;
  logic [1:0] s2_inval_match;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      s2_inval <= 1'b0;
    end else begin
      s2_inval <= s1_inval;
    end
  end

  always_ff @(posedge clk) begin
    s2_inval_match <= tag_match;
  end

  // Valid bits: a fill sets its way at edge 2, and an invalidation clears the
  // matching ways at edge 3 from the registered compare. A lookup granted just
  // after the invalidation may still hit the old entry, which is harmless because
  // the invalidation is acknowledged much later.
  logic valid_enable;
  logic valid_clk;

  assign valid_enable = !unit_rst_n || s1_fill || s2_inval || s1_inval_all;

  clock_gate u_valid_gate (
    .clk(clk),
    .enable(valid_enable),
    .scan_en(scan_en),
    .gclk(valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    for (int set = 0; set < SETS; set++) begin
      if (!unit_rst_n || s1_inval_all) begin
        valid[set] <= '0;
      end else begin
        valid[set] <= (valid[set] & ~((s2_inval && s2_index == 7'(set)) ? s2_inval_match : 2'b00))
                      | ((s1_fill && s1_index == 7'(set)) ? s1_victim : 2'b00);
      end
    end
  end

  // LRU at edge 3
  logic [1:0] touch_way;

  assign touch_way = s2_fill ? s2_victim : s2_hit_way;

  // No reset: the bit is read only when both ways are valid, and each way has
  // been filled since the reset by then, and every fill touches the bit.
  always_ff @(posedge clk) begin
    for (int set = 0; set < SETS; set++) begin
      if (|touch_way && s2_index == 7'(set)) begin
        lru[set] <= touch_way[0];
      end
    end
  end

  // Edge 3: data macros, way w half h in u_data(2w+h)
  logic [3:0] data_ce;
  logic [3:0] data_we;
  logic [63:0] data_rdata [4];

  assign data_ce = s2_fill ? {s2_victim[1], s2_victim[1], s2_victim[0], s2_victim[0]}
                           : {s2_hit_way[1], s2_hit_way[1], s2_hit_way[0], s2_hit_way[0]};
  assign data_we = s2_fill ? {s2_victim[1], s2_victim[1], s2_victim[0], s2_victim[0]} : 4'b0000;

  sram_sp_128x64 u_data0 (
    .clk(clk),
    .ce(data_ce[0]),
    .we(data_we[0]),
    .addr(s2_index),
    .wdata(fill_station[63:0]),
    .rdata(data_rdata[0])
  );

  sram_sp_128x64 u_data1 (
    .clk(clk),
    .ce(data_ce[1]),
    .we(data_we[1]),
    .addr(s2_index),
    .wdata(fill_station[127:64]),
    .rdata(data_rdata[1])
  );

  sram_sp_128x64 u_data2 (
    .clk(clk),
    .ce(data_ce[2]),
    .we(data_we[2]),
    .addr(s2_index),
    .wdata(fill_station[63:0]),
    .rdata(data_rdata[2])
  );

  sram_sp_128x64 u_data3 (
    .clk(clk),
    .ce(data_ce[3]),
    .we(data_we[3]),
    .addr(s2_index),
    .wdata(fill_station[127:64]),
    .rdata(data_rdata[3])
  );

  // The hit flag has a flop of its own to keep it off the way select's load
  logic [1:0] s3_hit_way;
  logic s3_hit;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      s3_hit_way <= 2'b00;
      s3_hit <= 1'b0;
    end else begin
      s3_hit_way <= s2_lookup ? s2_hit_way : 2'b00;
      s3_hit <= s2_lookup && |s2_hit_way;
    end
  end

  // Way mux
  assign pc_word = ({data_rdata[1], data_rdata[0]} & {128{s3_hit_way[0]}})
                 | ({data_rdata[3], data_rdata[2]} & {128{s3_hit_way[1]}});
  assign pc_hit = s3_hit;

endmodule
