// Device-context cache of 4 ways and 64 sets, with tags and data in SRAM and
// valid bits and tree pseudo-LRU in flops. Every operation uses the macros at fixed edges of
// its slot (tags at 1, valid update at 2, data at 3), so a fill and a lookup in
// neighbouring slots always see one whole entry and need no interlock.
module dc_cache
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
  input  logic [255:0] fill_station,

  // Set of the fill waiting for its grant
  input  logic [5:0] fill_set,

  // Lookup results
  output logic dc_hit,
  output logic [255:0] dc_word,
  output logic dc_pdtv,
  output logic dc_dpe,
  output logic dc_fsc_bare,
  output logic dc_msi_flat
);

  // Local reset register, placed beside the flops that it resets
  logic unit_rst_n;

  reset_stage u_reset_stage (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n(unit_rst_n)
  );

  localparam int WAYS = 4;
  localparam int SETS = 64;

  // Slot decode
  logic [DID_W-1:0] slot_device_id;
  logic [5:0] slot_index;
  logic fill_dc;
  logic inval_device;
  logic inval_all;

  assign slot_device_id = slot_data[29:6];
  assign slot_index = slot_device_id[5:0];
  assign fill_dc = slot_fill && slot_data[1:0] == 2'd0;
  assign inval_device = slot_inval && slot_data[3:0] == INV_DC_DEVICE;
  assign inval_all = slot_inval && slot_data[3:0] == INV_DC_ALL;

  // Valid bits and pseudo-LRU
  logic [WAYS-1:0] valid [SETS];
  logic [2:0] plru [SETS];
  logic [WAYS-1:0] set_valid;
  logic [2:0] set_plru;
  logic [WAYS-1:0] next_victim;
  logic [WAYS-1:0] victim;

  // The victim is chosen in the cycle of the grant and held at edge 0, which keeps
  // the set mux off the tag macro enables. The walker holds its fill key until the
  // grant, so the set is registered first to keep the walker's key mux off this path.
  logic [5:0] victim_set;

  always_ff @(posedge clk) begin
    victim_set <= fill_set;
  end

  assign set_valid = valid[victim_set];
  assign set_plru = plru[victim_set];

  // Lowest invalid way, else the tree's choice
  always_comb begin
    next_victim = '0;
    if (!set_valid[0]) begin
      next_victim[0] = 1'b1;
    end else if (!set_valid[1]) begin
      next_victim[1] = 1'b1;
    end else if (!set_valid[2]) begin
      next_victim[2] = 1'b1;
    end else if (!set_valid[3]) begin
      next_victim[3] = 1'b1;
    end else if (!set_plru[0]) begin
      next_victim[set_plru[1] ? 1 : 0] = 1'b1;
    end else begin
      next_victim[set_plru[2] ? 3 : 2] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    victim <= next_victim;
  end

  // Edge 1: tag macros
  logic [17:0] slot_tag;
  logic [WAYS-1:0] tag_ce;
  logic [WAYS-1:0] tag_we;
  logic [20:0] tag_rdata [WAYS];

  assign slot_tag = slot_device_id[23:6];
  assign tag_ce = (slot_header || inval_device) ? {WAYS{1'b1}} : (fill_dc ? victim : '0);
  assign tag_we = fill_dc ? victim : '0;

  sram_sp_64x21 u_tag0 (
    .clk(clk),
    .ce(tag_ce[0]),
    .we(tag_we[0]),
    .addr(slot_index),
    .wdata({3'b000, slot_tag}),
    .rdata(tag_rdata[0])
  );

  sram_sp_64x21 u_tag1 (
    .clk(clk),
    .ce(tag_ce[1]),
    .we(tag_we[1]),
    .addr(slot_index),
    .wdata({3'b000, slot_tag}),
    .rdata(tag_rdata[1])
  );

  sram_sp_64x21 u_tag2 (
    .clk(clk),
    .ce(tag_ce[2]),
    .we(tag_we[2]),
    .addr(slot_index),
    .wdata({3'b000, slot_tag}),
    .rdata(tag_rdata[2])
  );

  sram_sp_64x21 u_tag3 (
    .clk(clk),
    .ce(tag_ce[3]),
    .we(tag_we[3]),
    .addr(slot_index),
    .wdata({3'b000, slot_tag}),
    .rdata(tag_rdata[3])
  );

  logic s1_lookup;
  logic s1_fill;
  logic s1_inval;
  logic s1_inval_all;
  logic [5:0] s1_index;
  logic [17:0] s1_tag;
  logic [WAYS-1:0] s1_valid;
  logic [WAYS-1:0] s1_victim;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      s1_lookup <= 1'b0;
      s1_fill <= 1'b0;
      s1_inval <= 1'b0;
      s1_inval_all <= 1'b0;
    end else begin
      s1_lookup <= slot_header;
      s1_fill <= fill_dc;
      s1_inval <= inval_device;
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
  logic [WAYS-1:0] tag_match;
  logic [WAYS-1:0] hit_way;

  for (genvar way = 0; way < WAYS; way++) begin : g_match
    assign tag_match[way] = s1_valid[way] && tag_rdata[way][17:0] == s1_tag;
  end

  // Several ways can hold one key after two walks of it, and the lowest wins
  always_comb begin
    hit_way = '0;
    if (tag_match[0]) begin
      hit_way[0] = 1'b1;
    end else if (tag_match[1]) begin
      hit_way[1] = 1'b1;
    end else if (tag_match[2]) begin
      hit_way[2] = 1'b1;
    end else if (tag_match[3]) begin
      hit_way[3] = 1'b1;
    end
  end

  logic s2_lookup;
  logic s2_fill;
  logic [5:0] s2_index;
  logic [WAYS-1:0] s2_hit_way;
  logic [WAYS-1:0] s2_victim;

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
    s2_hit_way <= s1_lookup ? hit_way : '0;
    s2_victim <= s1_victim;
  end

  // Invalidation compare, registered
  logic s2_inval;
  logic [WAYS-1:0] s2_inval_match;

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
        valid[set] <= (valid[set] & ~((s2_inval && s2_index == 6'(set)) ? s2_inval_match : '0))
                      | ((s1_fill && s1_index == 6'(set)) ? s1_victim : '0);
      end
    end
  end

  // Pseudo-LRU at edge 3
  logic [WAYS-1:0] touch_way;
  logic [2:0] touch_plru;

  assign touch_way = s2_fill ? s2_victim : s2_hit_way;

  always_comb begin
    touch_plru = plru[s2_index];
    if (touch_way[0] || touch_way[1]) begin
      touch_plru[0] = 1'b1;
      touch_plru[1] = touch_way[0];
    end else begin
      touch_plru[0] = 1'b0;
      touch_plru[2] = touch_way[2];
    end
  end

  // No reset: the tree is read only when all four ways are valid. Every way has
  // then been filled since the reset, and those four touches write all three bits.
  always_ff @(posedge clk) begin
    for (int set = 0; set < SETS; set++) begin
      if (|touch_way && s2_index == 6'(set)) begin
        plru[set] <= touch_plru;
      end
    end
  end

  // Edge 3: data macros, the hit way reads, the victim writes
  logic [WAYS-1:0] data_ce;
  logic [WAYS-1:0] data_we;
  logic [255:0] data_rdata [WAYS];

  assign data_ce = s2_fill ? s2_victim : s2_hit_way;
  assign data_we = s2_fill ? s2_victim : '0;

  sram_sp_64x256 u_data0 (
    .clk(clk),
    .ce(data_ce[0]),
    .we(data_we[0]),
    .addr(s2_index),
    .wdata(fill_station),
    .rdata(data_rdata[0])
  );

  sram_sp_64x256 u_data1 (
    .clk(clk),
    .ce(data_ce[1]),
    .we(data_we[1]),
    .addr(s2_index),
    .wdata(fill_station),
    .rdata(data_rdata[1])
  );

  sram_sp_64x256 u_data2 (
    .clk(clk),
    .ce(data_ce[2]),
    .we(data_we[2]),
    .addr(s2_index),
    .wdata(fill_station),
    .rdata(data_rdata[2])
  );

  sram_sp_64x256 u_data3 (
    .clk(clk),
    .ce(data_ce[3]),
    .we(data_we[3]),
    .addr(s2_index),
    .wdata(fill_station),
    .rdata(data_rdata[3])
  );

  // The way select of the 256-bit mux has a large load, so the hit flag and the
  // way number for the decoded fields below come from flops of their own.
  logic [WAYS-1:0] s3_hit_way;
  logic s3_hit;
  logic [1:0] s3_hit_number;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      s3_hit_way <= '0;
      s3_hit <= 1'b0;
    end else begin
      s3_hit_way <= s2_lookup ? s2_hit_way : '0;
      s3_hit <= s2_lookup && |s2_hit_way;
    end
  end

  always_ff @(posedge clk) begin
    s3_hit_number <= {s2_hit_way[3] || s2_hit_way[2], s2_hit_way[3] || s2_hit_way[1]};
  end

  // Way mux
  always_comb begin
    dc_word = '0;
    for (int way = 0; way < WAYS; way++) begin
      dc_word = dc_word | (data_rdata[way] & {256{s3_hit_way[way]}});
    end
  end

  assign dc_hit = s3_hit;

  // Fields for the hit-or-wait decision, decoded in every way ahead of a small mux
  logic [3:0] way_fields [WAYS];

  for (genvar way = 0; way < WAYS; way++) begin : g_fields
    /* verilator lint_off UNUSEDSIGNAL */
    dc_word_t word;
    /* verilator lint_on UNUSEDSIGNAL */

    assign word = data_rdata[way];
    assign way_fields[way] = {word.tc[TC_PDTV], word.tc[TC_DPE], word.fsc_mode == ATP_BARE,
                              word.msiptp_mode == MSIPTP_FLAT};
  end

  assign {dc_pdtv, dc_dpe, dc_fsc_bare, dc_msi_flat} = way_fields[s3_hit_number];

endmodule
