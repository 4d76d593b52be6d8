// MRIF tracker. Each entry carries one update from its atomic OR on the pending
// bitmap to its notice MSI. An update to an MRIF with live entries chains behind
// the youngest of them and issues after that one's acknowledge, or is merged into
// it while it has not issued and has the same doubleword, notice address and NID.
// Allocation takes two stages (CAM compare, then merge or allocate), and issue
// takes two more (pick an entry, then load the request register). An atomic counts
// as outstanding, and a notice as sent, only once it is on fab_req.
module mrif_tracker
  import iommu_ctx_msi_pkg::*;
#(
  parameter int MRIF_TRACKER_ENTRIES = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Allocation from the queue
  input  logic tracker_alloc_valid,
  input  logic [38:0] tracker_alloc_mrif_addr,
  input  logic [IDENTITY_W-1:0] tracker_alloc_identity,
  input  logic [PPN_W-1:0] tracker_alloc_nppn,
  input  logic [IDENTITY_W-1:0] tracker_alloc_nid,
  input  logic [DID_W-1:0] tracker_alloc_device_id,
  input  logic tracker_alloc_mark,
  output logic tracker_alloc_ready,
  output logic tracker_drained,
  output logic [4:0] tracker_busy,

  // Fabric port
  output logic tracker_req_valid,
  output logic [FAB_REQ_W-1:0] tracker_req,
  input  logic tracker_req_ready,
  input  logic tracker_rsp_valid,
  input  logic [4:0] tracker_rsp_entry,
  input  logic [1:0] tracker_rsp_status,

  // Drain and faults
  input  logic mrif_drain_mark,
  output logic tracker_fault_valid,
  output logic [CAUSE_W-1:0] tracker_fault_cause,
  output logic [DID_W-1:0] tracker_fault_device_id
);

  // Reset register
  logic tracker_rst_n;

  reset_stage u_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n(tracker_rst_n)
  );

  localparam int N = MRIF_TRACKER_ENTRIES;

  typedef enum logic [2:0] {
    FREE = 3'd0,
    WAIT = 3'd1,
    READY = 3'd2,
    ISSUING = 3'd3,
    ACKWAIT = 3'd4,
    NOTICE = 3'd5,
    NOTICE_PICKED = 3'd6
  } entry_state_t;

  // Entry state
  entry_state_t state [N];
  logic [N-1:0] youngest;
  logic [N-1:0] mark;
  logic [4:0] pred [N];
  logic [N-1:0] pred_sent;

  // Entry payload
  logic [38:0] entry_mrif_addr [N];
  logic [4:0] entry_dword [N];
  logic [63:0] entry_operand [N];
  logic [PPN_W-1:0] entry_nppn [N];
  logic [IDENTITY_W-1:0] entry_nid [N];
  logic [DID_W-1:0] entry_device_id [N];

  logic [N-1:0] live;
  logic [N-1:0] unacked;
  logic [N-1:0] mergeable;
  logic [N-1:0] is_free;
  logic [N-1:0] is_ready;
  logic [N-1:0] is_notice;
  logic [N-1:0] is_ackwait;
  logic [N-1:0] unsent;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      live[i] = state[i] != FREE;
      unsent[i] = state[i] == WAIT || state[i] == READY || state[i] == ISSUING;
      is_ackwait[i] = state[i] == ACKWAIT;
      unacked[i] = unsent[i] || is_ackwait[i];
      mergeable[i] = state[i] == WAIT || state[i] == READY;
      is_free[i] = state[i] == FREE;
      is_ready[i] = state[i] == READY;
      is_notice[i] = state[i] == NOTICE;
    end
  end

  function automatic logic [N-1:0] lowest(input logic [N-1:0] bits);
    logic [N-1:0] result;
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < N; i++) begin
      result[i] = bits[i] && !seen;
      seen = seen || bits[i];
    end
    return result;
  endfunction

  // Acknowledge decode. A response counts only for an entry in ACKWAIT, whose
  // atomic is on fab_req; any other is dropped and changes nothing.
  logic [N-1:0] ack_now;
  logic [N-1:0] ack_taken;
  logic [N-1:0] unacked_after;
  logic rsp_taken;
  logic rsp_error;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      ack_now[i] = tracker_rsp_valid && tracker_rsp_entry == 5'(i);
      ack_taken[i] = ack_now[i] && is_ackwait[i];
      unacked_after[i] = unsent[i] || (is_ackwait[i] && !ack_now[i]);
    end
  end

  assign rsp_taken = |ack_taken;
  assign rsp_error = tracker_rsp_status != FAB_OK;

  // Stage A: the update as handed over
  logic a_valid;
  logic a_mark;
  logic [38:0] a_mrif_addr;
  logic [4:0] a_dword;
  logic [5:0] a_bit;
  logic [PPN_W-1:0] a_nppn;
  logic [IDENTITY_W-1:0] a_nid;
  logic [DID_W-1:0] a_device_id;
  logic a_gclk;

  clock_gate u_a_gate (
    .clk(clk),
    .enable(tracker_alloc_valid),
    .scan_en(scan_en),
    .gclk(a_gclk)
  );

  always_ff @(posedge a_gclk) begin
    a_mrif_addr <= tracker_alloc_mrif_addr;
    a_dword <= tracker_alloc_identity[10:6];
    a_bit <= tracker_alloc_identity[5:0];
    a_nppn <= tracker_alloc_nppn;
    a_nid <= tracker_alloc_nid;
    a_device_id <= tracker_alloc_device_id;
  end

  always_ff @(posedge clk) begin
    if (!tracker_rst_n) begin
      a_valid <= 1'b0;
      a_mark <= 1'b0;
    end else begin
      a_valid <= tracker_alloc_valid;
      a_mark <= tracker_alloc_mark || mrif_drain_mark;
    end
  end

  // CAM compare against the youngest live entry of each MRIF
  logic [N-1:0] a_match;
  logic [N-1:0] a_same_dword;
  logic [N-1:0] a_same_notice;
  logic a_prev_match;
  logic a_prev_same_dword;
  logic a_prev_same_notice;

  logic b_valid;
  logic b_mark;
  logic [38:0] b_mrif_addr;
  logic [4:0] b_dword;
  logic [5:0] b_bit;
  logic [PPN_W-1:0] b_nppn;
  logic [IDENTITY_W-1:0] b_nid;
  logic [DID_W-1:0] b_device_id;
  logic [N-1:0] b_match;
  logic [N-1:0] b_same_dword;
  logic [N-1:0] b_same_notice;
  logic b_prev_match;
  logic b_prev_same_dword;
  logic b_prev_same_notice;
  logic b_gclk;

  // The notice compare has flops of its own and joins the merge in stage B, to
  // keep it off the address compare's path
  always_comb begin
    for (int i = 0; i < N; i++) begin
      a_match[i] = live[i] && youngest[i] && entry_mrif_addr[i] == a_mrif_addr;
      a_same_dword[i] = a_match[i] && entry_dword[i] == a_dword && mergeable[i];
      a_same_notice[i] = entry_nppn[i] == a_nppn && entry_nid[i] == a_nid;
    end
  end

  // The update in stage B lands at this edge, so it is compared directly
  assign a_prev_match = b_valid && b_mrif_addr == a_mrif_addr;
  assign a_prev_same_dword = a_prev_match && b_dword == a_dword;
  assign a_prev_same_notice = b_nppn == a_nppn && b_nid == a_nid;

  // Stage B: merge or allocate
  clock_gate u_b_gate (
    .clk(clk),
    .enable(a_valid),
    .scan_en(scan_en),
    .gclk(b_gclk)
  );

  always_ff @(posedge b_gclk) begin
    b_mrif_addr <= a_mrif_addr;
    b_dword <= a_dword;
    b_bit <= a_bit;
    b_nppn <= a_nppn;
    b_nid <= a_nid;
    b_device_id <= a_device_id;
    b_match <= a_match;
    b_same_dword <= a_same_dword;
    b_same_notice <= a_same_notice;
    b_prev_match <= a_prev_match;
    b_prev_same_dword <= a_prev_same_dword;
    b_prev_same_notice <= a_prev_same_notice;
  end

  always_ff @(posedge clk) begin
    if (!tracker_rst_n) begin
      b_valid <= 1'b0;
      b_mark <= 1'b0;
    end else begin
      b_valid <= a_valid;
      b_mark <= a_valid && (a_mark || mrif_drain_mark);
    end
  end

  logic [N-1:0] last_target;
  logic [N-1:0] picked_last;
  logic [N-1:0] pred_onehot;
  logic [N-1:0] pred_live;
  logic [N-1:0] merge;
  logic [N-1:0] alloc;
  logic [N-1:0] free_first;
  logic [N-1:0] target;
  logic do_merge;
  logic alloc_new;
  logic pred_unacked;
  logic [4:0] pred_index;
  logic [63:0] b_bit_mask;
  logic b_mark_now;

  always_comb begin
    if (b_prev_match) begin
      pred_onehot = last_target;
    end else begin
      pred_onehot = b_match;
    end
  end

  // A candidate from stage A stays mergeable unless it was picked for issue at
  // the edge between, so only that pick is checked here
  always_comb begin
    for (int i = 0; i < N; i++) begin
      if (b_prev_match) begin
        merge[i] = b_valid && b_prev_same_dword && b_prev_same_notice && last_target[i] && !picked_last[i];
      end else begin
        merge[i] = b_valid && b_same_dword[i] && b_same_notice[i] && !picked_last[i];
      end
    end
  end

  assign pred_live = pred_onehot & live;
  assign do_merge = |merge;
  assign alloc_new = b_valid && !do_merge;
  assign pred_unacked = |(pred_onehot & unacked_after);
  assign free_first = lowest(is_free);
  assign alloc = alloc_new ? free_first : '0;
  assign target = do_merge ? merge : alloc;
  assign b_mark_now = b_mark || mrif_drain_mark;

  always_comb begin
    pred_index = '0;
    for (int i = 0; i < N; i++) begin
      if (pred_onehot[i]) begin
        pred_index = pred_index | 5'(i);
      end
    end
  end

  always_comb begin
    b_bit_mask = '0;
    b_bit_mask[b_bit] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (b_valid) begin
      last_target <= target;
    end
  end

  // Issue: pick an entry, notices ahead of atomics
  logic pick_valid;
  logic pick_notice;
  logic [N-1:0] pick_onehot;
  logic [4:0] pick_index;
  logic [N-1:0] notice_first;
  logic [N-1:0] ready_first;
  logic [N-1:0] pick_next;
  logic [4:0] pick_next_index;
  logic pick_any;
  logic pick_load;
  logic consume;
  logic out_valid;

  assign notice_first = lowest(is_notice);
  assign ready_first = lowest(is_ready);
  assign pick_next = (|is_notice) ? notice_first : ready_first;
  assign pick_any = |(is_notice | is_ready);
  assign consume = pick_valid && (!out_valid || tracker_req_ready);
  assign pick_load = !pick_valid || consume;

  always_comb begin
    pick_next_index = '0;
    for (int i = 0; i < N; i++) begin
      if (pick_next[i]) begin
        pick_next_index = pick_next_index | 5'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!tracker_rst_n) begin
      pick_valid <= 1'b0;
    end else if (pick_load) begin
      pick_valid <= pick_any;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_load) begin
      pick_onehot <= pick_next;
      pick_index <= pick_next_index;
      pick_notice <= |is_notice;
    end
  end

  // Requests on their way to fab_req. The fabric port's holding register takes
  // the request register's request while tracker_req_ready is high, and ready
  // rises again in the cycle in which that request is on fab_req.
  logic [4:0] out_index;
  logic out_notice;
  logic out_mark;
  logic held_valid;
  logic [4:0] held_index;
  logic held_notice;
  logic held_mark;
  logic hand_over;
  logic held_sent;
  logic sent_valid;
  logic [4:0] sent_index;
  logic [N-1:0] sent_onehot;

  assign hand_over = out_valid && tracker_req_ready;
  assign held_sent = held_valid && tracker_req_ready;

  always_ff @(posedge clk) begin
    if (consume) begin
      out_index <= pick_index;
      out_notice <= pick_notice;
      out_mark <= |(pick_onehot & mark) || mrif_drain_mark;
    end else if (mrif_drain_mark) begin
      out_mark <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!tracker_rst_n) begin
      held_valid <= 1'b0;
    end else if (hand_over) begin
      held_valid <= 1'b1;
    end else if (held_sent) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hand_over) begin
      held_index <= out_index;
      held_notice <= out_notice;
      held_mark <= out_mark || mrif_drain_mark;
    end else if (mrif_drain_mark) begin
      held_mark <= 1'b1;
    end
  end

  // An atomic's entry waits for acknowledges from the edge after the one that
  // takes it from fab_req, because a response at that same edge cannot answer it
  always_ff @(posedge clk) begin
    if (!tracker_rst_n) begin
      sent_valid <= 1'b0;
    end else begin
      sent_valid <= held_sent && !held_notice;
    end
  end

  always_ff @(posedge clk) begin
    sent_index <= held_index;
  end

  always_comb begin
    for (int i = 0; i < N; i++) begin
      sent_onehot[i] = sent_valid && sent_index == 5'(i);
    end
  end

  // Entry state machines
  logic [N-1:0] picked_now;
  logic [N-1:0] notice_sent;

  assign picked_now = (pick_load && pick_any) ? pick_next : '0;

  always_ff @(posedge clk) begin
    if (!tracker_rst_n) begin
      picked_last <= '0;
    end else begin
      picked_last <= picked_now;
    end
  end
  assign notice_sent = (consume && pick_notice) ? pick_onehot : '0;

  always_ff @(posedge clk) begin
    if (!tracker_rst_n) begin
      for (int i = 0; i < N; i++) begin
        state[i] <= FREE;
      end
    end else begin
      for (int i = 0; i < N; i++) begin
        if (alloc[i] && pred_unacked) begin
          state[i] <= WAIT;
        end else if (alloc[i]) begin
          state[i] <= READY;
        end else begin
          case (state[i])
            WAIT: begin
              if (pred_sent[i] && tracker_rsp_valid && tracker_rsp_entry == pred[i]) begin
                state[i] <= READY;
              end
            end
            READY: begin
              if (picked_now[i]) begin
                state[i] <= ISSUING;
              end
            end
            ISSUING: begin
              if (sent_onehot[i]) begin
                state[i] <= ACKWAIT;
              end
            end
            ACKWAIT: begin
              if (ack_now[i] && rsp_error) begin
                state[i] <= FREE;
              end else if (ack_now[i]) begin
                state[i] <= NOTICE;
              end
            end
            NOTICE: begin
              if (picked_now[i]) begin
                state[i] <= NOTICE_PICKED;
              end
            end
            NOTICE_PICKED: begin
              if (notice_sent[i]) begin
                state[i] <= FREE;
              end
            end
            default: begin
              state[i] <= FREE;
            end
          endcase
        end
      end
    end
  end

  // Youngest entry of each MRIF, drain marks, and whether the predecessor's
  // atomic is on fab_req. A waiting entry is released only by an acknowledge of
  // its predecessor with pred_sent set, which keeps the mux of the predecessor's
  // state off the response path.
  always_ff @(posedge clk) begin
    if (!tracker_rst_n) begin
      youngest <= '0;
      mark <= '0;
      pred_sent <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin
        if (alloc[i]) begin
          youngest[i] <= 1'b1;
          mark[i] <= b_mark_now;
          pred_sent[i] <= |(pred_onehot & (is_ackwait | sent_onehot));
        end else begin
          if (sent_valid && sent_index == pred[i]) begin
            pred_sent[i] <= 1'b1;
          end
          if (alloc_new && pred_live[i]) begin
            youngest[i] <= 1'b0;
          end
          if ((mrif_drain_mark && live[i]) || (merge[i] && b_mark_now)) begin
            mark[i] <= 1'b1;
          end
        end
      end
    end
  end

  // Entry payload, one gate for the fields and one for the operand
  for (genvar i = 0; i < N; i++) begin : g_entry
    logic fields_gclk;
    logic operand_gclk;

    clock_gate u_fields_gate (
      .clk(clk),
      .enable(alloc[i]),
      .scan_en(scan_en),
      .gclk(fields_gclk)
    );

    clock_gate u_operand_gate (
      .clk(clk),
      .enable(alloc[i] || merge[i]),
      .scan_en(scan_en),
      .gclk(operand_gclk)
    );

    logic [4:0] pred_q;
    logic [38:0] mrif_addr_q;
    logic [4:0] dword_q;
    logic [63:0] operand_q;
    logic [PPN_W-1:0] nppn_q;
    logic [IDENTITY_W-1:0] nid_q;
    logic [DID_W-1:0] device_id_q;

    always_ff @(posedge fields_gclk) begin
      pred_q <= pred_index;
      mrif_addr_q <= b_mrif_addr;
      dword_q <= b_dword;
      nppn_q <= b_nppn;
      nid_q <= b_nid;
      device_id_q <= b_device_id;
    end

    always_ff @(posedge operand_gclk) begin
      operand_q <= (alloc[i] ? 64'd0 : operand_q) | b_bit_mask;
    end

    assign pred[i] = pred_q;
    assign entry_mrif_addr[i] = mrif_addr_q;
    assign entry_dword[i] = dword_q;
    assign entry_operand[i] = operand_q;
    assign entry_nppn[i] = nppn_q;
    assign entry_nid[i] = nid_q;
    assign entry_device_id[i] = device_id_q;
  end

  // Request register
  logic [38:0] sel_mrif_addr;
  logic [4:0] sel_dword;
  logic [63:0] sel_operand;
  logic [PPN_W-1:0] sel_nppn;
  logic [IDENTITY_W-1:0] sel_nid;
  fab_req_t atomic_req;
  fab_req_t notice_req;
  fab_req_t out_req;
  logic out_gclk;

  always_comb begin
    sel_mrif_addr = '0;
    sel_dword = '0;
    sel_operand = '0;
    sel_nppn = '0;
    sel_nid = '0;
    for (int i = 0; i < N; i++) begin
      if (pick_onehot[i]) begin
        sel_mrif_addr = sel_mrif_addr | entry_mrif_addr[i];
        sel_dword = sel_dword | entry_dword[i];
        sel_operand = sel_operand | entry_operand[i];
        sel_nppn = sel_nppn | entry_nppn[i];
        sel_nid = sel_nid | entry_nid[i];
      end
    end
  end

  always_comb begin
    atomic_req = '0;
    atomic_req.opcode = FAB_ATOMIC_OR;
    atomic_req.tag = {TAG_CLASS_TRACKER, 1'b0, pick_index};
    atomic_req.dw_addr = {sel_mrif_addr, sel_dword, 1'b0};
    atomic_req.byte_enable = 8'hff;
    atomic_req.data = sel_operand;

    notice_req = '0;
    notice_req.opcode = FAB_WRITE;
    notice_req.dw_addr = {sel_nppn, 9'd0};
    notice_req.byte_enable = 8'h0f;
    notice_req.data = {53'd0, sel_nid};
  end

  clock_gate u_out_gate (
    .clk(clk),
    .enable(consume),
    .scan_en(scan_en),
    .gclk(out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    out_req <= pick_notice ? notice_req : atomic_req;
  end

  always_ff @(posedge clk) begin
    if (!tracker_rst_n) begin
      out_valid <= 1'b0;
    end else if (consume) begin
      out_valid <= 1'b1;
    end else if (tracker_req_ready) begin
      out_valid <= 1'b0;
    end
  end

  assign tracker_req_valid = out_valid;
  assign tracker_req = out_req;

  // Credits for the queue: free entries less the updates in stages A and B
  logic [4:0] credits;
  logic [4:0] busy;
  logic [1:0] frees;
  logic [4:0] credits_back;

  // An atomic answered with an error gives its entry back one cycle late, with
  // the registered fault valid
  assign frees = 2'((consume && pick_notice) ? 1 : 0) + 2'(tracker_fault_valid ? 1 : 0);
  assign credits_back = 5'(frees) + 5'((b_valid && do_merge) ? 1 : 0);

  logic [4:0] credits_next;
  logic alloc_ready;

  assign credits_next = credits + credits_back - 5'(tracker_alloc_valid ? 1 : 0);

  always_ff @(posedge clk) begin
    if (!tracker_rst_n) begin
      credits <= 5'(N);
      alloc_ready <= 1'b1;
      busy <= '0;
    end else begin
      credits <= credits_next;
      alloc_ready <= credits_next != '0;
      busy <= busy + 5'(alloc_new ? 1 : 0) - 5'(frees);
    end
  end

  assign tracker_alloc_ready = alloc_ready;
  assign tracker_busy = busy;

  // Drain. An entry is freed when its notice enters the request register, so a
  // marked notice is followed there and in the fabric port's holding register.
  assign tracker_drained = !(a_valid && a_mark) && !(b_valid && b_mark) && !(|(mark & live))
                           && !(out_valid && out_mark) && !(held_valid && held_mark);

  // Fault record of an atomic answered with an error
  logic [DID_W-1:0] rsp_device_id;

  always_comb begin
    rsp_device_id = '0;
    for (int i = 0; i < N; i++) begin
      if (ack_now[i]) begin
        rsp_device_id = rsp_device_id | entry_device_id[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!tracker_rst_n) begin
      tracker_fault_valid <= 1'b0;
    end else begin
      tracker_fault_valid <= rsp_taken && rsp_error;
    end
  end

  always_ff @(posedge clk) begin
    if (tracker_rsp_valid && rsp_error) begin
      tracker_fault_cause <= tracker_rsp_status == FAB_ACCESS_FAULT ? CAUSE_MRIF_ACCESS : CAUSE_MRIF_CORRUPT;
      tracker_fault_device_id <= rsp_device_id;
    end
  end

  // Invariants
  logic [N-1:0] wait_kept;
  logic [N-1:0] pending;
  logic one_pending_per_mrif;
  logic [5:0] live_count;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      wait_kept[i] = state[i] != WAIT
                     || (((unacked >> pred[i]) & N'(1)) != '0 && pred_sent[i] == (((is_ackwait >> pred[i]) & N'(1)) != '0));
      pending[i] = state[i] == READY || state[i] == ISSUING || state[i] == ACKWAIT;
    end
  end

  always_comb begin
    one_pending_per_mrif = 1'b1;
    live_count = '0;
    for (int i = 0; i < N; i++) begin
      live_count = live_count + 6'(live[i]);
      for (int j = i + 1; j < N; j++) begin
        if (pending[i] && pending[j] && entry_mrif_addr[i] == entry_mrif_addr[j]) begin
          one_pending_per_mrif = 1'b0;
        end
      end
    end
  end

  // Checks are off while the reset pin is low too, since a reset stage can power up high
  a_wait_behind_unacked: assert property (@(posedge clk) disable iff (!iommu_ctx_msi.rst_n || !tracker_rst_n)
    &wait_kept);

  a_one_atomic_per_mrif: assert property (@(posedge clk) disable iff (!iommu_ctx_msi.rst_n || !tracker_rst_n)
    one_pending_per_mrif);

  a_busy_counts_live: assert property (@(posedge clk) disable iff (!iommu_ctx_msi.rst_n || !tracker_rst_n)
    6'(busy) == live_count + 6'(tracker_fault_valid));

  a_alloc_has_entry: assert property (@(posedge clk) disable iff (!iommu_ctx_msi.rst_n || !tracker_rst_n)
    !alloc_new || is_free != '0);

  a_alloc_with_credit: assert property (@(posedge clk) disable iff (!iommu_ctx_msi.rst_n || !tracker_rst_n)
    !tracker_alloc_valid || credits != '0);

endmodule
