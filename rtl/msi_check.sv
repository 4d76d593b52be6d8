// MSI window check and first-stage candidates. A direct-path write is checked
// against its device context from the station register. A first-stage result is
// checked against the window kept in its candidate entry, answered with a verdict,
// and joins the MSI path when it is in the window. Edge 5 also hands every
// operation that uses the MSI PTE cache to it.
module msi_check
  import iommu_ctx_msi_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Station register from the lookup
  input  logic s3_fsr,
  input  logic [3:0] s3_fsr_index,
  input  logic s4_fsr,
  input  logic s4_relookup,
  input  logic s4_fill,
  input  logic s4_inval,
  input  logic s4_replay,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [HDR_W-1:0] s4_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0] s4_miss_index,
  input  logic s4_pte_fault,
  input  logic [CAUSE_W-1:0] s4_cause,
  input  logic [4:0] s4_hold,
  input  logic s4_direct,
  input  logic s4_candidate,
  input  logic [MSI_MASK_W-1:0] s4_msi_mask,
  input  logic [MSI_MASK_W-1:0] s4_msi_pattern,
  input  logic [PPN_W-1:0] s4_msiptp_ppn,
  output logic direct_in_window,
  output logic [3:0] candidate_free_index,

  // Candidate table state
  output logic [4:0] candidate_count,
  output logic [FSR_TABLE_DEPTH-1:0] fsr_live,
  input  logic candidate_done_valid,
  input  logic [3:0] candidate_done_index,

  // Reservation returns at edge 5
  output logic release_fifo_early,
  output logic release_queue_early,
  output logic release_candidate,

  // MSI PTE operation at edge 5
  output logic p5_msi,
  output logic p5_relookup,
  output logic p5_fill,
  output logic p5_inval,
  output logic [MSI_MASK_W-1:0] p5_file_number,
  output logic [PPN_W-1:0] p5_ppn,
  output logic [PTE_ADDR_W-1:0] p5_pte_addr,
  output logic [31:0] p5_wdata,
  output logic [9:0] p5_offset,
  output logic [DID_W-1:0] p5_device_id,
  output logic [3:0] p5_miss_index,
  output logic p5_fsr,
  output logic [3:0] p5_fsr_index,
  output logic p5_fault,
  output logic [CAUSE_W-1:0] p5_cause,
  output logic [4:0] p5_hold,
  output logic [1:0] p5_relookup_slot,
  output logic [3:0] p5_inval_op,

  // G-stage request channel, verdicts and walker beats
  output logic xlt_gst_req_valid,
  input  logic xlt_gst_req_ready,
  output logic [GST_W-1:0] xlt_gst_req_data,
  input  logic gst_beat_valid,
  input  logic [GST_W-1:0] gst_beat_data,
  input  logic gst_beat_last,
  output logic gst_beat_ready
);

  logic request_valid;

  // Local reset register, placed beside the flops that it resets
  logic unit_rst_n;

  reset_stage u_reset_stage (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n(unit_rst_n)
  );

  localparam int DEPTH = FSR_TABLE_DEPTH;
  localparam int HOLD_FIFO = 1;
  localparam int HOLD_QUEUE = 2;
  localparam int HOLD_CANDIDATE = 3;
  localparam int HOLD_MISS = 4;

  // Candidate entries
  logic [DEPTH-1:0] await_verdict;
  logic [DEPTH-1:0] msi_pending;
  logic [MSI_MASK_W-1:0] entry_mask [DEPTH];
  logic [MSI_MASK_W-1:0] entry_pattern [DEPTH];
  logic [PPN_W-1:0] entry_ppn [DEPTH];
  logic [31:0] entry_wdata [DEPTH];
  logic [DID_W-1:0] entry_device_id [DEPTH];
  logic [9:0] entry_offset [DEPTH];

  assign fsr_live = await_verdict | msi_pending;

  always_comb begin
    candidate_free_index = '0;
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      if (!fsr_live[entry]) begin
        candidate_free_index = 4'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      candidate_count <= '0;
    end else begin
      candidate_count <= 5'($countones(fsr_live));
    end
  end

  // A candidate takes its entry as its context enters the north register
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_enable;
    logic entry_clk;
    logic [MSI_MASK_W-1:0] mask_q;
    logic [MSI_MASK_W-1:0] pattern_q;
    logic [PPN_W-1:0] ppn_q;
    logic [31:0] wdata_q;
    logic [DID_W-1:0] device_id_q;
    logic [9:0] offset_q;

    assign entry_enable = s4_candidate && candidate_free_index == 4'(entry);

    clock_gate u_gate (
      .clk(clk),
      .enable(entry_enable),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      mask_q <= s4_msi_mask;
      pattern_q <= s4_msi_pattern;
      ppn_q <= s4_msiptp_ppn;
      wdata_q <= s4_data[147:116];
      device_id_q <= s4_data[29:6];
      offset_q <= s4_data[63:54];
    end

    assign entry_mask[entry] = mask_q;
    assign entry_pattern[entry] = pattern_q;
    assign entry_ppn[entry] = ppn_q;
    assign entry_wdata[entry] = wdata_q;
    assign entry_device_id[entry] = device_id_q;
    assign entry_offset[entry] = offset_q;
  end

  // Edge 3 to 4: read the entry of a first-stage result
  logic [MSI_MASK_W-1:0] fsr_mask;
  logic [MSI_MASK_W-1:0] fsr_pattern;
  logic [PPN_W-1:0] fsr_ppn;
  logic [31:0] fsr_wdata;
  logic [DID_W-1:0] fsr_device_id;
  logic [9:0] fsr_offset;

  logic fsr_clk;

  clock_gate u_fsr_gate (
    .clk(clk),
    .enable(s3_fsr),
    .scan_en(scan_en),
    .gclk(fsr_clk)
  );

  always_ff @(posedge fsr_clk) begin
    fsr_mask <= entry_mask[s3_fsr_index];
    fsr_pattern <= entry_pattern[s3_fsr_index];
    fsr_ppn <= entry_ppn[s3_fsr_index];
    fsr_wdata <= entry_wdata[s3_fsr_index];
    fsr_device_id <= entry_device_id[s3_fsr_index];
    fsr_offset <= entry_offset[s3_fsr_index];
  end

  // Edge 4 to 5: window compare. Header and result both carry GPA[49:2] in the
  // address field, and a header address above bit 49 is never in a window.
  logic [MSI_MASK_W-1:0] mask;
  logic [MSI_MASK_W-1:0] pattern;
  logic [MSI_MASK_W-1:0] gpa_page;
  logic high_clear;
  logic in_window;
  logic fsr_taken;
  logic to_msi;

  assign mask = s4_fsr ? fsr_mask : s4_msi_mask;
  assign pattern = s4_fsr ? fsr_pattern : s4_msi_pattern;
  assign gpa_page = s4_data[101:64];
  assign high_clear = s4_fsr || s4_data[115:102] == '0;
  assign in_window = high_clear && ((gpa_page ^ pattern) & ~mask) == '0;
  assign direct_in_window = s4_direct && in_window;

  // A replayed result was taken the first time and has its verdict already
  assign fsr_taken = s4_fsr && (s4_replay || (in_window && !s4_data[4]));
  assign to_msi = direct_in_window || fsr_taken;

  interrupt_file_number u_interrupt_file_number (
    .clk(clk),
    .enable(to_msi),
    .mask(mask),
    .gpa_page(gpa_page),
    .number(p5_file_number)
  );

  // Edge 5: MSI PTE operation
  logic [4:0] hold5;
  logic verdict_push;
  logic verdict_taken;
  logic [3:0] verdict_index;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      p5_msi <= 1'b0;
      p5_relookup <= 1'b0;
      p5_fill <= 1'b0;
      p5_inval <= 1'b0;
      hold5 <= '0;
      verdict_push <= 1'b0;
    end else begin
      p5_msi <= to_msi;
      p5_relookup <= s4_relookup;
      p5_fill <= s4_fill && s4_data[1:0] == 2'd2;
      p5_inval <= s4_inval;
      hold5 <= s4_hold;
      verdict_push <= s4_fsr && !s4_replay;
    end
  end

  always_ff @(posedge clk) begin
    verdict_taken <= fsr_taken;
    verdict_index <= s4_data[3:0];
    p5_ppn <= s4_fsr ? fsr_ppn : s4_msiptp_ppn;
    p5_pte_addr <= s4_data[115:72];
    p5_wdata <= s4_fsr ? fsr_wdata
              : (s4_relookup ? 32'(s4_data[126:116]) : s4_data[147:116]);
    p5_offset <= s4_fsr ? fsr_offset : (s4_relookup ? '0 : s4_data[63:54]);
    p5_device_id <= s4_fsr ? fsr_device_id : s4_data[29:6];
    p5_miss_index <= s4_miss_index;
    p5_fsr <= s4_fsr;
    p5_fsr_index <= s4_data[3:0];
    p5_fault <= s4_pte_fault;
    p5_cause <= s4_cause;
    p5_relookup_slot <= s4_data[1:0];
    p5_inval_op <= s4_data[3:0];
  end

  // Reservations that the MSI path will not use are returned here
  logic keep_fifo;
  logic keep_queue;

  assign keep_fifo = p5_msi || p5_relookup;
  assign keep_queue = p5_msi;
  assign p5_hold = {hold5[HOLD_MISS], 1'b0, hold5[HOLD_QUEUE] && keep_queue,
                    hold5[HOLD_FIFO] && keep_fifo, 1'b0};
  assign release_fifo_early = hold5[HOLD_FIFO] && !keep_fifo;
  assign release_queue_early = hold5[HOLD_QUEUE] && !keep_queue;
  assign release_candidate = hold5[HOLD_CANDIDATE];

  // Verdict FIFO with one place per candidate index, so it never fills
  logic [4:0] verdict_fifo [DEPTH];
  logic [3:0] verdict_head;
  logic [3:0] verdict_tail;
  logic [4:0] verdict_count;
  logic verdict_pop;

  always_ff @(posedge clk) begin
    if (verdict_push) begin
      verdict_fifo[verdict_tail] <= {verdict_taken, verdict_index};
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      verdict_head <= '0;
      verdict_tail <= '0;
      verdict_count <= '0;
    end else begin
      verdict_tail <= verdict_tail + 4'(verdict_push);
      verdict_head <= verdict_head + 4'(verdict_pop);
      verdict_count <= verdict_count + 5'(verdict_push) - 5'(verdict_pop);
    end
  end

  // Candidate entry life
  logic verdict_accept;
  logic [3:0] accepted_index;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      await_verdict <= '0;
      msi_pending <= '0;
    end else begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (s4_candidate && candidate_free_index == 4'(entry)) begin
          await_verdict[entry] <= 1'b1;
        end else if (verdict_accept && accepted_index == 4'(entry)) begin
          await_verdict[entry] <= 1'b0;
        end
        if (verdict_push && verdict_taken && verdict_index == 4'(entry)) begin
          msi_pending[entry] <= 1'b1;
        end else if (candidate_done_valid && candidate_done_index == 4'(entry)) begin
          msi_pending[entry] <= 1'b0;
        end
      end
    end
  end

  // G-stage request output with a skid register. Verdicts and walker beats take
  // turns by message, and the two beats of a walker request always go out back
  // to back. A message is taken only while the skid register is empty, so the
  // walker and the verdict FIFO never see xlt_gst_req_ready, which arrives late
  // and only selects the next state of the two registers.
  logic space;
  logic pair_open;
  logic walker_turn;
  logic take_walker;
  logic take_verdict;
  logic take;
  logic [GST_W-1:0] message;
  logic skid_valid;
  logic [GST_W-1:0] skid_data;

  assign space = !skid_valid;
  assign take_walker = space && gst_beat_valid
                       && (pair_open || walker_turn || verdict_count == '0);
  assign take_verdict = space && !pair_open && verdict_count != '0
                        && !(gst_beat_valid && walker_turn);
  assign take = take_walker || take_verdict;
  assign gst_beat_ready = take_walker;
  assign verdict_pop = take_verdict;
  assign message = take_walker ? gst_beat_data
                               : {57'd0, verdict_fifo[verdict_head][4],
                                  verdict_fifo[verdict_head][3:0], GST_VERDICT};

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      pair_open <= 1'b0;
      walker_turn <= 1'b0;
    end else if (take_walker) begin
      pair_open <= !gst_beat_last;
      walker_turn <= !gst_beat_last;
    end else if (take_verdict) begin
      walker_turn <= 1'b1;
    end
  end

  // Next states with and without a transfer on the channel
  logic out_valid_move;
  logic out_valid_hold;
  logic [GST_W-1:0] out_data_move;
  logic [GST_W-1:0] out_data_hold;
  logic skid_valid_hold;

  assign out_valid_move = skid_valid || take;
  assign out_valid_hold = request_valid || take;
  assign out_data_move = skid_valid ? skid_data : message;
  assign out_data_hold = request_valid ? xlt_gst_req_data : message;
  assign skid_valid_hold = skid_valid || (request_valid && take);

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      request_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      request_valid <= xlt_gst_req_ready ? out_valid_move : out_valid_hold;
      skid_valid <= xlt_gst_req_ready ? 1'b0 : skid_valid_hold;
    end
  end

  always_ff @(posedge clk) begin
    xlt_gst_req_data <= xlt_gst_req_ready ? out_data_move : out_data_hold;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      skid_data <= message;
    end
  end

  // Verdict leaving on the channel
  logic out_verdict;

  assign out_verdict = request_valid && xlt_gst_req_data[1:0] == GST_VERDICT;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      verdict_accept <= 1'b0;
    end else begin
      verdict_accept <= out_verdict && xlt_gst_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    accepted_index <= xlt_gst_req_data[5:2];
  end

  // The port is low from the first cycle in which this unit is in reset, one
  // edge before its register clears, so no transfer happens while in reset.
  assign xlt_gst_req_valid = request_valid && unit_rst_n;

endmodule
