// MRIF queue. MRIF updates that find the queue busy or no tracker entry free wait
// here as {identity, PTE address} words in the two-port macro. The oldest four
// words are copied into a pre-lookup buffer, where each gets its MSI PTE looked
// up again through the ingress. Words leave strictly in queue order from the head:
// an MRIF hit goes to the tracker once an entry is free, and other outcomes only
// remove the word. A miss holds that word and every younger one until its walk ends.
module mrif_queue
  import iommu_ctx_msi_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // MRIF updates from the MSI PTE cache
  input  logic mrif_msi_valid,
  input  logic [PTE_ADDR_W-1:0] mrif_msi_pte_addr,
  input  logic [IDENTITY_W-1:0] mrif_msi_identity,
  input  logic [38:0] mrif_msi_mrif_addr,
  input  logic [PPN_W-1:0] mrif_msi_nppn,
  input  logic [IDENTITY_W-1:0] mrif_msi_nid,
  input  logic [DID_W-1:0] mrif_msi_device_id,
  output logic [6:0] mrif_queue_count,

  // Re-lookups through the ingress
  output logic relookup_valid,
  output logic [1:0] relookup_slot,
  output logic [PTE_ADDR_W-1:0] relookup_pte_addr,
  output logic [IDENTITY_W-1:0] relookup_identity,
  input  logic relookup_grant,
  input  logic relookup_done_valid,
  input  logic [1:0] relookup_done_slot,
  input  logic relookup_done_hit,
  input  logic [1:0] relookup_done_mode,
  input  logic [CAUSE_W-1:0] relookup_done_cause,
  input  logic [38:0] relookup_done_mrif_addr,
  input  logic [PPN_W-1:0] relookup_done_nppn,
  input  logic [IDENTITY_W-1:0] relookup_done_nid,

  // Walks and invalidations
  input  logic walk_done_valid,
  input  logic [1:0] walk_done_kind,
  input  logic [PTE_ADDR_W-1:0] walk_done_pte_addr,
  input  logic walk_done_fault,
  input  logic [CAUSE_W-1:0] walk_done_cause,
  input  logic inval_grant,
  input  logic [3:0] inval_op,
  input  logic mrif_drain_mark,
  output logic mrif_drained,

  // Fault records
  output logic queue_fault_valid,
  output logic [CAUSE_W-1:0] queue_fault_cause,
  output logic [DID_W-1:0] queue_fault_device_id,

  // Allocation in the tracker
  output logic tracker_alloc_valid,
  output logic [38:0] tracker_alloc_mrif_addr,
  output logic [IDENTITY_W-1:0] tracker_alloc_identity,
  output logic [PPN_W-1:0] tracker_alloc_nppn,
  output logic [IDENTITY_W-1:0] tracker_alloc_nid,
  output logic [DID_W-1:0] tracker_alloc_device_id,
  output logic tracker_alloc_mark,
  input  logic tracker_alloc_ready,
  input  logic tracker_drained
);

  // Reset register
  logic queue_rst_n;

  reset_stage u_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n(queue_rst_n)
  );

  localparam int SLOTS = PRELOOKUP_DEPTH;

  typedef enum logic [2:0] {
    EMPTY = 3'd0,
    PEND = 3'd1,
    ISSUED = 3'd2,
    HIT = 3'd3,
    MISS = 3'd4,
    DONE = 3'd5,
    FAULT = 3'd6
  } slot_state_t;

  localparam logic [1:0] MODE_MRIF = 2'd0;
  localparam logic [1:0] MODE_FAULT = 2'd2;

  // Pointers over the 64 words, one wrap bit each
  logic [6:0] head;
  logic [6:0] tail;
  logic [6:0] read_ptr;
  logic [6:0] count;
  logic queue_empty;
  logic write_word;
  logic direct;
  logic leave;
  logic read_word;
  logic read_pending;
  logic [1:0] read_slot;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] store_rdata;
  // verilator lint_on UNUSEDSIGNAL

  // Slots of the pre-lookup buffer, slot = queue position mod 4
  slot_state_t slot_state [SLOTS];
  logic [SLOTS-1:0] slot_drop;
  logic [SLOTS-1:0] slot_walk_seen;
  logic [PTE_ADDR_W-1:0] slot_pte_addr [SLOTS];
  logic [IDENTITY_W-1:0] slot_identity [SLOTS];
  logic [38:0] slot_mrif_addr [SLOTS];
  logic [PPN_W-1:0] slot_nppn [SLOTS];
  logic [IDENTITY_W-1:0] slot_nid [SLOTS];
  logic [CAUSE_W-1:0] slot_cause [SLOTS];

  assign queue_empty = count == '0;
  assign direct = mrif_msi_valid && queue_empty && tracker_alloc_ready;
  assign write_word = mrif_msi_valid && !direct;

  // Head word
  logic [1:0] head_slot;
  slot_state_t head_state;
  logic head_to_tracker;

  assign head_slot = head[1:0];
  assign head_state = slot_state[head_slot];
  assign head_to_tracker = !queue_empty && head_state == HIT && tracker_alloc_ready;
  assign leave = head_to_tracker || (!queue_empty && (head_state == DONE || head_state == FAULT));

  // Store
  assign read_word = read_ptr != tail && 7'(read_ptr - head) < 7'(SLOTS);

  sram_2p_64x64 u_store (
    .clk(clk),
    .wen(write_word),
    .waddr(tail[5:0]),
    .wdata({9'd0, mrif_msi_identity, mrif_msi_pte_addr}),
    .ren(read_word),
    .raddr(read_ptr[5:0]),
    .rdata(store_rdata)
  );

  always_ff @(posedge clk) begin
    if (!queue_rst_n) begin
      head <= '0;
      tail <= '0;
      read_ptr <= '0;
      count <= '0;
      read_pending <= 1'b0;
    end else begin
      head <= head + 7'(leave ? 1 : 0);
      tail <= tail + 7'(write_word ? 1 : 0);
      read_ptr <= read_ptr + 7'(read_word ? 1 : 0);
      count <= count + 7'(write_word ? 1 : 0) - 7'(leave ? 1 : 0);
      read_pending <= read_word;
    end
  end

  always_ff @(posedge clk) begin
    read_slot <= read_ptr[1:0];
  end

  assign mrif_queue_count = count;

  // Slot order, oldest first from the head
  logic [1:0] slot_offset [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_offset[s] = 2'(s) - head_slot;
    end
  end

  // Walks of the words' PTEs
  logic [SLOTS-1:0] walk_match;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      walk_match[s] = walk_done_valid && walk_done_kind == 2'd2 && walk_done_pte_addr == slot_pte_addr[s];
    end
  end

  // Re-lookup results
  logic [1:0] done_slot;
  logic inval_pte;
  logic done_drop;
  logic done_redo;
  logic done_wait;
  logic [SLOTS-1:0] younger_than_done;

  // A walk of the word's PTE that ended after the grant may have installed it
  // already, so such a miss is looked up again at once instead of waiting.
  // Dropped results are redone only for MRIF hits and misses: a flat result has
  // already sent its write, and a discard does not depend on order.
  assign done_slot = relookup_done_slot;
  assign inval_pte = inval_grant && (inval_op == INV_PTE_ADDR || inval_op == INV_PTE_ALL);
  assign done_drop = slot_drop[done_slot] || inval_pte;
  assign done_redo = slot_walk_seen[done_slot] || walk_match[done_slot];
  assign done_wait = relookup_done_valid && !relookup_done_hit && !done_drop && !done_redo;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      younger_than_done[s] = slot_offset[s] > slot_offset[done_slot];
    end
  end

  // Next re-lookup: the oldest pending word, unless an older word waits for a walk
  logic [SLOTS-1:0] pend_rotated;
  logic [SLOTS-1:0] stop_rotated;
  logic [1:0] issue_offset;
  logic issue_found;
  logic [1:0] issue_slot;
  logic relookup_load;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      pend_rotated[s] = slot_state[2'(s) + head_slot] == PEND;
      stop_rotated[s] = slot_state[2'(s) + head_slot] == MISS;
    end
  end

  always_comb begin
    issue_found = 1'b0;
    issue_offset = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (pend_rotated[s] || stop_rotated[s]) begin
        issue_found = pend_rotated[s];
        issue_offset = 2'(s);
      end
    end
  end

  assign issue_slot = issue_offset + head_slot;
  assign relookup_load = !relookup_valid || relookup_grant;

  always_ff @(posedge clk) begin
    if (!queue_rst_n) begin
      relookup_valid <= 1'b0;
    end else if (relookup_load) begin
      relookup_valid <= issue_found;
    end
  end

  always_ff @(posedge clk) begin
    if (relookup_load) begin
      relookup_slot <= issue_slot;
    end
  end

  assign relookup_pte_addr = slot_pte_addr[relookup_slot];
  assign relookup_identity = slot_identity[relookup_slot];

  // Slot state machines
  always_ff @(posedge clk) begin
    if (!queue_rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_state[s] <= EMPTY;
      end
      slot_drop <= '0;
      slot_walk_seen <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        case (slot_state[s])
          EMPTY: begin
            if (read_pending && read_slot == 2'(s)) begin
              slot_state[s] <= PEND;
            end
          end
          PEND: begin
            if (relookup_load && issue_found && issue_slot == 2'(s)) begin
              slot_state[s] <= ISSUED;
              slot_drop[s] <= 1'b0;
              slot_walk_seen[s] <= 1'b0;
            end
          end
          ISSUED: begin
            if (relookup_done_valid && done_slot == 2'(s)) begin
              if (!relookup_done_hit && done_wait) begin
                slot_state[s] <= MISS;
              end else if (!relookup_done_hit || (relookup_done_mode == MODE_MRIF && done_drop)) begin
                slot_state[s] <= PEND;
              end else if (relookup_done_mode == MODE_MRIF) begin
                slot_state[s] <= HIT;
              end else if (relookup_done_mode == MODE_FAULT) begin
                slot_state[s] <= FAULT;
              end else begin
                slot_state[s] <= DONE;
              end
            end else begin
              if (inval_pte || (done_wait && younger_than_done[s])) begin
                slot_drop[s] <= 1'b1;
              end
              if (walk_match[s]) begin
                slot_walk_seen[s] <= 1'b1;
              end
            end
          end
          HIT: begin
            if (leave && head_slot == 2'(s)) begin
              slot_state[s] <= EMPTY;
            end else if (inval_pte || (done_wait && younger_than_done[s])) begin
              slot_state[s] <= PEND;
            end
          end
          MISS: begin
            if (walk_match[s] && walk_done_fault) begin
              slot_state[s] <= FAULT;
            end else if (walk_match[s]) begin
              slot_state[s] <= PEND;
            end
          end
          DONE, FAULT: begin
            if (leave && head_slot == 2'(s)) begin
              slot_state[s] <= EMPTY;
            end
          end
          default: begin
            slot_state[s] <= EMPTY;
          end
        endcase
      end
    end
  end

  // Slot payload: the word from the store, then its PTE result
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic word_load;
    logic result_load;
    logic cause_load;
    logic walk_fault_load;
    logic word_gclk;
    logic result_gclk;
    logic cause_gclk;
    logic [PTE_ADDR_W-1:0] pte_addr_q;
    logic [IDENTITY_W-1:0] identity_q;
    logic [38:0] mrif_addr_q;
    logic [PPN_W-1:0] nppn_q;
    logic [IDENTITY_W-1:0] nid_q;
    logic [CAUSE_W-1:0] cause_q;

    assign word_load = read_pending && read_slot == 2'(s);
    assign result_load = relookup_done_valid && done_slot == 2'(s) && slot_state[s] == ISSUED;
    assign walk_fault_load = slot_state[s] == MISS && walk_match[s] && walk_done_fault;
    assign cause_load = result_load || walk_fault_load;

    clock_gate u_word_gate (
      .clk(clk),
      .enable(word_load),
      .scan_en(scan_en),
      .gclk(word_gclk)
    );

    clock_gate u_result_gate (
      .clk(clk),
      .enable(result_load),
      .scan_en(scan_en),
      .gclk(result_gclk)
    );

    clock_gate u_cause_gate (
      .clk(clk),
      .enable(cause_load),
      .scan_en(scan_en),
      .gclk(cause_gclk)
    );

    always_ff @(posedge word_gclk) begin
      pte_addr_q <= store_rdata[PTE_ADDR_W-1:0];
      identity_q <= store_rdata[PTE_ADDR_W+IDENTITY_W-1:PTE_ADDR_W];
    end

    always_ff @(posedge result_gclk) begin
      mrif_addr_q <= relookup_done_mrif_addr;
      nppn_q <= relookup_done_nppn;
      nid_q <= relookup_done_nid;
    end

    always_ff @(posedge cause_gclk) begin
      cause_q <= walk_fault_load ? walk_done_cause : relookup_done_cause;
    end

    assign slot_pte_addr[s] = pte_addr_q;
    assign slot_identity[s] = identity_q;
    assign slot_mrif_addr[s] = mrif_addr_q;
    assign slot_nppn[s] = nppn_q;
    assign slot_nid[s] = nid_q;
    assign slot_cause[s] = cause_q;
  end

  // Allocation: straight from the MSI PTE cache, or the head word
  assign tracker_alloc_valid = direct || head_to_tracker;

  always_comb begin
    if (direct) begin
      tracker_alloc_mrif_addr = mrif_msi_mrif_addr;
      tracker_alloc_identity = mrif_msi_identity;
      tracker_alloc_nppn = mrif_msi_nppn;
      tracker_alloc_nid = mrif_msi_nid;
      tracker_alloc_device_id = mrif_msi_device_id;
    end else begin
      tracker_alloc_mrif_addr = slot_mrif_addr[head_slot];
      tracker_alloc_identity = slot_identity[head_slot];
      tracker_alloc_nppn = slot_nppn[head_slot];
      tracker_alloc_nid = slot_nid[head_slot];
      tracker_alloc_device_id = '0;
    end
  end

  // Fault record when a faulted word leaves
  always_ff @(posedge clk) begin
    if (!queue_rst_n) begin
      queue_fault_valid <= 1'b0;
    end else begin
      queue_fault_valid <= leave && head_state == FAULT;
    end
  end

  always_ff @(posedge clk) begin
    if (leave && head_state == FAULT) begin
      queue_fault_cause <= slot_cause[head_slot];
    end
  end

  assign queue_fault_device_id = '0;

  // Drain: every word below the marked position must leave
  logic mark_active;
  logic [6:0] mark_pos;
  logic [6:0] head_next;
  logic [6:0] tail_next;

  assign head_next = head + 7'(leave ? 1 : 0);
  assign tail_next = tail + 7'(write_word ? 1 : 0);

  always_ff @(posedge clk) begin
    if (!queue_rst_n) begin
      mark_active <= 1'b0;
    end else if (mrif_drain_mark) begin
      mark_active <= tail_next != head_next;
    end else if (head_next == mark_pos) begin
      mark_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (mrif_drain_mark) begin
      mark_pos <= tail_next;
    end
  end

  // A marked head word carries its mark into the tracker, so the drain sees no gap
  assign tracker_alloc_mark = mrif_drain_mark || mark_active;

  // Registered, because the register port that waits for it is at the far end
  // of the die. It therefore shows a mark two cycles after the mark pulse.
  always_ff @(posedge clk) begin
    mrif_drained <= !mark_active && tracker_drained;
  end

  // Invariants
  logic [SLOTS-1:0] slot_issued;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_issued[s] = slot_state[s] == ISSUED;
    end
  end

  // Checks are off while the reset pin is low too, since a reset stage can power up high
  a_no_overflow: assert property (@(posedge clk) disable iff (!iommu_ctx_msi.rst_n || !queue_rst_n)
    !write_word || leave || count < 7'(MRIF_QUEUE_DEPTH));

  a_done_for_issued: assert property (@(posedge clk) disable iff (!iommu_ctx_msi.rst_n || !queue_rst_n)
    !relookup_done_valid || slot_issued[relookup_done_slot]);

  a_direct_only_when_ready: assert property (@(posedge clk) disable iff (!iommu_ctx_msi.rst_n || !queue_rst_n)
    !tracker_alloc_valid || tracker_alloc_ready);

endmodule
