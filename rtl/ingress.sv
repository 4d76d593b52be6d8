// West input register and slot arbiter. One cycle ahead, the arbiter gives the
// next slot to one class, in the order fills, invalidations, replays, MRIF queue
// re-lookups, first-stage results and new headers, and only when every buffer the
// operation may need downstream has a reserved place. The grant is registered, so
// agg_hdr_ready and xlt_fsr_ready come from flops, gated only by the unit reset,
// and an accepted header is never held behind another class. A first-stage
// result goes through a port register first, so xlt_fsr_ready reserves the slot
// after next.
module ingress
  import iommu_ctx_msi_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // West header channel
  input  logic agg_hdr_valid,
  output logic agg_hdr_ready,
  input  logic [HDR_W-1:0] agg_hdr_data,

  // First-stage results
  input  logic xlt_fsr_valid,
  output logic xlt_fsr_ready,
  // Bits above the GPA are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [FSR_W-1:0] xlt_fsr_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Fills from the walker
  input  logic fill_valid,
  input  logic [1:0] fill_kind,
  input  logic [DID_W-1:0] fill_device_id,
  input  logic [PID_W-1:0] fill_process_id,
  input  logic [PTE_ADDR_W-1:0] fill_pte_addr,
  input  logic [255:0] fill_data,
  output logic fill_grant,

  // Walk completion
  input  logic walk_done_valid,
  input  logic [1:0] walk_done_kind,
  input  logic [DID_W-1:0] walk_done_device_id,
  input  logic [PID_W-1:0] walk_done_process_id,
  input  logic [PTE_ADDR_W-1:0] walk_done_pte_addr,
  input  logic walk_done_fault,
  input  logic [CAUSE_W-1:0] walk_done_cause,

  // Invalidations from the register port
  input  logic inval_valid,
  input  logic [3:0] inval_op,
  input  logic [DID_W-1:0] inval_device_id,
  input  logic [PID_W-1:0] inval_process_id,
  input  logic [PTE_ADDR_W-1:0] inval_pte_addr,
  output logic inval_grant,

  // MRIF queue re-lookups
  input  logic relookup_valid,
  input  logic [1:0] relookup_slot,
  input  logic [PTE_ADDR_W-1:0] relookup_pte_addr,
  input  logic [IDENTITY_W-1:0] relookup_identity,
  output logic relookup_grant,

  // Buffer levels downstream
  input  logic [3:0] msi_fifo_count,
  input  logic [6:0] mrif_queue_count,
  input  logic [4:0] candidate_count,

  // Reservation returns
  input  logic [1:0] release_ctx,
  input  logic release_fifo_early,
  input  logic release_queue_early,
  input  logic release_candidate,
  input  logic release_fifo_late,
  input  logic release_queue_late,

  // Slot at edge 0
  output logic slot_header,
  output logic slot_fsr,
  output logic slot_relookup,
  output logic slot_fill,
  output logic slot_inval,
  output logic slot_replay,
  output logic [HDR_W-1:0] slot_data,
  output logic [3:0] slot_miss_index,
  output logic slot_fault,
  output logic slot_pte_fault,
  output logic [CAUSE_W-1:0] slot_cause,
  output logic [4:0] slot_hold,
  output logic [255:0] fill_station,

  // Miss buffer updates at edge 4 (context) and edge 7 (MSI PTE)
  input  logic [DID_W-1:0] order_device_id,
  input  logic order_replay,
  input  logic [3:0] order_index,
  input  logic [MISS_BUFFER_DEPTH-1:0] order_behind,
  output logic [MISS_BUFFER_DEPTH-1:0] order_match,
  output logic [MISS_BUFFER_DEPTH-1:0] order_unmarked,
  output logic [MISS_BUFFER_DEPTH-1:0] order_older,
  input  logic ctx_event_valid,
  input  logic ctx_event_wait,
  input  logic [1:0] ctx_event_key,
  input  logic [3:0] ctx_event_index,
  input  logic [MISS_BUFFER_DEPTH-1:0] ctx_event_blockers,
  input  logic ctx_event_candidate,
  input  logic ctx_event_north,
  input  logic ctx_event_held,
  input  logic pte_event_valid,
  input  logic pte_event_wait,
  input  logic [3:0] pte_event_index,
  input  logic [PTE_ADDR_W-1:0] pte_event_addr,
  output logic pte_event_behind,
  input  logic pte_event_join,
  input  logic pte_event_msi,
  input  logic msi_fsr,
  input  logic [DID_W-1:0] msi_device_id
);

  logic header_ready;
  logic result_ready;

  // Local reset register, placed beside the flops that it resets
  logic unit_rst_n;

  reset_stage u_reset_stage (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n(unit_rst_n)
  );

  // A second copy gates only the two readies, so that it sits by their pins
  // and not among the 128 flops of the unit reset.
  logic port_rst_n;

  reset_stage u_port_reset_stage (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n(port_rst_n)
  );

  // Bits of slot_hold: the reservations an operation carries downstream
  localparam int HOLD_CTX = 0;
  localparam int HOLD_FIFO = 1;
  localparam int HOLD_QUEUE = 2;
  localparam int HOLD_CANDIDATE = 3;
  localparam int HOLD_MISS = 4;

  // Grants for the next slot
  logic grant_fill;
  logic grant_inval;
  logic grant_replay;
  logic grant_relookup;
  logic [3:0] grant_replay_index;
  logic grant_replay_write;
  logic grant_replay_candidate;
  logic grant_replay_fsr;

  // Arriving headers
  logic header_accept;
  logic header_write;

  assign header_accept = agg_hdr_valid && agg_hdr_ready;
  assign header_write = agg_hdr_data[53];

  // First-stage result port register. The north inputs arrive late in the cycle,
  // so they go straight into flops, and the arbiter sees xlt_fsr_valid one cycle
  // late. A result slot is reserved on that copy, and it stays empty when the
  // channel has nothing more to send.
  logic fsr_seen;
  logic fsr_port_valid;
  logic [52:0] fsr_port_data;
  logic fsr_port_clk;

  always_ff @(posedge clk) begin
    fsr_seen <= xlt_fsr_valid;
    fsr_port_valid <= xlt_fsr_valid && xlt_fsr_ready;
  end

  clock_gate u_fsr_port_gate (
    .clk(clk),
    .enable(result_ready),
    .scan_en(scan_en),
    .gclk(fsr_port_clk)
  );

  always_ff @(posedge fsr_port_clk) begin
    fsr_port_data <= xlt_fsr_data[52:0];
  end

  // A first-stage result keeps index, fault and GPA where a header keeps tag and address
  logic [HDR_W-1:0] fsr_slot_data;

  assign fsr_slot_data = {46'd0, fsr_port_data[52:5], 49'd0, fsr_port_data[4:0]};

  // Miss buffer, written at edge 1 from the slot register
  logic slot_alloc;
  logic [3:0] alloc_index;
  logic [4:0] miss_used;
  logic replay_room_read;
  logic replay_room_write;
  logic replay_room_candidate;
  logic replay_room_fsr;
  logic replay_request;
  logic replay_stalled;
  logic [3:0] replay_pick;
  logic replay_pick_write;
  logic replay_pick_candidate;
  logic replay_pick_fsr;
  logic [HDR_W-1:0] replay_data;
  logic replay_fsr;
  logic replay_fault;
  logic replay_pte_fault;
  logic [CAUSE_W-1:0] replay_cause;

  miss_buffer u_miss_buffer (
    .clk(clk),
    .rst_n(unit_rst_n),
    .scan_en(scan_en),
    .alloc_index(alloc_index),
    .alloc_valid(slot_alloc),
    .alloc_entry(slot_miss_index),
    .alloc_fsr(slot_fsr),
    .alloc_data(slot_data),
    .used(miss_used),
    .replay_room_read(replay_room_read),
    .replay_room_write(replay_room_write),
    .replay_room_candidate(replay_room_candidate),
    .replay_room_fsr(replay_room_fsr),
    .replay_request(replay_request),
    .replay_stalled(replay_stalled),
    .replay_pick(replay_pick),
    .replay_pick_write(replay_pick_write),
    .replay_pick_candidate(replay_pick_candidate),
    .replay_pick_fsr(replay_pick_fsr),
    .replay_grant(grant_replay),
    .replay_grant_index(grant_replay_index),
    .read_index(grant_replay_index),
    .read_data(replay_data),
    .read_fsr(replay_fsr),
    .read_fault(replay_fault),
    .read_pte_fault(replay_pte_fault),
    .read_cause(replay_cause),
    .walk_done_valid(walk_done_valid),
    .walk_done_kind(walk_done_kind),
    .walk_done_device_id(walk_done_device_id),
    .walk_done_process_id(walk_done_process_id),
    .walk_done_pte_addr(walk_done_pte_addr),
    .walk_done_fault(walk_done_fault),
    .walk_done_cause(walk_done_cause),
    .order_device_id(order_device_id),
    .order_replay(order_replay),
    .order_index(order_index),
    .order_behind(order_behind),
    .order_match(order_match),
    .order_unmarked(order_unmarked),
    .order_older(order_older),
    .ctx_event_valid(ctx_event_valid),
    .ctx_event_wait(ctx_event_wait),
    .ctx_event_key(ctx_event_key),
    .ctx_event_index(ctx_event_index),
    .ctx_event_blockers(ctx_event_blockers),
    .ctx_event_candidate(ctx_event_candidate),
    .ctx_event_north(ctx_event_north),
    .ctx_event_held(ctx_event_held),
    .pte_event_valid(pte_event_valid),
    .pte_event_wait(pte_event_wait),
    .pte_event_index(pte_event_index),
    .pte_event_addr(pte_event_addr),
    .pte_event_behind(pte_event_behind),
    .pte_event_join(pte_event_join),
    .pte_event_msi(pte_event_msi),
    .msi_fsr(msi_fsr),
    .msi_device_id(msi_device_id)
  );

  // Reservations held by operations in flight
  logic [3:0] ctx_used;
  logic [3:0] fifo_used;
  logic [3:0] queue_used;
  logic [4:0] candidate_used;

  // Places not yet in the counters: the operation in the slot register (its
  // hold is counted at edge 1), the one entering the slot register at the next
  // edge, and a result slot reserved for the edge after. A granted header or
  // result slot is counted as used even if nothing arrives, so that the late
  // channel valids stay out of this logic.
  logic entering_ctx;
  logic entering_fifo;
  logic entering_queue;
  logic entering_candidate;
  logic entering_miss;

  assign entering_ctx = header_ready || (grant_replay && !grant_replay_fsr);
  assign entering_fifo = header_ready || fsr_port_valid || grant_relookup
                         || (grant_replay && (grant_replay_write || grant_replay_fsr));
  assign entering_queue = header_ready || fsr_port_valid
                          || (grant_replay && (grant_replay_write || grant_replay_fsr));
  assign entering_candidate = header_ready || (grant_replay && grant_replay_candidate);
  assign entering_miss = header_ready || fsr_port_valid;

  logic [3:0] ctx_total;
  logic [4:0] fifo_total;
  logic [7:0] queue_total;
  logic [5:0] candidate_total;
  logic [4:0] miss_total;

  assign ctx_total = ctx_used + 4'(slot_hold[HOLD_CTX]) + 4'(entering_ctx);
  assign fifo_total = 5'(fifo_used) + 5'(msi_fifo_count) + 5'(slot_hold[HOLD_FIFO])
                      + 5'(entering_fifo) + 5'(result_ready);
  assign queue_total = 8'(queue_used) + 8'(mrif_queue_count) + 8'(slot_hold[HOLD_QUEUE])
                       + 8'(entering_queue) + 8'(result_ready);
  assign candidate_total = 6'(candidate_used) + 6'(candidate_count)
                           + 6'(slot_hold[HOLD_CANDIDATE]) + 6'(entering_candidate);
  assign miss_total = miss_used + 5'(slot_alloc) + 5'(entering_miss) + 5'(result_ready);

  // Room for one more operation in the next slot
  logic room_ctx;
  logic room_fifo;
  logic room_queue;
  logic room_candidate;
  logic room_miss_header;

  // New headers leave 4 entries to first-stage results. Otherwise write headers
  // waiting for a candidate entry could fill the buffer while the results that
  // free those entries wait for a place in it.
  localparam int HEADER_MISS_LIMIT = MISS_BUFFER_DEPTH - 4;

  assign room_ctx = ctx_total < 4'(CTX_STORE_DEPTH);
  assign room_fifo = fifo_total < 5'(MSI_FIFO_DEPTH);
  assign room_queue = queue_total < 8'(MRIF_QUEUE_DEPTH);
  assign room_candidate = candidate_total < 6'(FSR_TABLE_DEPTH);
  assign room_miss_header = miss_total < 5'(HEADER_MISS_LIMIT);

  // A result reserves the slot after next, and the next slot may be granted to
  // another operation at the same edge, so a result needs room for two.
  logic room_fsr;

  assign room_fsr = miss_total < 5'(MISS_BUFFER_DEPTH - 1)
                    && fifo_total < 5'(MSI_FIFO_DEPTH - 1)
                    && queue_total < 8'(MRIF_QUEUE_DEPTH - 1);

  // Replay room, one cycle ahead. This cycle's totals, less the releases known
  // now, bound the next cycle's totals before the grants registered at the next
  // edge, so each buffer keeps one flop for each number of those grants (at most
  // a slot grant and a result grant), and the grant flops select one. The room
  // then reaches the replay choice from flops, ahead of the pick. A context that
  // leaves returns its place late in the cycle, so it only selects the flop
  // inputs, as for ctx_used.
  logic [4:0] ctx_ahead;
  logic [5:0] fifo_ahead;
  logic [8:0] queue_ahead;
  logic [1:0] ctx_room_ahead;
  logic [2:0] fifo_room_ahead;
  logic [2:0] queue_room_ahead;
  logic [1:0] candidate_room_ahead;

  assign ctx_ahead = 5'(ctx_total) - 5'(release_ctx[0]);
  assign fifo_ahead = 6'(fifo_total) - 6'(release_fifo_early);
  assign queue_ahead = 9'(queue_total) - 9'(release_queue_early);

  always_ff @(posedge clk) begin
    for (int grants = 0; grants < 2; grants++) begin
      ctx_room_ahead[grants] <= release_ctx[1] ? ctx_ahead < 5'(CTX_STORE_DEPTH + 1 - grants)
                                               : ctx_ahead < 5'(CTX_STORE_DEPTH - grants);
      candidate_room_ahead[grants] <= candidate_total < 6'(FSR_TABLE_DEPTH - grants);
    end
    for (int grants = 0; grants < 3; grants++) begin
      fifo_room_ahead[grants] <= fifo_ahead < 6'(MSI_FIFO_DEPTH - grants);
      queue_room_ahead[grants] <= queue_ahead < 9'(MRIF_QUEUE_DEPTH - grants);
    end
  end

  // Grants registered at this edge, by the buffers they reserve
  logic grant_replay_msi;
  logic slot_fifo;
  logic slot_queue;
  logic ctx_room_now;
  logic fifo_room_now;
  logic queue_room_now;
  logic candidate_room_now;

  assign grant_replay_msi = grant_replay && (grant_replay_write || grant_replay_fsr);
  assign slot_fifo = header_ready || grant_relookup || grant_replay_msi;
  assign slot_queue = header_ready || grant_replay_msi;
  assign ctx_room_now = ctx_room_ahead[entering_ctx];
  assign candidate_room_now = candidate_room_ahead[entering_candidate];
  assign fifo_room_now = fifo_room_ahead[2'(slot_fifo) + 2'(result_ready)];
  assign queue_room_now = queue_room_ahead[2'(slot_queue) + 2'(result_ready)];

  assign replay_room_read = ctx_room_now;
  assign replay_room_write = ctx_room_now && fifo_room_now && queue_room_now;
  assign replay_room_candidate = replay_room_write && candidate_room_now;
  assign replay_room_fsr = fifo_room_now && queue_room_now;

  // A header that waits unaccepted shows whether it is a write; otherwise assume one
  logic next_header_read;

  assign next_header_read = agg_hdr_valid && !header_ready && !header_write;

  // Fills come at most once every 8 slots, because they share one fill station register
  logic [3:0] fill_spacing;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      fill_spacing <= '0;
    end else if (grant_fill) begin
      fill_spacing <= 4'd6;
    end else if (fill_spacing != '0) begin
      fill_spacing <= fill_spacing - 4'd1;
    end
  end

  // Arbiter. The next slot is taken when a result was given it a cycle ago.
  logic slot_free;
  logic want_fill;
  logic want_inval;
  logic want_replay;
  logic want_relookup;
  logic want_fsr;
  logic want_header;
  logic want_own;

  assign slot_free = !result_ready;
  assign want_fill = fill_valid && !grant_fill && fill_spacing == '0;
  // An invalidation waits while a fill is offered, even one held back by the
  // fill spacing: the walker cannot withdraw a fill once it is offered, so a
  // walk that the invalidation made stale would still be installed.
  assign want_inval = inval_valid && !grant_inval && !fill_valid;
  assign want_replay = replay_request;
  assign want_relookup = relookup_valid && !grant_relookup && room_fifo;
  assign want_own = want_fill || want_inval || want_replay || want_relookup;

  // A result slot just given leaves the slot after it to a waiting header, so
  // that neither channel starves the other.
  assign want_fsr = fsr_seen && !(result_ready && agg_hdr_valid) && room_fsr;
  assign want_header = room_ctx && room_miss_header
                       && (next_header_read || (room_fifo && room_queue && room_candidate));

  // Headers see a freed place one cycle before the replay room does, so they
  // wait while a ready replay found no room, or they could take every freed
  // place from it.
  logic replay_held;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      replay_held <= 1'b0;
    end else begin
      replay_held <= replay_stalled;
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      grant_fill <= 1'b0;
      grant_inval <= 1'b0;
      grant_replay <= 1'b0;
      grant_relookup <= 1'b0;
      result_ready <= 1'b0;
      header_ready <= 1'b0;
    end else begin
      grant_fill <= slot_free && want_fill;
      grant_inval <= slot_free && !want_fill && want_inval;
      grant_replay <= slot_free && !want_fill && !want_inval && want_replay;
      grant_relookup <= slot_free && !want_fill && !want_inval && !want_replay && want_relookup;
      result_ready <= !want_own && want_fsr;
      header_ready <= slot_free && !replay_held && !want_own && want_header;
    end
  end

  always_ff @(posedge clk) begin
    grant_replay_index <= replay_pick;
    grant_replay_write <= replay_pick_write;
    grant_replay_candidate <= replay_pick_candidate;
    grant_replay_fsr <= replay_pick_fsr;
  end

  assign fill_grant = grant_fill;
  assign inval_grant = grant_inval;
  assign relookup_grant = grant_relookup;

  // Edge 0: ingress register
  logic take_header;
  logic take_fsr;
  logic [4:0] hold;

  assign take_header = header_accept || (grant_replay && !replay_fsr);
  assign take_fsr = fsr_port_valid || (grant_replay && replay_fsr);

  always_comb begin
    hold = '0;
    if (take_header) begin
      hold[HOLD_CTX] = 1'b1;
      hold[HOLD_MISS] = 1'b1;
      if (grant_replay ? replay_data[53] : header_write) begin
        hold[HOLD_FIFO] = 1'b1;
        hold[HOLD_QUEUE] = 1'b1;
        hold[HOLD_CANDIDATE] = !grant_replay || grant_replay_candidate;
      end
    end
    if (take_fsr) begin
      hold[HOLD_FIFO] = 1'b1;
      hold[HOLD_QUEUE] = 1'b1;
      hold[HOLD_MISS] = 1'b1;
    end
    if (grant_relookup) begin
      hold[HOLD_FIFO] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      slot_header <= 1'b0;
      slot_fsr <= 1'b0;
      slot_relookup <= 1'b0;
      slot_fill <= 1'b0;
      slot_inval <= 1'b0;
      slot_replay <= 1'b0;
      slot_alloc <= 1'b0;
      slot_hold <= '0;
    end else begin
      slot_header <= take_header;
      slot_fsr <= take_fsr;
      slot_relookup <= grant_relookup;
      slot_fill <= grant_fill;
      slot_inval <= grant_inval;
      slot_replay <= grant_replay;
      slot_alloc <= header_accept || fsr_port_valid;
      slot_hold <= hold;
    end
  end

  // The header word passes one 2:1 mux, because agg_hdr_data arrives late. A
  // header slot is never given to another class.
  logic [HDR_W-1:0] own_data;

  always_comb begin
    if (grant_replay) begin
      own_data = replay_data;
    end else if (fsr_port_valid) begin
      own_data = fsr_slot_data;
    end else if (grant_relookup) begin
      own_data = {21'd0, relookup_identity, relookup_pte_addr, 70'd0, relookup_slot};
    end else if (grant_fill) begin
      own_data = {32'd0, fill_pte_addr, 21'd0, fill_process_id, 1'b1, fill_device_id,
                  4'd0, fill_kind};
    end else begin
      own_data = {32'd0, inval_pte_addr, 21'd0, inval_process_id, 1'b1, inval_device_id,
                  2'd0, inval_op};
    end
  end

  always_ff @(posedge clk) begin
    slot_miss_index <= grant_replay ? grant_replay_index : alloc_index;
    slot_fault <= grant_replay && replay_fault;
    slot_pte_fault <= grant_replay && replay_pte_fault;
    slot_cause <= replay_cause;
    slot_data <= header_ready ? agg_hdr_data : own_data;
  end

  // Fill station register, read at edge 3 or edge 8 of the fill's slot
  logic station_clk;

  clock_gate u_station_gate (
    .clk(clk),
    .enable(grant_fill),
    .scan_en(scan_en),
    .gclk(station_clk)
  );

  always_ff @(posedge station_clk) begin
    fill_station <= fill_data;
  end

  // Reservation counters, counted at edge 1 from the slot register. A context
  // leaving north returns its place late in the cycle (xlt_ctx_ready), so it
  // selects between two precomputed sums.
  logic [3:0] ctx_base;

  assign ctx_base = ctx_used + 4'(slot_hold[HOLD_CTX]) - 4'(release_ctx[0]);

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      ctx_used <= '0;
      fifo_used <= '0;
      queue_used <= '0;
      candidate_used <= '0;
    end else begin
      ctx_used <= release_ctx[1] ? ctx_base - 4'd1 : ctx_base;
      fifo_used <= fifo_used + 4'(slot_hold[HOLD_FIFO]) - 4'(release_fifo_early)
                   - 4'(release_fifo_late);
      queue_used <= queue_used + 4'(slot_hold[HOLD_QUEUE]) - 4'(release_queue_early)
                    - 4'(release_queue_late);
      candidate_used <= candidate_used + 5'(slot_hold[HOLD_CANDIDATE]) - 5'(release_candidate);
    end
  end

  // The readies are low from the first cycle in which the ingress is in reset,
  // one edge before their registers clear, so no transfer is accepted in reset.
  assign agg_hdr_ready = header_ready && port_rst_n;
  assign xlt_fsr_ready = result_ready && port_rst_n;

  // Checks are off while the reset pin is low too, since a reset stage can power up high
  // The room one cycle ahead never exceeds the room counted now
  a_replay_room: assert property (@(posedge clk) disable iff (!iommu_ctx_msi.rst_n || !unit_rst_n)
    !want_replay || (replay_pick_fsr ? room_fifo && room_queue
                     : (replay_pick_write ? room_ctx && room_fifo && room_queue
                                            && (room_candidate || !replay_pick_candidate)
                                          : room_ctx)));

endmodule
