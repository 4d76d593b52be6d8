// Hit and miss decision for the context path. The slot descriptor rides along
// with the cache macros; at edge 4 the station register takes the hit way's
// device and process contexts, and the operation either waits in the miss buffer
// (a miss, or a header whose device already waits there), or has its context
// assembled into the north context register at edge 5.
module lookup
  import iommu_ctx_msi_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [3:0] ddtp_mode,

  // Slot at edge 0
  input  logic slot_header,
  input  logic slot_fsr,
  input  logic slot_relookup,
  input  logic slot_fill,
  input  logic slot_inval,
  input  logic slot_replay,
  input  logic [HDR_W-1:0] slot_data,
  input  logic [3:0] slot_miss_index,
  input  logic slot_fault,
  input  logic slot_pte_fault,
  input  logic [CAUSE_W-1:0] slot_cause,
  input  logic [4:0] slot_hold,

  // Cache results
  input  logic dc_hit,
  input  logic [255:0] dc_word,
  input  logic dc_pdtv,
  input  logic dc_dpe,
  input  logic dc_fsc_bare,
  input  logic dc_msi_flat,
  input  logic pc_hit,
  input  logic [127:0] pc_word,

  // Miss buffer ordering check and updates
  output logic [DID_W-1:0] order_device_id,
  output logic order_replay,
  output logic [3:0] order_index,
  output logic [MISS_BUFFER_DEPTH-1:0] order_behind,
  input  logic [MISS_BUFFER_DEPTH-1:0] order_match,
  input  logic [MISS_BUFFER_DEPTH-1:0] order_unmarked,
  input  logic [MISS_BUFFER_DEPTH-1:0] order_older,
  output logic ctx_event_valid,
  output logic ctx_event_wait,
  output logic [1:0] ctx_event_key,
  output logic [3:0] ctx_event_index,
  output logic [MISS_BUFFER_DEPTH-1:0] ctx_event_blockers,
  output logic ctx_event_candidate,
  output logic ctx_event_north,
  output logic ctx_event_held,

  // Walk requests
  output logic ctx_walk_valid,
  output logic ctx_walk_kind,
  output logic [DID_W-1:0] ctx_walk_device_id,
  output logic [PID_W-1:0] ctx_walk_process_id,
  output logic [255:0] ctx_walk_dc,

  // Station register to the MSI check
  output logic s3_fsr,
  output logic [3:0] s3_fsr_index,
  output logic s4_fsr,
  output logic s4_relookup,
  output logic s4_fill,
  output logic s4_inval,
  output logic s4_replay,
  output logic [HDR_W-1:0] s4_data,
  output logic [3:0] s4_miss_index,
  output logic s4_pte_fault,
  output logic [CAUSE_W-1:0] s4_cause,
  output logic [4:0] s4_hold,
  output logic s4_direct,
  output logic s4_candidate,
  output logic [MSI_MASK_W-1:0] s4_msi_mask,
  output logic [MSI_MASK_W-1:0] s4_msi_pattern,
  output logic [PPN_W-1:0] s4_msiptp_ppn,
  input  logic direct_in_window,
  input  logic [3:0] candidate_free_index,

  // North context channel
  output logic xlt_ctx_valid,
  input  logic xlt_ctx_ready,
  output logic [CTX_W-1:0] xlt_ctx_data,
  output logic [1:0] release_ctx
);

  // Local reset register, placed beside the flops that it resets
  logic unit_rst_n;

  reset_stage u_reset_stage (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n(unit_rst_n)
  );

  localparam int HOLD_CTX = 0;
  localparam int HOLD_CANDIDATE = 3;
  localparam int HOLD_MISS = 4;
  localparam logic [1:0] KEY_DC = 2'd0;
  localparam logic [1:0] KEY_PC = 2'd1;
  localparam logic [1:0] KEY_NONE = 2'd3;

  // Slot descriptor, edges 1 to 3
  localparam int DESCRIPTOR_W = 6 + HDR_W + 4 + 2 + CAUSE_W + 5;
  localparam int INDEX_LSB = 13 + CAUSE_W;

  logic [DESCRIPTOR_W-1:0] slot_descriptor;
  logic [DESCRIPTOR_W-1:0] descriptor [1:3];
  logic [5:0] kind [1:3];

  assign slot_descriptor = {slot_data, slot_miss_index, slot_fault, slot_pte_fault, slot_cause, slot_hold,
                      slot_header, slot_fsr, slot_relookup, slot_fill, slot_inval, slot_replay};

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      kind[1] <= '0;
      kind[2] <= '0;
      kind[3] <= '0;
    end else begin
      kind[1] <= slot_descriptor[5:0];
      kind[2] <= kind[1];
      kind[3] <= kind[2];
    end
  end

  always_ff @(posedge clk) begin
    descriptor[1] <= slot_descriptor;
    descriptor[2] <= descriptor[1];
    descriptor[3] <= descriptor[2];
  end

  logic s3_header;
  logic s3_replay;
  logic [HDR_W-1:0] s3_data;
  logic [3:0] s3_miss_index;
  logic s3_fault;
  logic s3_pte_fault;
  logic [CAUSE_W-1:0] s3_cause;
  logic [4:0] s3_hold;

  assign s3_header = kind[3][5];
  assign s3_fsr = kind[3][4];
  assign s3_replay = kind[3][0];
  assign {s3_data, s3_miss_index, s3_fault, s3_pte_fault, s3_cause, s3_hold} = descriptor[3][DESCRIPTOR_W-1:6];
  assign s3_fsr_index = s3_data[3:0];

  // Edge 3 to 4: decision on the contexts read from the hit ways. The DC fields
  // come decoded from the cache, ahead of its way mux.
  /* verilator lint_off UNUSEDSIGNAL */
  header_t header;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PID_W-1:0] process_id;
  logic pc_applies;
  logic first_stage_bare;
  logic order_bypass;
  logic order_join;
  logic order_hard;
  logic s4_header;
  logic s4_wait;
  logic s4_held;

  assign header = s3_data;
  assign process_id = header.pid_valid ? header.process_id : '0;
  assign pc_applies = dc_pdtv && !dc_fsc_bare && (header.pid_valid || dc_dpe);
  assign first_stage_bare = dc_pdtv ? !pc_applies : dc_fsc_bare;

  // A header joins the miss buffer behind older headers of its device, including
  // the one whose update is still on its way there from the station register.
  // A replay joins again only behind older entries. Entries marked as going
  // north hold back only a header that goes north too, so behind those alone
  // the lookup goes on, and a header that would go north waits after all.
  assign order_device_id = header.device_id;
  assign order_replay = s3_replay;
  assign order_index = s3_miss_index;

  // Replays in the slots of edges 0 to 2 were granted after this one. An older
  // entry of its device among them went back and came out again behind it, so
  // the miss buffer counts it as if it were still waiting there.
  always_comb begin
    order_behind = '0;
    if (slot_replay) begin
      order_behind[slot_miss_index] = 1'b1;
    end
    if (kind[1][0]) begin
      order_behind[descriptor[1][INDEX_LSB +: 4]] = 1'b1;
    end
    if (kind[2][0]) begin
      order_behind[descriptor[2][INDEX_LSB +: 4]] = 1'b1;
    end
  end

  assign order_bypass = s4_header && (s4_wait || s4_held) && s4_data[29:6] == header.device_id
                        && (!s3_replay || order_older[s4_miss_index]);
  assign order_join = |order_match || order_bypass;
  assign order_hard = |order_unmarked || (order_bypass && !ctx_event_candidate && !ctx_event_north);

  // Outcome decided without the DC fields: DDTP, ordering, a carried fault or a
  // DC miss. Only the short late part below waits for the decoded fields.
  logic early_done;
  logic early_north;
  logic early_wait;
  logic early_back;
  logic [1:0] early_key;
  logic early_fault;
  logic [CAUSE_W-1:0] early_cause;
  logic early_zero;

  always_comb begin
    early_done = 1'b1;
    early_north = 1'b0;
    early_wait = 1'b0;
    early_back = 1'b0;
    early_key = KEY_NONE;
    early_fault = 1'b0;
    early_cause = '0;
    early_zero = 1'b0;
    if (ddtp_mode == DDTP_OFF) begin
      early_north = 1'b1;
      early_fault = 1'b1;
      early_cause = CAUSE_ALL_DISALLOWED;
    end else if (ddtp_mode == DDTP_BARE) begin
      early_north = 1'b1;
      early_zero = 1'b1;
    end else if (order_hard) begin
      early_wait = 1'b1;
    end else if (s3_fault) begin
      early_north = !order_join;
      early_wait = order_join;
      early_back = order_join;
      early_fault = 1'b1;
      early_cause = s3_cause;
    end else if (!dc_hit) begin
      early_wait = 1'b1;
      early_key = KEY_DC;
    end else begin
      early_done = 1'b0;
    end
  end

  // DC hit: process-ID check, PC lookup and MSI path
  logic ttyp_fault;
  logic pc_wait;
  logic msi_write;
  logic go_north;
  logic go_wait;
  logic [1:0] wait_key;
  logic out_fault;
  logic [CAUSE_W-1:0] out_cause;
  logic zero_context;
  logic is_direct;
  logic is_candidate;
  logic no_candidate;
  logic late_north;
  logic late_back;
  logic held;

  assign ttyp_fault = header.pid_valid && !dc_pdtv;
  assign pc_wait = pc_applies && !pc_hit;
  assign msi_write = !early_done && !ttyp_fault && !pc_wait && header.write && dc_msi_flat;

  // A write replay reserves no candidate entry unless it has found that it needs
  // one, so one that turns out a candidate goes back to the miss buffer, ready at
  // once, and replays again with a candidate entry reserved.
  assign no_candidate = !s3_hold[HOLD_CANDIDATE] && !first_stage_bare;

  // Behind marked entries only, a header that would go north goes back marked,
  // and a direct-path write is held in its entry until edge 7, since only the
  // window check at edge 5 tells whether it goes north.
  assign late_north = !pc_wait && !(msi_write && no_candidate);
  assign late_back = order_join && late_north && !is_direct;
  assign held = order_join && is_direct;

  assign go_north = early_done ? early_north : late_north && !late_back;
  assign go_wait = early_done ? early_wait : !late_north || late_back;
  assign wait_key = early_done ? early_key : (pc_wait ? KEY_PC : KEY_NONE);
  assign out_fault = early_done ? early_fault : ttyp_fault;
  assign out_cause = early_done ? early_cause : (ttyp_fault ? CAUSE_TTYP_DISALLOWED : '0);
  assign zero_context = early_zero;
  assign is_direct = msi_write && first_stage_bare;
  assign is_candidate = msi_write && !first_stage_bare && s3_hold[HOLD_CANDIDATE];

  // Edge 4: station register
  logic [255:0] s4_dc;
  logic [127:0] s4_pc;
  logic s4_north;
  logic s4_out_fault;
  logic [CAUSE_W-1:0] s4_out_cause;
  logic s4_zero_context;
  logic s4_pc_applies;
  logic [3:0] s4_hold_in;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      s4_header <= 1'b0;
      s4_fsr <= 1'b0;
      s4_relookup <= 1'b0;
      s4_fill <= 1'b0;
      s4_inval <= 1'b0;
      s4_replay <= 1'b0;
      s4_north <= 1'b0;
      s4_wait <= 1'b0;
      s4_held <= 1'b0;
      s4_direct <= 1'b0;
      s4_candidate <= 1'b0;
    end else begin
      {s4_header, s4_fsr, s4_relookup, s4_fill, s4_inval, s4_replay} <= kind[3];
      s4_north <= s3_header && go_north && !held;
      s4_wait <= s3_header && go_wait;
      s4_held <= s3_header && held;
      s4_direct <= s3_header && is_direct;
      s4_candidate <= s3_header && is_candidate && !late_back;
    end
  end

  always_ff @(posedge clk) begin
    s4_data <= s3_data;
    s4_miss_index <= s3_miss_index;
    s4_pte_fault <= s3_pte_fault;
    s4_cause <= s3_cause;
    s4_hold_in <= s3_hold[3:0];
    s4_out_fault <= out_fault;
    s4_out_cause <= out_cause;
    s4_zero_context <= zero_context;
    s4_pc_applies <= pc_applies;
    s4_dc <= dc_word;
    s4_pc <= pc_word;
  end

  // Only an MSI on the direct path keeps its miss-buffer entry past edge 4
  always_ff @(posedge clk) begin
    s4_hold[HOLD_MISS] <= s3_hold[HOLD_MISS] && (!s3_header || (go_north && is_direct));
  end

  assign s4_hold[3:0] = s4_hold_in;

  // Miss-buffer update and walk request, both from the station register
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      ctx_event_valid <= 1'b0;
      ctx_walk_valid <= 1'b0;
    end else begin
      ctx_event_valid <= s3_header && (go_wait || (go_north && !is_direct) || held);
      ctx_walk_valid <= s3_header && go_wait && wait_key != KEY_NONE;
    end
  end

  always_ff @(posedge clk) begin
    ctx_event_wait <= go_wait || held;
    ctx_event_key <= wait_key;
    ctx_event_index <= s3_miss_index;
    ctx_event_candidate <= msi_write && no_candidate;
    ctx_event_north <= early_done ? early_back : late_back;
    ctx_event_held <= held;
    ctx_event_blockers <= order_match
                          | (order_bypass ? MISS_BUFFER_DEPTH'(1) << s4_miss_index : '0);
    ctx_walk_kind <= wait_key == KEY_PC;
    ctx_walk_device_id <= header.device_id;
    ctx_walk_process_id <= process_id;
  end

  assign ctx_walk_dc = s4_dc;

  // Station fields for the MSI check
  /* verilator lint_off UNUSEDSIGNAL */
  dc_word_t station_dc;
  /* verilator lint_on UNUSEDSIGNAL */

  assign station_dc = s4_dc;
  assign s4_msi_mask = station_dc.msi_mask;
  assign s4_msi_pattern = station_dc.msi_pattern;
  assign s4_msiptp_ppn = station_dc.msiptp_ppn;

  // Edge 4 to 5: context assembly
  context_t north_context;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] pc_ta;
  logic [63:0] pc_fsc;
  /* verilator lint_on UNUSEDSIGNAL */
  logic pc_used;

  assign pc_ta = s4_pc[63:0];
  assign pc_fsc = s4_pc[127:64];
  assign pc_used = station_dc.tc[TC_PDTV] && s4_pc_applies;

  always_comb begin
    north_context = '0;
    north_context.header = s4_data;
    north_context.fault = s4_out_fault;
    north_context.cause = s4_out_cause;
    if (!s4_out_fault && !s4_zero_context) begin
      north_context.iohgatp_mode = station_dc.iohgatp_mode;
      north_context.gscid = station_dc.gscid;
      north_context.iohgatp_ppn = station_dc.iohgatp_ppn;
      north_context.tc = station_dc.tc;
      if (!station_dc.tc[TC_PDTV]) begin
        north_context.fs_mode = station_dc.fsc_mode;
        north_context.fs_ppn = station_dc.fsc_mode == ATP_BARE ? '0 : station_dc.fsc_ppn;
        north_context.pscid = station_dc.pscid;
      end else if (pc_used) begin
        north_context.fs_mode = pc_fsc[63:60];
        north_context.fs_ppn = pc_fsc[63:60] == ATP_BARE ? '0 : pc_fsc[35:0];
        north_context.pscid = pc_ta[31:12];
        north_context.pc_ens = pc_ta[1];
        north_context.pc_sum = pc_ta[2];
      end
      north_context.fsr_wanted = s4_candidate;
      north_context.fsr_index = s4_candidate ? candidate_free_index : '0;
    end
  end

  // Edge 5: north context register and store
  logic push;
  logic skip;
  logic leave;

  assign push = s4_north && !direct_in_window;
  assign skip = s4_header && s4_hold_in[HOLD_CTX] && !push;

  context_store u_context_store (
    .clk(clk),
    .rst_n(unit_rst_n),
    .scan_en(scan_en),
    .push_write(s4_north),
    .push_valid(push),
    .push_data(north_context),
    .xlt_ctx_valid(xlt_ctx_valid),
    .xlt_ctx_ready(xlt_ctx_ready),
    .xlt_ctx_data(xlt_ctx_data),
    .leave(leave)
  );

  assign release_ctx = {leave, skip};

  // Checks are off while the reset pin is low too, since a reset stage can power up high
  // A candidate entry is taken only by a context that goes north, and a held write never goes north here
  a_candidate_north: assert property (@(posedge clk) disable iff (!iommu_ctx_msi.rst_n || !unit_rst_n)
    !s4_candidate || s4_north);
  a_held_not_pushed: assert property (@(posedge clk) disable iff (!iommu_ctx_msi.rst_n || !unit_rst_n)
    !(s4_held && push));

endmodule
