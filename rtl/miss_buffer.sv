// Miss buffer of 16 entries in arrival order. Every header and first-stage result
// is given an entry in its slot register and writes it at edge 1, and gives it back
// at edge 4 or edge 7 unless it missed. A waiting entry becomes ready on a walk_done for its key, and the
// oldest ready entry whose class has room downstream is replayed, never ahead of an older entry of the same
// device that waits on the context path, unless that one is marked as going north and this one is not.
// An MSI also waits behind every older
// entry that holds its PTE address, so updates through one PTE keep their order.
// Entries may replay back to back, because each replay checks again at its
// decision that no older one went back.
module miss_buffer
  import iommu_ctx_msi_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Entry for the next slot, and allocation from the slot register at edge 1
  output logic [3:0] alloc_index,
  input  logic alloc_valid,
  input  logic [3:0] alloc_entry,
  input  logic alloc_fsr,
  input  logic [HDR_W-1:0] alloc_data,
  output logic [4:0] used,

  // Replay selection, with room for each class in this cycle
  input  logic replay_room_read,
  input  logic replay_room_write,
  input  logic replay_room_candidate,
  input  logic replay_room_fsr,
  output logic replay_request,
  output logic replay_stalled,
  output logic [3:0] replay_pick,
  output logic replay_pick_write,
  output logic replay_pick_candidate,
  output logic replay_pick_fsr,
  input  logic replay_grant,
  input  logic [3:0] replay_grant_index,

  // Entry read for a replay at edge 0
  input  logic [3:0] read_index,
  output logic [HDR_W-1:0] read_data,
  output logic read_fsr,
  output logic read_fault,
  output logic read_pte_fault,
  output logic [CAUSE_W-1:0] read_cause,

  // Walk completion
  input  logic walk_done_valid,
  input  logic [1:0] walk_done_kind,
  input  logic [DID_W-1:0] walk_done_device_id,
  input  logic [PID_W-1:0] walk_done_process_id,
  input  logic [PTE_ADDR_W-1:0] walk_done_pte_addr,
  input  logic walk_done_fault,
  input  logic [CAUSE_W-1:0] walk_done_cause,

  // Updates from edge 4 and edge 7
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

  // Device of a first-stage result at edge 5, from its candidate entry
  input  logic msi_fsr,
  input  logic [DID_W-1:0] msi_device_id
);

  localparam int DEPTH = MISS_BUFFER_DEPTH;
  localparam logic [1:0] KEY_DC = 2'd0;
  localparam logic [1:0] KEY_PC = 2'd1;
  localparam logic [1:0] KEY_PTE = 2'd2;

  // Entry state
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] pending;
  logic [DEPTH-1:0] waiting;
  logic [DEPTH-1:0] ordered;
  logic [DEPTH-1:0] pte_ordered;
  logic [DEPTH-1:0] candidate;
  logic [DEPTH-1:0] north;
  logic [DEPTH-1:0] marked;
  logic [DEPTH-1:0] held;
  logic [DEPTH-1:0] is_fsr;
  logic [DEPTH-1:0] older [DEPTH];
  logic [DEPTH-1:0] blockers [DEPTH];

  // Entry payload
  logic [HDR_W-1:0] data [DEPTH];
  logic [1:0] key_kind [DEPTH];
  logic [PTE_ADDR_W-1:0] key_addr [DEPTH];
  logic [DEPTH-1:0] fault;
  logic [CAUSE_W-1:0] cause [DEPTH];

  // Free entry for the next slot, other than the one being written now
  logic [DEPTH-1:0] alloc_hit;

  always_comb begin
    alloc_index = '0;
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      if (!valid[entry] && !alloc_hit[entry]) begin
        alloc_index = 4'(entry);
      end
    end
  end

  // Key compare against walk_done for every entry and both events
  // The walk_done fields are arguments, so that an event-driven simulator
  // evaluates the compare again whenever they change.
  function automatic logic key_match(input logic [1:0] kind, input logic [HDR_W-1:0] header,
                                     input logic [PTE_ADDR_W-1:0] addr, input logic [1:0] done_kind,
                                     input logic [DID_W-1:0] done_device_id, input logic [PID_W-1:0] done_process_id,
                                     input logic [PTE_ADDR_W-1:0] done_pte_addr);
    logic [PID_W-1:0] process_id;
    process_id = header[30] ? header[50:31] : '0;
    case (kind)
      KEY_DC: key_match = done_kind == 2'd0 && header[29:6] == done_device_id;
      KEY_PC: key_match = done_kind == 2'd1 && header[29:6] == done_device_id
                          && process_id == done_process_id;
      KEY_PTE: key_match = done_kind == 2'd2 && addr == done_pte_addr;
      default: key_match = 1'b0;
    endcase
  endfunction

  logic [DEPTH-1:0] done_match;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_match
    assign done_match[entry] = walk_done_valid && valid[entry] && pending[entry] && waiting[entry]
                               && key_match(key_kind[entry], data[entry], key_addr[entry], walk_done_kind,
                                            walk_done_device_id, walk_done_process_id, walk_done_pte_addr);
  end

  logic ctx_event_done;
  logic pte_event_done;

  assign ctx_event_done = walk_done_valid
                          && key_match(ctx_event_key, data[ctx_event_index], '0, walk_done_kind,
                                       walk_done_device_id, walk_done_process_id, walk_done_pte_addr);
  assign pte_event_done = walk_done_valid
                          && key_match(KEY_PTE, '0, pte_event_addr, walk_done_kind,
                                       walk_done_device_id, walk_done_process_id, walk_done_pte_addr);

  // Entries known not to be MSIs: writes that went back for a candidate entry,
  // and headers that found they go north while older marked entries of their
  // device were still there. They hold back later headers that go north, but
  // no MSI.
  assign marked = candidate | north;

  // Ordering check for the header at edge 3. A new header looks at every entry
  // of its device, including replays in flight. A replay looks at older entries
  // back in the buffer, at older direct-path writes held until edge 7, which may
  // come back, and at older replays granted after its own (order_behind), which
  // went back and came out again behind it. Older replays in flight ahead of it
  // leave first.
  assign order_older = older[order_index];

  logic [DEPTH-1:0] order_same_device;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_order
    assign order_same_device[entry] = data[entry][29:6] == order_device_id;
    assign order_match[entry] = valid[entry] && ordered[entry]
                                && (!order_replay || ((pending[entry] || held[entry] || order_behind[entry])
                                                      && order_older[entry]))
                                && order_same_device[entry];
  end

  assign order_unmarked = order_match & ~marked;

  // An entry that goes back to wait on the context path after it waited for its
  // PTE may have younger entries of its device waiting there that did not take
  // it as a blocker. They take it now, at its context event, from the device
  // compare of the cycle before.
  logic [DEPTH-1:0] event_same_device;
  logic [DEPTH-1:0] event_younger;
  logic [DEPTH-1:0] regroup;

  always_ff @(posedge clk) begin
    event_same_device <= order_same_device;
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_regroup
    assign event_younger[entry] = older[entry][ctx_event_index];
    assign regroup[entry] = ctx_event_valid && ctx_event_wait && valid[entry] && ordered[entry]
                            && event_younger[entry] && event_same_device[entry];
  end

  // Device of a first-stage result, compared against every entry at edge 6 and
  // 7. Entries written since are younger, so a stale compare is never used.
  logic fsr_device_valid;
  logic [DID_W-1:0] fsr_device_id;
  logic fsr_device_check;
  logic [DEPTH-1:0] fsr_same_device;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fsr_device_valid <= 1'b0;
      fsr_device_check <= 1'b0;
    end else begin
      fsr_device_valid <= msi_fsr;
      fsr_device_check <= fsr_device_valid;
    end
  end

  always_ff @(posedge clk) begin
    fsr_device_id <= msi_device_id;
    for (int entry = 0; entry < DEPTH; entry++) begin
      fsr_same_device[entry] <= data[entry][29:6] == fsr_device_id;
    end
  end

  // Order check for the MSI at edge 7. Older entries in flight as replays
  // count too, because they are behind this MSI in the pipeline. An entry keeps
  // its PTE address as a key after it goes back to the context path. A
  // first-stage MSI arrives when its result is accepted, so it also waits behind
  // older entries of its device on the context path.
  logic [DEPTH-1:0] pte_older;
  logic [DEPTH-1:0] pte_behind;

  assign pte_older = older[pte_event_index];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_pte_order
    assign pte_behind[entry] = valid[entry] && pte_older[entry] && !marked[entry]
                               && ((pte_ordered[entry] && key_addr[entry] == pte_event_addr)
                                   || (fsr_device_check && ordered[entry] && fsr_same_device[entry]));
  end

  assign pte_event_behind = |pte_behind;

  // Replay choice: ready, unblocked and with room for its class, oldest first.
  // The room comes from flops in the ingress, so it adds one gate here.
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] entry_room;
  logic [DEPTH-1:0] ready;
  logic [DEPTH-1:0] eligible;
  logic [DEPTH-1:0] oldest;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_eligible
    assign entry_write[entry] = data[entry][53];
    assign entry_room[entry] = is_fsr[entry] ? replay_room_fsr
                               : (!entry_write[entry] ? replay_room_read
                                  : (candidate[entry] ? replay_room_candidate : replay_room_write));
    assign ready[entry] = valid[entry] && pending[entry] && !waiting[entry]
                          && !(replay_grant && replay_grant_index == 4'(entry))
                          && (blockers[entry] & valid & pending) == '0;
    assign eligible[entry] = ready[entry] && entry_room[entry];
    assign oldest[entry] = eligible[entry] && (older[entry] & eligible) == '0;
  end

  always_comb begin
    replay_pick = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (oldest[entry]) begin
        replay_pick = replay_pick | 4'(entry);
      end
    end
  end

  assign replay_request = |eligible;
  assign replay_stalled = |(ready & ~entry_room);
  assign replay_pick_write = |(oldest & entry_write & ~is_fsr);
  assign replay_pick_candidate = |(oldest & candidate);
  assign replay_pick_fsr = |(oldest & is_fsr);

  // Entry read for the slot register
  assign read_data = data[read_index];
  assign read_fsr = is_fsr[read_index];
  assign read_fault = fault[read_index] && key_kind[read_index] != KEY_PTE;
  assign read_pte_fault = fault[read_index] && key_kind[read_index] == KEY_PTE;
  assign read_cause = cause[read_index];

  // Per-entry strobes. A held write outside its window comes back at edge 7
  // marked as going north.
  logic [DEPTH-1:0] ctx_hit;
  logic [DEPTH-1:0] pte_hit;
  logic [DEPTH-1:0] pte_back;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_strobe
    assign alloc_hit[entry] = alloc_valid && alloc_entry == 4'(entry);
    assign ctx_hit[entry] = ctx_event_valid && ctx_event_index == 4'(entry);
    assign pte_hit[entry] = pte_event_valid && pte_event_index == 4'(entry);
    assign pte_back[entry] = pte_hit[entry] && held[entry] && !pte_event_msi;
  end

  // State
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      pending <= '0;
      waiting <= '0;
      ordered <= '0;
      pte_ordered <= '0;
      candidate <= '0;
      north <= '0;
      held <= '0;
    end else begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (alloc_hit[entry]) begin
          valid[entry] <= 1'b1;
          pending[entry] <= 1'b0;
          waiting[entry] <= 1'b0;
          ordered[entry] <= 1'b0;
          pte_ordered[entry] <= 1'b0;
          candidate[entry] <= 1'b0;
          north[entry] <= 1'b0;
          held[entry] <= 1'b0;
        end else if (ctx_hit[entry]) begin
          valid[entry] <= ctx_event_wait;
          pending[entry] <= !ctx_event_held;
          waiting[entry] <= ctx_event_key != 2'd3 && !ctx_event_done;
          ordered[entry] <= 1'b1;
          candidate[entry] <= candidate[entry] || ctx_event_candidate;
          north[entry] <= ctx_event_north;
          held[entry] <= ctx_event_held;
        end else if (pte_back[entry]) begin
          pending[entry] <= 1'b1;
          north[entry] <= 1'b1;
          held[entry] <= 1'b0;
        end else if (pte_hit[entry]) begin
          valid[entry] <= pte_event_wait || pte_event_join;
          pending[entry] <= 1'b1;
          waiting[entry] <= pte_event_wait && !pte_event_done;
          ordered[entry] <= 1'b0;
          pte_ordered[entry] <= 1'b1;
          north[entry] <= 1'b0;
          held[entry] <= 1'b0;
        end else begin
          if (replay_grant && replay_grant_index == 4'(entry)) begin
            pending[entry] <= 1'b0;
          end
          if (done_match[entry]) begin
            waiting[entry] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
    end else begin
      used <= used + 5'(alloc_valid)
            - 5'(ctx_event_valid && !ctx_event_wait)
            - 5'(pte_event_valid && !pte_event_wait && !pte_event_join && !(|pte_back));
    end
  end

  // Age and blocker matrices. A reused entry is younger than every other, so its
  // column is cleared. An entry that now waits only for its MSI PTE no longer
  // holds back later headers of its device, only the MSIs that joined behind it
  // at its PTE address, until it goes back to the context path. An entry that is
  // not marked drops every marked blocker, or MSIs waiting behind it could hold
  // every candidate entry that a marked write waits for. It checks again at its
  // own decision and goes back marked if it goes north. A held write keeps its
  // marked blockers, which it needs if it comes back.
  logic [DEPTH-1:0] marked_next;
  logic [DEPTH-1:0] keeps_marked;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_marked
    assign marked_next[entry] = ctx_hit[entry] ? candidate[entry] || ctx_event_candidate || ctx_event_north
                                               : marked[entry] || pte_back[entry];
    assign keeps_marked[entry] = ctx_hit[entry] ? marked_next[entry] || ctx_event_held
                                 : (pte_hit[entry] ? pte_back[entry] : marked[entry] || held[entry]);
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      for (int other = 0; other < DEPTH; other++) begin
        older[entry][other] <= alloc_hit[entry] ? valid[other] : older[entry][other] && !alloc_hit[other];
        if (alloc_hit[entry]) begin
          blockers[entry][other] <= 1'b0;
        end else begin
          blockers[entry][other] <= (ctx_hit[entry] ? (ordered[entry] && blockers[entry][other])
                                                      || ctx_event_blockers[other]
                                     : (pte_hit[entry] ? blockers[entry][other] || (pte_behind[other] && !pte_back[entry])
                                        : blockers[entry][other] || (ctx_hit[other] && regroup[entry])))
                                    && !alloc_hit[other] && !(pte_hit[other] && !pte_back[other])
                                    && (keeps_marked[entry] || !marked_next[other]);
        end
      end
    end
  end

  // Payload, gated per entry and field group
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_payload
    logic header_clk;
    logic address_clk;
    logic state_enable;
    logic state_clk;
    logic [HDR_W-1:0] entry_data;
    logic entry_fsr;
    logic [1:0] entry_key_kind;
    logic [PTE_ADDR_W-1:0] entry_key_addr;
    logic entry_fault;
    logic [CAUSE_W-1:0] entry_cause;

    clock_gate u_header_gate (
      .clk(clk),
      .enable(alloc_hit[entry]),
      .scan_en(scan_en),
      .gclk(header_clk)
    );

    always_ff @(posedge header_clk) begin
      entry_data <= alloc_data;
      entry_fsr <= alloc_fsr;
    end

    clock_gate u_address_gate (
      .clk(clk),
      .enable(pte_hit[entry] && !pte_back[entry]),
      .scan_en(scan_en),
      .gclk(address_clk)
    );

    always_ff @(posedge address_clk) begin
      entry_key_addr <= pte_event_addr;
    end

    assign state_enable = alloc_hit[entry] || ctx_hit[entry] || (pte_hit[entry] && !pte_back[entry])
                          || done_match[entry];

    clock_gate u_state_gate (
      .clk(clk),
      .enable(state_enable),
      .scan_en(scan_en),
      .gclk(state_clk)
    );

    always_ff @(posedge state_clk) begin
      if (alloc_hit[entry]) begin
        entry_fault <= 1'b0;
      end else if (ctx_hit[entry] && ctx_event_north) begin
        // Back marked: a faulted context walk is kept, so the replay goes north with it
        entry_fault <= entry_fault && entry_key_kind != KEY_PTE;
      end else if (ctx_hit[entry]) begin
        entry_key_kind <= ctx_event_key;
        entry_fault <= ctx_event_done && walk_done_fault;
        entry_cause <= walk_done_cause;
      end else if (pte_hit[entry]) begin
        entry_key_kind <= KEY_PTE;
        entry_fault <= pte_event_wait && pte_event_done && walk_done_fault;
        entry_cause <= walk_done_cause;
      end else begin
        entry_fault <= walk_done_fault;
        entry_cause <= walk_done_cause;
      end
    end

    assign data[entry] = entry_data;
    assign is_fsr[entry] = entry_fsr;
    assign key_kind[entry] = entry_key_kind;
    assign key_addr[entry] = entry_key_addr;
    assign fault[entry] = entry_fault;
    assign cause[entry] = entry_cause;
  end

  // Checks are off while the reset pin is low too, since a reset stage can power up high
  // An entry is held back only by older entries, so blockers never form a loop.
  // An entry back in the buffer on the context path is held back by every older
  // entry of its device that is there too, however that one came back, unless
  // that one is marked and this one is not.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_check
    a_blockers_older: assert property (@(posedge clk) disable iff (!iommu_ctx_msi.rst_n || !rst_n)
      !valid[entry] || (blockers[entry] & valid & ~older[entry]) == '0);

    // An entry that may be an MSI never waits for a marked one, so no MSI waits
    // for a candidate entry through it
    a_unmarked_not_behind_marked: assert property (@(posedge clk) disable iff (!iommu_ctx_msi.rst_n || !rst_n)
      !(valid[entry] && !marked[entry] && !held[entry]) || (blockers[entry] & valid & marked) == '0);

    // A held write is in flight
    a_held_in_flight: assert property (@(posedge clk) disable iff (!iommu_ctx_msi.rst_n || !rst_n)
      !held[entry] || (valid[entry] && !pending[entry] && ordered[entry]));

    for (genvar other = 0; other < DEPTH; other++) begin : g_pair
      if (other != entry) begin : g_distinct
        a_device_order: assert property (@(posedge clk) disable iff (!iommu_ctx_msi.rst_n || !rst_n)
          !(valid[entry] && pending[entry] && ordered[entry] && valid[other] && pending[other]
            && ordered[other] && older[entry][other] && data[entry][29:6] == data[other][29:6])
          || blockers[entry][other] || (marked[other] && !marked[entry]));
      end
    end
  end

endmodule
