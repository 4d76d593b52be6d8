// Directory walker. Each of the 8 walks fetches one key: a device context through
// the device directory, a process context through the process directory (with a
// G-stage request per table when its device has a G-stage), or one MSI PTE. New
// requests are matched against the walks and the queue, so each key is walked
// once at a time. A walk owns one fill buffer, so each read it has in flight has
// room for its answer. A finished walk offers its fill to the ingress, or reports
// its fault or staleness on walk_done.
module walker
  import iommu_ctx_msi_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // walk requests
  input  logic ctx_walk_valid,
  input  logic ctx_walk_kind,
  input  logic [DID_W-1:0] ctx_walk_device_id,
  input  logic [PID_W-1:0] ctx_walk_process_id,
  input  logic [255:0] ctx_walk_dc,
  input  logic pte_walk_valid,
  input  logic [PTE_ADDR_W-1:0] pte_walk_addr,

  // walk completion
  output logic walk_done_valid,
  output logic [1:0] walk_done_kind,
  output logic [DID_W-1:0] walk_done_device_id,
  output logic [PID_W-1:0] walk_done_process_id,
  output logic [PTE_ADDR_W-1:0] walk_done_pte_addr,
  output logic walk_done_fault,
  output logic [CAUSE_W-1:0] walk_done_cause,

  // fills
  output logic fill_valid,
  output logic [1:0] fill_kind,
  output logic [DID_W-1:0] fill_device_id,
  output logic [PID_W-1:0] fill_process_id,
  output logic [PTE_ADDR_W-1:0] fill_pte_addr,
  output logic [255:0] fill_data,
  input  logic fill_grant,

  output logic [3:0] walks_busy,

  // directory root
  input  logic [3:0] ddtp_mode,
  input  logic [PPN_W-1:0] ddtp_ppn,

  // invalidations
  input  logic inval_valid,
  input  logic [3:0] inval_op,
  input  logic [DID_W-1:0] inval_device_id,
  input  logic [PID_W-1:0] inval_process_id,
  input  logic [PTE_ADDR_W-1:0] inval_pte_addr,
  input  logic inval_grant,

  // fabric reads
  output logic walker_req_valid,
  output logic [FAB_REQ_W-1:0] walker_req,
  input  logic walker_req_ready,
  input  logic walker_rsp_valid,
  input  logic [3:0] walker_rsp_tag,
  input  logic [1:0] walker_rsp_status,
  input  logic [FAB_RSP_W-1:0] walker_rsp_data,
  input  logic walker_read_sent,
  input  logic [3:0] walker_sent_tag,

  // G-stage requests
  output logic gst_beat_valid,
  output logic [GST_W-1:0] gst_beat_data,
  output logic gst_beat_last,
  input  logic gst_beat_ready,
  input  logic xlt_gst_rsp_valid,
  output logic xlt_gst_rsp_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [GST_W-1:0] xlt_gst_rsp_data
  // verilator lint_on UNUSEDSIGNAL
);

  logic response_ready;

  localparam int KEY_W = 44;
  localparam int PAYLOAD_W = 94;
  localparam int GSTAGE_W = 56;
  localparam int QUEUE_DEPTH = 24;
  localparam int WALK_W = $clog2(WALKS);

  localparam logic [1:0] KIND_DC = 2'd0;
  localparam logic [1:0] KIND_PC = 2'd1;
  localparam logic [1:0] KIND_PTE = 2'd2;

  // A device context is read in two halves that can both fault, so a walk keeps
  // the highest-ranked fault: read errors (first half first), then V, then
  // misconfiguration.
  localparam logic [2:0] RANK_NONE = 3'd0;
  localparam logic [2:0] RANK_MISCONFIG = 3'd1;
  localparam logic [2:0] RANK_INVALID = 3'd2;
  localparam logic [2:0] RANK_ERROR_HIGH = 3'd3;
  localparam logic [2:0] RANK_ERROR = 3'd4;

  function automatic logic [WALK_W-1:0] lowest(input logic [WALKS-1:0] request);
    logic [WALK_W-1:0] index;
    index = '0;
    for (int i = WALKS - 1; i >= 0; i--) begin
      if (request[i]) begin
        index = WALK_W'(i);
      end
    end
    return index;
  endfunction

  function automatic logic atp_mode_ok(input logic [3:0] mode);
    return mode == ATP_BARE || mode == ATP_SV39 || mode == ATP_SV48;
  endfunction

  // Reset registers
  // The walks take their reset in pairs, each from a register of its own, and
  // the request queue and the rest of the walker from one each, so that no
  // reset net spans the whole walker.
  logic control_rst_n;
  logic queue_rst_n;
  logic [WALKS/2-1:0] walk_pair_rst_n;

  reset_stage u_control_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n(control_rst_n)
  );

  reset_stage u_queue_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n(queue_rst_n)
  );

  for (genvar p = 0; p < WALKS / 2; p++) begin : g_walk_reset
    reset_stage u_reset (
      .clk(clk),
      .rst_n_in(rst_n),
      .rst_n(walk_pair_rst_n[p])
    );
  end

  // Invalidation classes
  logic inval_context;
  logic [KEY_W-1:0] inval_key;

  assign inval_context = inval_grant && inval_op[3:2] == 2'b00;
  assign inval_key = (inval_op == INV_PTE_ADDR) ? inval_pte_addr : {inval_process_id, inval_device_id};

  // Walk state, driven per walk below
  logic [WALKS-1:0] walk_busy;
  logic [WALKS-1:0] walk_stale;
  logic [WALKS-1:0] walk_gst_pend;
  logic [WALKS-1:0] walk_done;
  logic [1:0] walk_kind [WALKS];
  logic [KEY_W-1:0] walk_key [WALKS];
  logic [1:0] walk_level [WALKS];
  logic [1:0] walk_pend [WALKS];
  logic [2:0] walk_rank [WALKS];
  logic [CAUSE_W-1:0] walk_cause [WALKS];
  logic [PPN_W-1:0] walk_ppn [WALKS];
  logic [GSTAGE_W-1:0] walk_gstage [WALKS];
  logic [243:0] walk_fill [WALKS];

  // Request register
  logic request_ctx_valid;
  logic request_ctx_pc;
  logic [KEY_W-1:0] request_ctx_key;
  logic [PAYLOAD_W-1:0] request_ctx_payload;
  logic request_pte_valid;
  logic [KEY_W-1:0] request_pte_key;
  logic request_ctx_gclk;
  logic request_pte_gclk;
  // verilator lint_off UNUSEDSIGNAL
  dc_word_t request_dc;
  // verilator lint_on UNUSEDSIGNAL

  assign request_dc = dc_word_t'(ctx_walk_dc);

  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      request_ctx_valid <= 1'b0;
      request_pte_valid <= 1'b0;
    end else begin
      request_ctx_valid <= ctx_walk_valid;
      request_pte_valid <= pte_walk_valid;
    end
  end

  clock_gate u_request_ctx_gate (
    .clk(clk),
    .enable(ctx_walk_valid),
    .scan_en(scan_en),
    .gclk(request_ctx_gclk)
  );

  clock_gate u_request_pte_gate (
    .clk(clk),
    .enable(pte_walk_valid),
    .scan_en(scan_en),
    .gclk(request_pte_gclk)
  );

  // A process-context walk keeps pdtp and the G-stage fields of its device context.
  always_ff @(posedge request_ctx_gclk) begin
    request_ctx_pc <= ctx_walk_kind;
    request_ctx_key <= {ctx_walk_kind ? ctx_walk_process_id : PID_W'(0), ctx_walk_device_id};
    request_ctx_payload <= {request_dc.iohgatp_ppn, request_dc.gscid, request_dc.iohgatp_mode,
                            request_dc.fsc_ppn, request_dc.fsc_mode[1:0]};
  end

  always_ff @(posedge request_pte_gclk) begin
    request_pte_key <= pte_walk_addr;
  end

  // Deduplication against walks, the queue, the held request and the staged one
  logic [1:0] request_ctx_kind;
  logic [WALKS-1:0] walk_ctx_match;
  logic [WALKS-1:0] walk_pte_match;
  logic queue_ctx_match;
  logic queue_pte_match;
  logic held_valid;
  logic [1:0] held_kind;
  logic [KEY_W-1:0] held_key;
  logic [PAYLOAD_W-1:0] held_payload;
  logic held_stale;
  logic staged_ctx_valid;
  logic staged_ctx_duplicate;
  logic staged_ctx_pc;
  logic [KEY_W-1:0] staged_ctx_key;
  logic [PAYLOAD_W-1:0] staged_ctx_payload;
  logic staged_ctx_stale;
  logic staged_pte_valid;
  logic staged_pte_duplicate;
  logic [KEY_W-1:0] staged_pte_key;
  logic ctx_duplicate;
  logic pte_duplicate;

  assign request_ctx_kind = {1'b0, request_ctx_pc};

  for (genvar w = 0; w < WALKS; w++) begin : g_match
    assign walk_ctx_match[w] = walk_busy[w] && walk_kind[w] == request_ctx_kind && walk_key[w] == request_ctx_key;
    assign walk_pte_match[w] = walk_busy[w] && walk_kind[w] == KIND_PTE && walk_key[w] == request_pte_key;
  end

  // A staged request counts only if it is being queued: one that joined a walk
  // which ends now must not take a later request with it.
  assign ctx_duplicate = |walk_ctx_match || queue_ctx_match
                         || (held_valid && held_kind == request_ctx_kind && held_key == request_ctx_key)
                         || (staged_ctx_valid && !staged_ctx_duplicate && staged_ctx_pc == request_ctx_pc
                             && staged_ctx_key == request_ctx_key);
  assign pte_duplicate = |walk_pte_match || queue_pte_match
                         || (held_valid && held_kind == KIND_PTE && held_key == request_pte_key)
                         || (staged_pte_valid && !staged_pte_duplicate && staged_pte_key == request_pte_key);

  // Staged request
  logic staged_ctx_gclk;
  logic staged_pte_gclk;

  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      staged_ctx_valid <= 1'b0;
      staged_pte_valid <= 1'b0;
    end else begin
      staged_ctx_valid <= request_ctx_valid;
      staged_pte_valid <= request_pte_valid;
    end
  end

  clock_gate u_staged_ctx_gate (
    .clk(clk),
    .enable(request_ctx_valid),
    .scan_en(scan_en),
    .gclk(staged_ctx_gclk)
  );

  clock_gate u_staged_pte_gate (
    .clk(clk),
    .enable(request_pte_valid),
    .scan_en(scan_en),
    .gclk(staged_pte_gclk)
  );

  always_ff @(posedge staged_ctx_gclk) begin
    staged_ctx_duplicate <= ctx_duplicate;
    staged_ctx_pc <= request_ctx_pc;
    staged_ctx_key <= request_ctx_key;
    staged_ctx_payload <= request_ctx_payload;
    staged_ctx_stale <= inval_context && request_ctx_pc;
  end

  always_ff @(posedge staged_pte_gclk) begin
    staged_pte_duplicate <= pte_duplicate;
    staged_pte_key <= request_pte_key;
  end

  // Queue
  logic queue_pop;
  logic queue_head_valid;
  logic [1:0] queue_head_kind;
  logic [KEY_W-1:0] queue_head_key;
  logic [PAYLOAD_W-1:0] queue_head_payload;
  logic queue_head_stale;

  // Queued process-context requests carry pdtp and iohgatp as they were read, so
  // every device or process context invalidation marks them stale.
  walk_queue #(
    .DEPTH(QUEUE_DEPTH),
    .KEY_W(KEY_W),
    .PAYLOAD_W(PAYLOAD_W)
  ) u_queue (
    .clk(clk),
    .rst_n(queue_rst_n),
    .scan_en(scan_en),
    .ctx_write(staged_ctx_valid && !staged_ctx_duplicate),
    .ctx_kind({1'b0, staged_ctx_pc}),
    .ctx_key(staged_ctx_key),
    .ctx_payload(staged_ctx_payload),
    .ctx_stale(staged_ctx_stale || (inval_context && staged_ctx_pc)),
    .pte_write(staged_pte_valid && !staged_pte_duplicate),
    .pte_key(staged_pte_key),
    .match_ctx_kind(request_ctx_kind),
    .match_ctx_key(request_ctx_key),
    .match_pte_key(request_pte_key),
    .match_ctx(queue_ctx_match),
    .match_pte(queue_pte_match),
    .mark_pc_stale(inval_context),
    .pop(queue_pop),
    .head_valid(queue_head_valid),
    .head_kind(queue_head_kind),
    .head_key(queue_head_key),
    .head_payload(queue_head_payload),
    .head_stale(queue_head_stale)
  );

  // Held request, next to take a walk
  logic allocate;
  logic [WALK_W-1:0] free_walk;
  logic held_gclk;

  assign allocate = held_valid && !(&walk_busy);
  assign free_walk = lowest(~walk_busy);
  assign queue_pop = queue_head_valid && (!held_valid || allocate);

  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      held_valid <= 1'b0;
    end else if (queue_pop) begin
      held_valid <= 1'b1;
    end else if (allocate) begin
      held_valid <= 1'b0;
    end
  end

  clock_gate u_held_gate (
    .clk(clk),
    .enable(queue_pop),
    .scan_en(scan_en),
    .gclk(held_gclk)
  );

  always_ff @(posedge held_gclk) begin
    held_kind <= queue_head_kind;
    held_key <= queue_head_key;
    held_payload <= queue_head_payload;
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      held_stale <= queue_head_stale || (inval_context && queue_head_kind == KIND_PC);
    end else if (inval_context && held_kind == KIND_PC) begin
      held_stale <= 1'b1;
    end
  end

  // First step of a walk
  logic [1:0] start_level;
  logic start_fault;
  logic [CAUSE_W-1:0] start_cause;
  logic [PPN_W-1:0] start_ppn;
  logic start_gstage;
  logic [1:0] start_pend;
  logic start_stale;

  always_comb begin
    start_level = 2'd0;
    start_fault = 1'b0;
    start_cause = CAUSE_TTYP_DISALLOWED;
    start_ppn = held_key[43:8];
    case (held_kind)
      KIND_DC: begin
        start_ppn = ddtp_ppn;
        case (ddtp_mode)
          DDTP_1LVL: begin
            start_fault = |held_key[23:6];
          end
          DDTP_2LVL: begin
            start_level = 2'd1;
            start_fault = |held_key[23:15];
          end
          DDTP_3LVL: begin
            start_level = 2'd2;
          end
          default: begin
            start_fault = 1'b1;
            start_cause = CAUSE_ALL_DISALLOWED;
          end
        endcase
      end
      KIND_PC: begin
        start_ppn = held_payload[37:2];
        case (held_payload[1:0])
          PDTP_PD17[1:0]: begin
            start_level = 2'd1;
            start_fault = |held_key[43:41];
          end
          PDTP_PD20[1:0]: begin
            start_level = 2'd2;
          end
          default: begin
            start_fault = |held_key[43:32];
          end
        endcase
      end
      default: begin
      end
    endcase
  end

  assign start_gstage = held_kind == KIND_PC && held_payload[41:38] != ATP_BARE;
  assign start_stale = held_stale || (inval_context && held_kind == KIND_PC);

  always_comb begin
    start_pend = 2'b01;
    if (start_fault || start_gstage) begin
      start_pend = 2'b00;
    end else if (held_kind == KIND_DC && start_level == 2'd0) begin
      start_pend = 2'b11;
    end
  end

  // Response stage. The half, the fill format and the entry's valid and reserved
  // bits are selected here and registered, and each walk decodes the registered
  // response itself, because the select and the fault rank behind a tag mux took
  // more than a cycle. The entry's PPN is registered for all four doublewords and
  // picked after the register, since a select from the walks through the tag mux
  // into a wide mux did not fit in the cycle either.
  logic [WALK_W-1:0] rsp_tag_walk;
  logic rsp_tag_half;
  logic [WALKS-1:0] walk_is_dc;
  logic [WALKS-1:0] walk_upper_half;
  logic [1:0] walk_entry_select [WALKS];
  logic select_dc;
  logic select_upper;
  logic [1:0] entry_select;
  logic [3:0] entry_valid;
  logic [3:0] entry_reserved;
  logic [PPN_W-1:0] entry_ppn [4];
  logic [127:0] half_data;
  logic [127:0] dc_low;
  logic [115:0] dc_high;
  logic dc_low_misconfig;
  logic dc_high_misconfig;
  logic pc_misconfig;

  assign rsp_tag_walk = walker_rsp_tag[3:1];
  assign rsp_tag_half = walker_rsp_tag[0];
  assign select_dc = walk_is_dc[rsp_tag_walk];
  assign select_upper = walk_upper_half[rsp_tag_walk];
  assign entry_select = walk_entry_select[rsp_tag_walk];

  for (genvar d = 0; d < 4; d++) begin : g_entry
    assign entry_valid[d] = walker_rsp_data[64 * d];
    assign entry_reserved[d] = |walker_rsp_data[64 * d + 1 +: 9] || |walker_rsp_data[64 * d + 46 +: 18];
    assign entry_ppn[d] = walker_rsp_data[64 * d + 10 +: PPN_W];
  end

  // Process contexts and MSI PTEs are 16 bytes, half of the read
  assign half_data = select_upper ? walker_rsp_data[255:128] : walker_rsp_data[127:0];

  // Device context, packed as in the DC data word
  assign dc_low = {walker_rsp_data[227:192], walker_rsp_data[255:252], walker_rsp_data[159:140],
                   walker_rsp_data[99:64], walker_rsp_data[123:108], walker_rsp_data[127:124],
                   walker_rsp_data[11:0]};
  assign dc_high = {walker_rsp_data[165:128], walker_rsp_data[101:64], walker_rsp_data[35:0],
                    walker_rsp_data[63:60]};

  // Misconfiguration checks
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic pc_misconfigured(input logic [127:0] pc);
    return !atp_mode_ok(pc[127:124]) || |pc[123:100] || |pc[63:32] || |pc[11:3];
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  assign dc_low_misconfig = !atp_mode_ok(walker_rsp_data[127:124])
                            || (walker_rsp_data[TC_PDTV] ? walker_rsp_data[255:254] != 2'b00
                                                         : !atp_mode_ok(walker_rsp_data[255:252]))
                            || (walker_rsp_data[TC_DPE] && !walker_rsp_data[TC_PDTV])
                            || (walker_rsp_data[TC_T2GPA] && !walker_rsp_data[TC_EN_ATS])
                            || (walker_rsp_data[TC_EN_PRI] && !walker_rsp_data[TC_EN_ATS])
                            || (walker_rsp_data[TC_PRPR] && !walker_rsp_data[TC_EN_PRI])
                            || (walker_rsp_data[127:124] == ATP_BARE ? walker_rsp_data[TC_T2GPA]
                                                                     : |walker_rsp_data[65:64])
                            || |walker_rsp_data[63:32] || |walker_rsp_data[23:12]
                            || |walker_rsp_data[107:100]
                            || |walker_rsp_data[191:160] || |walker_rsp_data[139:128]
                            || |walker_rsp_data[251:228];
  assign dc_high_misconfig = walker_rsp_data[63:61] != 3'b000 || |walker_rsp_data[59:36]
                             || |walker_rsp_data[127:116] || |walker_rsp_data[191:180]
                             || |walker_rsp_data[255:192];

  // Both halves are checked ahead of the half select, so the wide OR runs
  // beside the tag's walk mux instead of after it.
  assign pc_misconfig = select_upper ? pc_misconfigured(walker_rsp_data[255:128])
                                     : pc_misconfigured(walker_rsp_data[127:0]);

  logic response_valid;
  logic [WALK_W-1:0] response_walk;
  logic response_half;
  logic response_ok;
  logic response_corrupt;
  logic [1:0] response_entry_select;
  logic [PPN_W-1:0] response_entry_ppn_all [4];
  logic response_entry_valid;
  logic response_entry_reserved;
  logic [PPN_W-1:0] response_entry_ppn;
  logic response_context_valid;
  logic response_dc_misconfig;
  logic response_pc_misconfig;
  logic [127:0] response_fill;
  logic response_gclk;

  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= walker_rsp_valid;
    end
  end

  clock_gate u_response_gate (
    .clk(clk),
    .enable(walker_rsp_valid),
    .scan_en(scan_en),
    .gclk(response_gclk)
  );

  always_ff @(posedge response_gclk) begin
    response_walk <= rsp_tag_walk;
    response_half <= rsp_tag_half;
    response_ok <= walker_rsp_status == FAB_OK;
    response_corrupt <= walker_rsp_status == FAB_CORRUPT;
    response_entry_select <= entry_select;
    response_entry_valid <= entry_valid[entry_select];
    response_entry_reserved <= entry_reserved[entry_select];
    response_entry_ppn_all <= entry_ppn;
    response_context_valid <= select_dc ? walker_rsp_data[TC_V] : half_data[0];
    response_dc_misconfig <= rsp_tag_half ? dc_high_misconfig : dc_low_misconfig;
    response_pc_misconfig <= pc_misconfig;
    response_fill <= select_dc ? (rsp_tag_half ? {12'd0, dc_high} : dc_low) : half_data;
  end

  assign response_entry_ppn = response_entry_ppn_all[response_entry_select];

  // G-stage response register
  logic gst_response_valid;
  logic [WALK_W-1:0] gst_response_walk;
  logic gst_response_fault;
  logic [PPN_W-1:0] gst_response_ppn;
  logic gst_response_gclk;

  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      response_ready <= 1'b0;
      gst_response_valid <= 1'b0;
    end else begin
      response_ready <= 1'b1;
      gst_response_valid <= xlt_gst_rsp_valid && xlt_gst_rsp_ready;
    end
  end

  clock_gate u_gst_response_gate (
    .clk(clk),
    .enable(xlt_gst_rsp_valid),
    .scan_en(scan_en),
    .gclk(gst_response_gclk)
  );

  always_ff @(posedge gst_response_gclk) begin
    gst_response_walk <= xlt_gst_rsp_data[2:0];
    gst_response_fault <= xlt_gst_rsp_data[3];
    gst_response_ppn <= xlt_gst_rsp_data[39:4];
  end

  // Reads sent on fab_req, registered in step with the response register. A
  // read accepts its answer only from the cycle after this register, so a
  // response that came in or before the read's own cycle on fab_req is dropped.
  logic sent_valid;
  logic [WALK_W-1:0] sent_walk;
  logic sent_half;

  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      sent_valid <= 1'b0;
    end else begin
      sent_valid <= walker_read_sent;
    end
  end

  always_ff @(posedge clk) begin
    sent_walk <= walker_sent_tag[3:1];
    sent_half <= walker_sent_tag[0];
  end

  // Read issue
  logic [WALKS-1:0] want_read;
  logic issue;
  logic [WALK_W-1:0] issue_walk;
  logic issue_half;
  logic [1:0] issue_kind;
  logic [1:0] issue_level;
  // verilator lint_off UNUSEDSIGNAL
  logic [KEY_W-1:0] issue_key;
  // verilator lint_on UNUSEDSIGNAL
  logic [6:0] issue_index;
  logic [WALK_W-1:0] request_walk;
  logic request_half;
  logic [PPN_W-1:0] request_page;
  logic [6:0] request_index;

  for (genvar w = 0; w < WALKS; w++) begin : g_want_read
    assign want_read[w] = walk_busy[w] && !walk_stale[w] && |walk_pend[w];
  end

  assign issue = |want_read && (!walker_req_valid || walker_req_ready);
  assign issue_walk = lowest(want_read);
  assign issue_half = !walk_pend[issue_walk][0];
  assign issue_kind = walk_kind[issue_walk];
  assign issue_level = walk_level[issue_walk];
  assign issue_key = walk_key[issue_walk];

  // 32-byte block of the entry within its 4 KiB table page
  always_comb begin
    case (issue_kind)
      KIND_DC: begin
        case (issue_level)
          2'd2: issue_index = issue_key[23:17];
          2'd1: issue_index = issue_key[14:8];
          default: issue_index = {issue_key[5:0], issue_half};
        endcase
      end
      KIND_PC: begin
        case (issue_level)
          2'd2: issue_index = {6'd0, issue_key[43]};
          2'd1: issue_index = issue_key[40:34];
          default: issue_index = issue_key[31:25];
        endcase
      end
      default: issue_index = issue_key[7:1];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      walker_req_valid <= 1'b0;
    end else if (issue) begin
      walker_req_valid <= 1'b1;
    end else if (walker_req_ready) begin
      walker_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      request_walk <= issue_walk;
      request_half <= issue_half;
      request_page <= walk_ppn[issue_walk];
      request_index <= issue_index;
    end
  end

  assign walker_req = {64'd0, 1'b0, 8'd0, request_page, request_index, 2'b00,
                       TAG_CLASS_WALKER, 2'b00, request_walk, request_half, FAB_READ};

  // G-stage beats: {walk, iohgatp}, then {walk, guest page}, never split. A walk
  // is chosen only while no walk is selected, so the walks never see
  // gst_beat_ready, and the beat register just holds or loads the next beat.
  logic [WALKS-1:0] want_gst;
  logic [WALK_W-1:0] gst_walk;
  logic gst_choose;
  logic gst_advance;
  logic gst_selected;
  logic gst_second;
  logic [WALK_W-1:0] beat_walk;
  logic [GST_W-1:0] next_beat;

  for (genvar w = 0; w < WALKS; w++) begin : g_want_gst
    assign want_gst[w] = walk_busy[w] && !walk_stale[w] && walk_gst_pend[w];
  end

  assign gst_walk = lowest(want_gst);
  assign gst_choose = |want_gst && !gst_selected;
  assign gst_advance = !gst_beat_valid || gst_beat_ready;

  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      gst_selected <= 1'b0;
      gst_second <= 1'b0;
    end else if (gst_choose) begin
      gst_selected <= 1'b1;
      gst_second <= 1'b0;
    end else if (gst_selected && gst_advance) begin
      gst_selected <= !gst_second;
      gst_second <= !gst_second;
    end
  end

  always_ff @(posedge clk) begin
    if (gst_choose) begin
      beat_walk <= gst_walk;
    end
  end

  // The walk's iohgatp and guest page stay put while it waits for its response.
  assign next_beat = gst_second
                     ? {20'd0, 2'b00, walk_ppn[beat_walk], 1'b0, beat_walk, GST_BEAT_PAGE}
                     : {walk_gstage[beat_walk], 3'd0, beat_walk, GST_BEAT_IOHGATP};

  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      gst_beat_valid <= 1'b0;
    end else if (gst_advance) begin
      gst_beat_valid <= gst_selected;
    end
  end

  always_ff @(posedge clk) begin
    if (gst_advance) begin
      gst_beat_last <= gst_second;
      gst_beat_data <= next_beat;
    end
  end

  // Completion stage. Nothing is loaded while an invalidation is pending, so the
  // stale marks of a granted invalidation are in place before the next fill is offered.
  logic done_pulse;
  logic complete;
  logic [WALK_W-1:0] complete_walk;
  logic complete_install;
  logic [WALKS-1:0] out_walk;
  logic [1:0] out_kind;
  logic [KEY_W-1:0] out_key;
  logic out_fault;
  logic [CAUSE_W-1:0] out_cause;
  logic out_gclk;

  assign complete = |walk_done && (!fill_valid || fill_grant) && !inval_valid;
  assign complete_walk = lowest(walk_done);
  assign complete_install = !walk_stale[complete_walk] && walk_rank[complete_walk] == RANK_NONE;

  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      fill_valid <= 1'b0;
      done_pulse <= 1'b0;
    end else begin
      fill_valid <= complete ? complete_install : fill_valid && !fill_grant;
      done_pulse <= complete && !complete_install;
    end
  end

  clock_gate u_out_gate (
    .clk(clk),
    .enable(complete),
    .scan_en(scan_en),
    .gclk(out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    out_walk <= WALKS'(1) << complete_walk;
    out_kind <= walk_kind[complete_walk];
    out_key <= walk_key[complete_walk];
    out_fault <= !walk_stale[complete_walk] && walk_rank[complete_walk] != RANK_NONE;
    out_cause <= walk_cause[complete_walk];
  end

  assign walk_done_valid = done_pulse || (fill_valid && fill_grant);
  assign walk_done_kind = out_kind;
  assign walk_done_device_id = out_key[23:0];
  assign walk_done_process_id = out_key[43:24];
  assign walk_done_pte_addr = out_key;
  assign walk_done_fault = out_fault;
  assign walk_done_cause = out_cause;

  assign fill_kind = out_kind;
  assign fill_device_id = out_key[23:0];
  assign fill_process_id = out_key[43:24];
  assign fill_pte_addr = out_key;

  always_comb begin
    fill_data = '0;
    for (int w = 0; w < WALKS; w++) begin
      if (out_walk[w]) begin
        fill_data[243:0] = fill_data[243:0] | walk_fill[w];
      end
    end
  end

  // Walks
  for (genvar w = 0; w < WALKS; w++) begin : g_walk
    logic allocate_here;
    logic response_here;
    logic gst_here;
    logic issue_here;
    logic sent_here;
    logic beat_here;
    logic install_here;
    logic free_here;
    logic inval_match;
    logic key_low_equal;
    logic key_high_equal;
    logic busy;
    logic stale;
    logic offered;
    logic gst_pend;
    logic gst_wait;
    logic [1:0] level;
    logic [1:0] pend;
    logic [1:0] outst;
    logic [1:0] sent;
    logic [2:0] rank;
    logic [CAUSE_W-1:0] cause;
    logic [1:0] kind;
    logic [KEY_W-1:0] key;
    logic [GSTAGE_W-1:0] gstage;
    logic [PPN_W-1:0] ppn;
    logic [127:0] fill_low;
    logic [115:0] fill_high;
    logic identity_gclk;
    logic ppn_gclk;
    logic fill_low_gclk;
    logic fill_high_gclk;
    logic ppn_write;
    logic fill_low_write;
    logic fill_high_write;

    assign allocate_here = allocate && free_walk == WALK_W'(w);
    assign response_here = response_valid && response_walk == WALK_W'(w) && sent[response_half];
    assign gst_here = gst_response_valid && gst_response_walk == WALK_W'(w) && gst_wait;
    assign issue_here = issue && issue_walk == WALK_W'(w);
    assign sent_here = sent_valid && sent_walk == WALK_W'(w);
    assign beat_here = gst_choose && gst_walk == WALK_W'(w);
    assign install_here = complete && complete_walk == WALK_W'(w) && complete_install;
    assign free_here = (complete && complete_walk == WALK_W'(w) && !complete_install)
                       || (fill_valid && fill_grant && out_walk[w]);

    // Invalidation match
    assign key_low_equal = key[23:0] == inval_key[23:0];
    assign key_high_equal = key[43:24] == inval_key[43:24];

    // A device context invalidation also marks the device's process-context walks,
    // since they use that device context's pdtp and iohgatp.
    always_comb begin
      case (inval_op)
        INV_DC_DEVICE: inval_match = kind != KIND_PTE && key_low_equal;
        INV_DC_ALL: inval_match = kind != KIND_PTE;
        INV_PC_PROCESS: inval_match = kind == KIND_PC && key_low_equal && key_high_equal;
        INV_PC_ALL: inval_match = kind == KIND_PC;
        INV_PTE_ADDR: inval_match = kind == KIND_PTE && key_low_equal && key_high_equal;
        INV_PTE_ALL: inval_match = kind == KIND_PTE;
        default: inval_match = 1'b0;
      endcase
    end

    // Response decode
    logic leaf;
    logic response_descend;
    logic [2:0] response_rank;
    logic [CAUSE_W-1:0] response_cause;

    assign leaf = level == 2'd0;

    always_comb begin
      response_rank = RANK_NONE;
      response_cause = '0;
      response_descend = 1'b0;
      if (!response_ok) begin
        response_rank = (kind == KIND_DC && leaf && response_half) ? RANK_ERROR_HIGH : RANK_ERROR;
        case (kind)
          KIND_DC: response_cause = response_corrupt ? CAUSE_DDT_CORRUPT : CAUSE_DDT_LOAD;
          KIND_PC: response_cause = response_corrupt ? CAUSE_PDT_CORRUPT : CAUSE_PDT_LOAD;
          default: response_cause = response_corrupt ? CAUSE_MSIPT_CORRUPT : CAUSE_MSIPT_LOAD;
        endcase
      end else if (!leaf) begin
        if (!response_entry_valid) begin
          response_rank = RANK_INVALID;
        end else if (response_entry_reserved) begin
          response_rank = RANK_MISCONFIG;
        end else begin
          response_descend = 1'b1;
        end
        response_cause = kind == KIND_PC
                         ? (response_entry_valid ? CAUSE_PDT_MISCONFIG : CAUSE_PDT_INVALID)
                         : (response_entry_valid ? CAUSE_DDT_MISCONFIG : CAUSE_DDT_INVALID);
      end else if (kind == KIND_DC) begin
        if (!response_half && !response_context_valid) begin
          response_rank = RANK_INVALID;
          response_cause = CAUSE_DDT_INVALID;
        end else if (response_dc_misconfig) begin
          response_rank = RANK_MISCONFIG;
          response_cause = CAUSE_DDT_MISCONFIG;
        end
      end else if (kind == KIND_PC) begin
        if (!response_context_valid) begin
          response_rank = RANK_INVALID;
          response_cause = CAUSE_PDT_INVALID;
        end else if (response_pc_misconfig) begin
          response_rank = RANK_MISCONFIG;
          response_cause = CAUSE_PDT_MISCONFIG;
        end
      end
    end

    // Doubleword and half of the next response, by kind and level
    always_comb begin
      case ({kind == KIND_PC, level[1]})
        2'b00: walk_entry_select[w] = key[7:6];
        2'b01: walk_entry_select[w] = key[16:15];
        2'b10: walk_entry_select[w] = key[33:32];
        default: walk_entry_select[w] = key[42:41];
      endcase
    end

    assign walk_is_dc[w] = kind == KIND_DC;
    assign walk_upper_half[w] = kind == KIND_PC ? key[24] : key[0];

    // Control. Only busy and the flags that wait for or accept answers are reset:
    // the others are loaded when the walk is allocated and read only while it is
    // busy. A read is in outst from its issue and in sent from its edge on fab_req,
    // both until its answer.
    always_ff @(posedge clk) begin
      if (!walk_pair_rst_n[w / 2]) begin
        busy <= 1'b0;
        gst_wait <= 1'b0;
        outst <= 2'b00;
        sent <= 2'b00;
      end else if (allocate_here) begin
        busy <= 1'b1;
        gst_wait <= 1'b0;
        outst <= 2'b00;
        sent <= 2'b00;
      end else begin
        if (free_here) begin
          busy <= 1'b0;
        end
        if (issue_here) begin
          outst[issue_half] <= 1'b1;
        end
        if (sent_here) begin
          sent[sent_half] <= 1'b1;
        end
        if (response_here) begin
          outst[response_half] <= 1'b0;
          sent[response_half] <= 1'b0;
        end
        if (beat_here) begin
          gst_wait <= 1'b1;
        end
        if (gst_here) begin
          gst_wait <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (allocate_here) begin
        stale <= start_stale;
        offered <= 1'b0;
        gst_pend <= start_gstage && !start_fault;
        pend <= start_pend;
      end else begin
        if (free_here) begin
          offered <= 1'b0;
        end else if (install_here) begin
          offered <= 1'b1;
        end
        if (inval_grant && busy && inval_match) begin
          stale <= 1'b1;
        end
        if (issue_here) begin
          pend[issue_half] <= 1'b0;
        end
        if (response_here && response_descend) begin
          gst_pend <= gstage[3:0] != ATP_BARE && kind == KIND_PC;
          pend[0] <= gstage[3:0] == ATP_BARE || kind != KIND_PC;
          pend[1] <= kind == KIND_DC && level == 2'd1;
        end
        if (beat_here) begin
          gst_pend <= 1'b0;
        end
        if (gst_here) begin
          pend[0] <= !gst_response_fault;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (allocate_here) begin
        level <= start_level;
        rank <= start_fault ? RANK_ERROR : RANK_NONE;
        cause <= start_cause;
      end else begin
        if (response_here && response_descend) begin
          level <= level - 2'd1;
        end
        if (response_here && response_rank > rank) begin
          rank <= response_rank;
          cause <= response_cause;
        end
        if (gst_here && gst_response_fault) begin
          rank <= RANK_ERROR;
          cause <= CAUSE_LOAD_GUEST_PAGE;
        end
      end
    end

    // Key and device-context fields, fixed for the walk
    clock_gate u_identity_gate (
      .clk(clk),
      .enable(allocate_here),
      .scan_en(scan_en),
      .gclk(identity_gclk)
    );

    always_ff @(posedge identity_gclk) begin
      kind <= held_kind;
      key <= held_key;
      gstage <= held_payload[93:38];
    end

    // Table page
    assign ppn_write = allocate_here || (response_here && response_descend) || (gst_here && !gst_response_fault);

    clock_gate u_ppn_gate (
      .clk(clk),
      .enable(ppn_write),
      .scan_en(scan_en),
      .gclk(ppn_gclk)
    );

    always_ff @(posedge ppn_gclk) begin
      if (allocate_here) begin
        ppn <= start_ppn;
      end else if (gst_here) begin
        ppn <= gst_response_ppn;
      end else begin
        ppn <= response_entry_ppn;
      end
    end

    // Fill buffer
    assign fill_low_write = response_here && leaf && response_ok && !(kind == KIND_DC && response_half);
    assign fill_high_write = response_here && leaf && response_ok && kind == KIND_DC && response_half;

    clock_gate u_fill_low_gate (
      .clk(clk),
      .enable(fill_low_write),
      .scan_en(scan_en),
      .gclk(fill_low_gclk)
    );

    clock_gate u_fill_high_gate (
      .clk(clk),
      .enable(fill_high_write),
      .scan_en(scan_en),
      .gclk(fill_high_gclk)
    );

    always_ff @(posedge fill_low_gclk) begin
      fill_low <= response_fill;
    end

    always_ff @(posedge fill_high_gclk) begin
      fill_high <= response_fill[115:0];
    end

    assign walk_busy[w] = busy;
    assign walk_stale[w] = stale;
    assign walk_gst_pend[w] = gst_pend;
    assign walk_kind[w] = kind;
    assign walk_key[w] = key;
    assign walk_level[w] = level;
    assign walk_pend[w] = pend;
    assign walk_rank[w] = rank;
    assign walk_cause[w] = cause;
    assign walk_ppn[w] = ppn;
    assign walk_gstage[w] = gstage;
    assign walk_fill[w] = {fill_high, fill_low};
    assign walk_done[w] = busy && !offered && outst == 2'b00 && !gst_wait
                          && (stale || (pend == 2'b00 && !gst_pend));
  end

  // Walks in progress, 0 from the second reset edge
  always_ff @(posedge clk) begin
    walks_busy <= 4'($countones(walk_busy));
  end

  // Checks are off while the reset pin is low too, since a reset stage can power up high
  // An invalidation is never granted while a fill is offered, so an offered fill
  // cannot turn stale.
  assert property (@(posedge clk) disable iff (!iommu_ctx_msi.rst_n || !control_rst_n) inval_grant |-> !fill_valid);
  assert property (@(posedge clk) disable iff (!iommu_ctx_msi.rst_n || !control_rst_n) walker_req_valid && !walker_req_ready |=> walker_req_valid && $stable(walker_req));
  assert property (@(posedge clk) disable iff (!iommu_ctx_msi.rst_n || !control_rst_n) gst_beat_valid && !gst_beat_ready |=> gst_beat_valid && $stable(gst_beat_data));

  // The port is low from the first cycle in which this unit is in reset, one
  // edge before its register clears, so no transfer happens while in reset.
  assign xlt_gst_rsp_ready = response_ready && control_rst_n;

endmodule
