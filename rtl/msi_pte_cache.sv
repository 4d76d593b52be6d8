// MSI PTE cache and the outcome of the MSI path. Two ways of 128 sets keep their
// tags in SRAM and both ways' PTEs in one 256-word macro, used at edges 6 (tags),
// 7 (valid bits) and 8 (data) of a slot. The PTE register at edge 9 holds the
// decoded outcome, which is an interrupt-file write to the fabric port, an MRIF
// update to the MRIF units, a discard, or the result of an MRIF queue re-lookup.
module msi_pte_cache
  import iommu_ctx_msi_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Operation at edge 5
  input  logic p5_msi,
  input  logic p5_relookup,
  input  logic p5_fill,
  input  logic p5_inval,
  input  logic [MSI_MASK_W-1:0] p5_file_number,
  input  logic [PPN_W-1:0] p5_ppn,
  input  logic [PTE_ADDR_W-1:0] p5_pte_addr,
  input  logic [31:0] p5_wdata,
  input  logic [9:0] p5_offset,
  input  logic [DID_W-1:0] p5_device_id,
  input  logic [3:0] p5_miss_index,
  input  logic p5_fsr,
  input  logic [3:0] p5_fsr_index,
  input  logic p5_fault,
  input  logic [CAUSE_W-1:0] p5_cause,
  input  logic [4:0] p5_hold,
  input  logic [1:0] p5_relookup_slot,
  input  logic [3:0] p5_inval_op,
  input  logic [127:0] fill_station,

  // Misses
  output logic pte_walk_valid,
  output logic [PTE_ADDR_W-1:0] pte_walk_addr,
  output logic pte_event_valid,
  output logic pte_event_wait,
  output logic [3:0] pte_event_index,
  output logic [PTE_ADDR_W-1:0] pte_event_addr,
  input  logic pte_event_behind,
  output logic pte_event_join,
  output logic pte_event_msi,

  // Interrupt-file writes
  output logic msi_write_valid,
  output logic [FAB_REQ_W-1:0] msi_write_req,

  // MRIF updates
  output logic mrif_msi_valid,
  output logic [PTE_ADDR_W-1:0] mrif_msi_pte_addr,
  output logic [IDENTITY_W-1:0] mrif_msi_identity,
  output logic [38:0] mrif_msi_mrif_addr,
  output logic [PPN_W-1:0] mrif_msi_nppn,
  output logic [IDENTITY_W-1:0] mrif_msi_nid,
  output logic [DID_W-1:0] mrif_msi_device_id,

  // Re-lookup results
  output logic relookup_done_valid,
  output logic [1:0] relookup_done_slot,
  output logic relookup_done_hit,
  output logic [1:0] relookup_done_mode,
  output logic [CAUSE_W-1:0] relookup_done_cause,
  output logic [38:0] relookup_done_mrif_addr,
  output logic [PPN_W-1:0] relookup_done_nppn,
  output logic [IDENTITY_W-1:0] relookup_done_nid,

  // Discarded MSIs
  output logic pte_fault_valid,
  output logic [CAUSE_W-1:0] pte_fault_cause,
  output logic [DID_W-1:0] pte_fault_device_id,

  // Reservation returns and candidate completion
  output logic release_fifo_late,
  output logic release_queue_late,
  output logic candidate_done_valid,
  output logic [3:0] candidate_done_index,

  output logic inval_tags_done
);

  // Local reset register, placed beside the flops that it resets
  logic unit_rst_n;

  reset_stage u_reset_stage (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n(unit_rst_n)
  );

  localparam int SETS = 128;
  localparam int HOLD_FIFO = 1;
  localparam int HOLD_QUEUE = 2;
  localparam int HOLD_MISS = 4;

  // Outcome codes of relookup_done_mode, also used for MSIs
  localparam logic [1:0] OUT_MRIF = 2'd0;
  localparam logic [1:0] OUT_FLAT = 2'd1;
  localparam logic [1:0] OUT_FAULT = 2'd2;
  localparam logic [1:0] OUT_DROP = 2'd3;

  // Edge 5 to 6: index, victim, tag macros. A replay whose PTE walk faulted
  // needs no lookup and is discarded with the walk's cause.
  logic lookup5;
  logic inval_address5;
  logic inval_all5;
  logic [6:0] index5;

  assign lookup5 = (p5_msi && !p5_fault) || p5_relookup;
  assign inval_address5 = p5_inval && p5_inval_op == INV_PTE_ADDR;
  assign inval_all5 = p5_inval && p5_inval_op == INV_PTE_ALL;
  assign index5 = p5_msi ? p5_file_number[6:0] : p5_pte_addr[6:0];

  // A fill's index is known early, so its victim is chosen here
  logic [1:0] valid [SETS];
  logic lru [SETS];
  logic [1:0] fill_valid;
  logic [1:0] victim;

  assign fill_valid = valid[p5_pte_addr[6:0]];

  always_comb begin
    if (!fill_valid[0]) begin
      victim = 2'b01;
    end else if (!fill_valid[1]) begin
      victim = 2'b10;
    end else begin
      victim = lru[p5_pte_addr[6:0]] ? 2'b10 : 2'b01;
    end
  end

  logic [1:0] tag_ce;
  logic [1:0] tag_we;
  logic [63:0] tag_rdata [2];

  assign tag_ce = (lookup5 || inval_address5) ? 2'b11 : (p5_fill ? victim : 2'b00);
  assign tag_we = p5_fill ? victim : 2'b00;

  sram_sp_128x64 u_tag0 (
    .clk(clk),
    .ce(tag_ce[0]),
    .we(tag_we[0]),
    .addr(index5),
    .wdata({27'd0, p5_pte_addr[43:7]}),
    .rdata(tag_rdata[0])
  );

  sram_sp_128x64 u_tag1 (
    .clk(clk),
    .ce(tag_ce[1]),
    .we(tag_we[1]),
    .addr(index5),
    .wdata({27'd0, p5_pte_addr[43:7]}),
    .rdata(tag_rdata[1])
  );

  // Edge 6 register
  logic s6_msi;
  logic s6_relookup;
  logic s6_fill;
  logic s6_inval;
  logic s6_inval_address;
  logic s6_inval_all;
  logic [4:0] s6_hold;
  logic [MSI_MASK_W-1:0] s6_file_number;
  logic [PPN_W-1:0] s6_ppn;
  logic [PTE_ADDR_W-1:0] s6_given_addr;
  logic [31:0] s6_wdata;
  logic [9:0] s6_offset;
  logic [DID_W-1:0] s6_device_id;
  logic [3:0] s6_miss_index;
  logic s6_fsr;
  logic [3:0] s6_fsr_index;
  logic s6_fault;
  logic [CAUSE_W-1:0] s6_cause;
  logic [1:0] s6_relookup_slot;
  logic [6:0] s6_index;
  logic [1:0] s6_victim;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      s6_msi <= 1'b0;
      s6_relookup <= 1'b0;
      s6_fill <= 1'b0;
      s6_inval <= 1'b0;
      s6_inval_address <= 1'b0;
      s6_inval_all <= 1'b0;
      s6_hold <= '0;
    end else begin
      s6_msi <= p5_msi;
      s6_relookup <= p5_relookup;
      s6_fill <= p5_fill;
      s6_inval <= p5_inval;
      s6_inval_address <= inval_address5;
      s6_inval_all <= inval_all5;
      s6_hold <= p5_hold;
    end
  end

  always_ff @(posedge clk) begin
    s6_file_number <= p5_file_number;
    s6_ppn <= p5_ppn;
    s6_given_addr <= p5_pte_addr;
    s6_wdata <= p5_wdata;
    s6_offset <= p5_offset;
    s6_device_id <= p5_device_id;
    s6_miss_index <= p5_miss_index;
    s6_fsr <= p5_fsr;
    s6_fsr_index <= p5_fsr_index;
    s6_fault <= p5_fault;
    s6_cause <= p5_cause;
    s6_relookup_slot <= p5_relookup_slot;
    s6_index <= index5;
    s6_victim <= victim;
  end

  // Edge 6 to 7: PTE address of an MSI (msiptp.PPN * 4096 + I * 16, bits 47:4),
  // then the tag compare. The MSI index arrives late in the previous cycle, so
  // the valid bits are read here instead. This includes the update made at edge
  // 6 by the slot just before, whose tag write this lookup already sees.
  logic [PTE_ADDR_W-1:0] address6;
  logic [1:0] s6_valid;

  assign s6_valid = valid[s6_index];
  logic [1:0] tag_match;

  // Parallel-prefix adder for the page part, the low 8 bits of I pass through
  function automatic logic [35:0] prefix_add(input logic [35:0] a, input logic [35:0] b);
    logic [35:0] generate_bits;
    logic [35:0] propagate_bits;
    logic [35:0] next_generate;
    logic [35:0] next_propagate;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    for (int span = 1; span < 36; span = span * 2) begin
      next_generate = generate_bits;
      next_propagate = propagate_bits;
      for (int position = span; position < 36; position++) begin
        next_generate[position] = generate_bits[position]
                                  | (propagate_bits[position] & generate_bits[position - span]);
        next_propagate[position] = propagate_bits[position] & propagate_bits[position - span];
      end
      generate_bits = next_generate;
      propagate_bits = next_propagate;
    end
    prefix_add = (a ^ b) ^ {generate_bits[34:0], 1'b0};
  endfunction

  assign address6 = s6_msi ? {prefix_add(s6_ppn, 36'(s6_file_number[37:8])), s6_file_number[7:0]}
                           : s6_given_addr;

  // The tag is compared against the two addends without propagating the carry,
  // since a + b == c exactly when the carry that each bit of c needs is the one
  // that the bit below it produces.
  logic [35:0] addend_a;
  logic [35:0] addend_b;
  logic low_tag_bit;

  assign addend_a = s6_msi ? s6_ppn : s6_given_addr[43:8];
  assign addend_b = s6_msi ? 36'(s6_file_number[37:8]) : '0;
  assign low_tag_bit = s6_msi ? s6_file_number[7] : s6_given_addr[7];

  function automatic logic sum_matches(input logic [35:0] a, input logic [35:0] b,
                                       input logic [35:0] c);
    logic [35:0] needed;
    logic [35:0] produced;
    needed = a ^ b ^ c;
    produced = {(a[34:0] & b[34:0]) | ((a[34:0] ^ b[34:0]) & ~c[34:0]), 1'b0};
    sum_matches = needed == produced;
  endfunction

  assign tag_match[0] = s6_valid[0] && tag_rdata[0][0] == low_tag_bit
                        && sum_matches(addend_a, addend_b, tag_rdata[0][36:1]);
  assign tag_match[1] = s6_valid[1] && tag_rdata[1][0] == low_tag_bit
                        && sum_matches(addend_a, addend_b, tag_rdata[1][36:1]);

  logic lookup6;

  assign lookup6 = (s6_msi && !s6_fault) || s6_relookup;

  // Valid bits: a fill sets its way at edge 7, and an address invalidation clears
  // the matching ways at edge 8 from the registered compare. A lookup granted
  // just after the invalidation may still hit the old entry, which is harmless
  // because the invalidation is acknowledged much later.
  logic s7_inval_address;
  logic [1:0] s7_match;
  logic [6:0] s7_index;
  logic [1:0] s7_victim;
  logic valid_enable;
  logic valid_clk;

  assign valid_enable = !unit_rst_n || s6_fill || s7_inval_address || s6_inval_all;

  clock_gate u_valid_gate (
    .clk(clk),
    .enable(valid_enable),
    .scan_en(scan_en),
    .gclk(valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    for (int set = 0; set < SETS; set++) begin
      if (!unit_rst_n || s6_inval_all) begin
        valid[set] <= '0;
      end else begin
        valid[set] <= (valid[set] & ~((s7_inval_address && s7_index == 7'(set)) ? s7_match : 2'b00))
                      | ((s6_fill && s6_index == 7'(set)) ? s6_victim : 2'b00);
      end
    end
  end

  // Edge 7 register. The compare is registered as it is, and the hit, the way,
  // the walk request and the miss-buffer update are decoded from it after the edge.
  logic s7_lookup;
  logic s7_msi;
  logic s7_relookup;
  logic s7_fill;
  logic s7_inval;
  logic [4:0] s7_hold;
  logic s7_hit;
  logic [1:0] s7_way;
  logic [PTE_ADDR_W-1:0] s7_addr;
  logic [31:0] s7_wdata;
  logic [9:0] s7_offset;
  logic [DID_W-1:0] s7_device_id;
  logic s7_fsr;
  logic [3:0] s7_fsr_index;
  logic s7_fault;
  logic [CAUSE_W-1:0] s7_cause;
  logic [1:0] s7_relookup_slot;
  logic s7_lookup_msi;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      s7_msi <= 1'b0;
      s7_relookup <= 1'b0;
      s7_fill <= 1'b0;
      s7_inval <= 1'b0;
      s7_hold <= '0;
      s7_lookup <= 1'b0;
      s7_inval_address <= 1'b0;
      pte_event_valid <= 1'b0;
    end else begin
      s7_msi <= s6_msi;
      s7_relookup <= s6_relookup;
      s7_fill <= s6_fill;
      s7_inval <= s6_inval;
      s7_hold <= s6_hold;
      s7_lookup <= lookup6;
      s7_inval_address <= s6_inval_address;
      pte_event_valid <= s6_hold[HOLD_MISS];
    end
  end

  // An MSI that missed waits in the miss buffer; everything else returns its entry
  always_ff @(posedge clk) begin
    s7_match <= tag_match;
    s7_victim <= s6_victim;
    s7_addr <= address6;
    s7_wdata <= s6_wdata;
    s7_offset <= s6_offset;
    s7_device_id <= s6_device_id;
    s7_fsr <= s6_fsr;
    s7_fsr_index <= s6_fsr_index;
    s7_fault <= s6_fault;
    s7_cause <= s6_cause;
    s7_relookup_slot <= s6_relookup_slot;
    s7_index <= s6_index;
    s7_lookup_msi <= s6_msi && !s6_fault;
    pte_event_index <= s6_miss_index;
  end

  assign s7_hit = s7_lookup && |s7_match;
  assign s7_way = s7_fill ? s7_victim : (s7_match[0] ? 2'b01 : {s7_match[1], 1'b0});
  assign pte_walk_valid = s7_lookup && !(|s7_match);
  assign pte_event_wait = s7_lookup_msi && !(|s7_match);

  assign pte_walk_addr = s7_addr;
  assign pte_event_addr = s7_addr;
  assign pte_event_msi = s7_msi;

  // An MSI that hits while an older one still waits in the miss buffer for the
  // same PTE goes back into its entry as if it had missed, but starts no walk.
  // Without this, a later update to the MRIF would leave ahead of the waiting one.
  assign pte_event_join = pte_event_valid && s7_lookup_msi && |s7_match && pte_event_behind;

  // LRU at edge 8
  logic [1:0] touch_way;

  assign touch_way = (s7_fill || s7_hit) ? s7_way : 2'b00;

  // No reset: the bit is read only when both ways are valid, and each way has
  // been filled since the reset by then, and every fill touches the bit.
  always_ff @(posedge clk) begin
    for (int set = 0; set < SETS; set++) begin
      if (|touch_way && s7_index == 7'(set)) begin
        lru[set] <= touch_way[0];
      end
    end
  end

  // Edge 8: data macro, word {set, way}. A fill writes the reserved-bit check of
  // a PTE with C = 0 into its bit 54, which is itself reserved, so the decode
  // after the 218 ps read tests one more bit instead of a wide OR.
  logic [127:0] pte_rdata;
  logic [1:0] fill_mode;
  logic fill_reserved;

  assign fill_mode = fill_station[2:1];

  always_comb begin
    fill_reserved = 1'b0;
    if (!fill_station[63]) begin
      case (fill_mode)
        MSIPTE_FLAT: fill_reserved = |fill_station[62:54] || |fill_station[9:3];
        MSIPTE_MRIF: fill_reserved = |fill_station[62:54] || |fill_station[6:3]
                                     || |fill_station[127:125] || |fill_station[123:118];
        default: fill_reserved = 1'b0;
      endcase
    end
  end

  sram_sp_256x128 u_data (
    .clk(clk),
    .ce(s7_hit || s7_fill),
    .we(s7_fill),
    .addr({s7_index, s7_way[1]}),
    .wdata({fill_station[127:55], fill_reserved, fill_station[53:0]}),
    .rdata(pte_rdata)
  );

  logic s8_msi;
  logic s8_relookup;
  logic [4:0] s8_hold;
  logic s8_hit;
  logic [PTE_ADDR_W-1:0] s8_addr;
  logic [31:0] s8_wdata;
  logic [9:0] s8_offset;
  logic [DID_W-1:0] s8_device_id;
  logic s8_fsr;
  logic [3:0] s8_fsr_index;
  logic s8_fault;
  logic [CAUSE_W-1:0] s8_cause;
  logic [1:0] s8_relookup_slot;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      s8_msi <= 1'b0;
      s8_relookup <= 1'b0;
      s8_hold <= '0;
      s8_hit <= 1'b0;
      inval_tags_done <= 1'b0;
    end else begin
      s8_msi <= s7_msi;
      s8_relookup <= s7_relookup;
      s8_hold <= s7_hold;
      s8_hit <= s7_hit && !pte_event_join;
      inval_tags_done <= s7_inval;
    end
  end

  always_ff @(posedge clk) begin
    s8_addr <= s7_addr;
    s8_wdata <= s7_wdata;
    s8_offset <= s7_offset;
    s8_device_id <= s7_device_id;
    s8_fsr <= s7_fsr;
    s8_fsr_index <= s7_fsr_index;
    s8_fault <= s7_fault;
    s8_cause <= s7_cause;
    s8_relookup_slot <= s7_relookup_slot;
  end

  // Edge 8 to 9: PTE decode
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] pte_low;
  logic [63:0] pte_high;
  /* verilator lint_on UNUSEDSIGNAL */
  logic pte_v;
  logic [1:0] pte_mode;
  logic pte_wide;
  logic [1:0] outcome;
  logic [CAUSE_W-1:0] outcome_cause;
  logic mrif_data_ok;

  assign pte_low = pte_rdata[63:0];
  assign pte_high = pte_rdata[127:64];
  assign pte_v = pte_low[0];
  assign pte_mode = pte_low[2:1];
  // Bit 54 is the fill's reserved-bit check
  assign pte_wide = pte_low[54:46] != '0 || (pte_mode == MSIPTE_MRIF && pte_high[53:46] != '0);

  // The MRIF bit index comes from the data, and a re-lookup carries only the identity
  assign mrif_data_ok = s8_wdata[31:11] == '0 && s8_offset == '0;

  always_comb begin
    outcome_cause = '0;
    if (s8_fault) begin
      outcome = OUT_FAULT;
      outcome_cause = s8_cause;
    end else if (!pte_v) begin
      outcome = OUT_FAULT;
      outcome_cause = CAUSE_MSIPT_INVALID;
    end else if (pte_wide || (pte_mode != MSIPTE_FLAT && pte_mode != MSIPTE_MRIF)) begin
      outcome = OUT_FAULT;
      outcome_cause = CAUSE_MSIPT_MISCONFIG;
    end else if (pte_mode == MSIPTE_FLAT) begin
      outcome = OUT_FLAT;
    end else if (mrif_data_ok) begin
      outcome = OUT_MRIF;
    end else begin
      outcome = OUT_DROP;
    end
  end

  logic done8;
  logic msi_done8;

  assign done8 = s8_hit || (s8_msi && s8_fault);
  assign msi_done8 = s8_msi && done8;

  // Edge 9: PTE register
  logic [PPN_W-1:0] s9_ppn;
  logic [9:0] s9_offset;
  logic [31:0] s9_wdata;
  logic s9_fault_valid;
  logic [4:0] s9_hold;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      msi_write_valid <= 1'b0;
      mrif_msi_valid <= 1'b0;
      relookup_done_valid <= 1'b0;
      s9_fault_valid <= 1'b0;
      candidate_done_valid <= 1'b0;
      s9_hold <= '0;
    end else begin
      msi_write_valid <= done8 && (s8_msi || s8_relookup) && outcome == OUT_FLAT;
      mrif_msi_valid <= msi_done8 && outcome == OUT_MRIF;
      relookup_done_valid <= s8_relookup;
      s9_fault_valid <= msi_done8 && outcome == OUT_FAULT;
      candidate_done_valid <= msi_done8 && s8_fsr;
      s9_hold <= s8_hold;
    end
  end

  always_ff @(posedge clk) begin
    s9_ppn <= pte_low[45:10];
    s9_offset <= s8_offset;
    s9_wdata <= s8_wdata;
    mrif_msi_pte_addr <= s8_addr;
    mrif_msi_identity <= s8_wdata[10:0];
    mrif_msi_mrif_addr <= pte_low[45:7];
    mrif_msi_nppn <= pte_high[45:10];
    mrif_msi_nid <= {pte_high[60], pte_high[9:0]};
    mrif_msi_device_id <= s8_device_id;
    relookup_done_slot <= s8_relookup_slot;
    relookup_done_hit <= s8_hit;
    relookup_done_mode <= outcome;
    relookup_done_cause <= outcome_cause;
    pte_fault_cause <= outcome_cause;
    pte_fault_device_id <= s8_device_id;
    candidate_done_index <= s8_fsr_index;
  end

  assign relookup_done_mrif_addr = mrif_msi_mrif_addr;
  assign relookup_done_nppn = mrif_msi_nppn;
  assign relookup_done_nid = mrif_msi_nid;
  assign pte_fault_valid = s9_fault_valid;

  // Interrupt-file write, 32 bits in the doubleword lane chosen by address bit 2
  fab_req_t write_req;

  always_comb begin
    write_req = '0;
    write_req.opcode = FAB_WRITE;
    write_req.dw_addr = {s9_ppn, s9_offset[9:1]};
    write_req.byte_enable = s9_offset[0] ? 8'hf0 : 8'h0f;
    write_req.data = {s9_wdata, s9_wdata};
  end

  assign msi_write_req = write_req;

  // Every FIFO and queue reservation still held is returned as the operation
  // leaves edge 9. One that became a write or an MRIF update is counted there.
  assign release_fifo_late = s9_hold[HOLD_FIFO];
  assign release_queue_late = s9_hold[HOLD_QUEUE];

endmodule
