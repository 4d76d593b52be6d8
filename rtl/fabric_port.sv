// East fabric port. One request register drives fab_req, loaded at most once a
// cycle while a credit is held: interrupt-file writes first (from the MSI write
// FIFO, or straight from msi_write_req when the FIFO is empty), then the tracker
// and the walker in turn from their holding registers. Responses are registered
// at the pins and routed by tag.
// After a core reset the port stays quiet for FAB_QUIET_CYCLES, ignoring the
// fabric, because answers to requests sent before the reset may still arrive.
module fabric_port
  import iommu_ctx_msi_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // east edge
  output logic fab_req_valid,
  output logic [FAB_REQ_W-1:0] fab_req_data,
  input  logic fab_req_credit,
  input  logic fab_rsp_valid,
  input  logic [7:0] fab_rsp_tag,
  input  logic [1:0] fab_rsp_status,
  input  logic [FAB_RSP_W-1:0] fab_rsp_data,

  // interrupt-file writes
  input  logic msi_write_valid,
  input  logic [FAB_REQ_W-1:0] msi_write_req,
  output logic [3:0] msi_fifo_count,

  // tracker
  input  logic tracker_req_valid,
  input  logic [FAB_REQ_W-1:0] tracker_req,
  output logic tracker_req_ready,
  output logic tracker_rsp_valid,
  output logic [4:0] tracker_rsp_entry,
  output logic [1:0] tracker_rsp_status,

  // walker
  input  logic walker_req_valid,
  input  logic [FAB_REQ_W-1:0] walker_req,
  output logic walker_req_ready,
  output logic walker_rsp_valid,
  output logic [3:0] walker_rsp_tag,
  output logic [1:0] walker_rsp_status,
  output logic [FAB_RSP_W-1:0] walker_rsp_data,
  output logic walker_read_sent,
  output logic [3:0] walker_sent_tag,

  // invalidation drain
  input  logic drain_mark,
  output logic msi_drained,

  output logic fabric_quiet
);

  logic request_valid;

  localparam int FIFO_PTR_W = $clog2(MSI_FIFO_DEPTH);
  localparam int CREDIT_W = $clog2(FAB_CREDITS + 1);
  localparam int QUIET_W = $clog2(FAB_QUIET_CYCLES);

  // Reset register
  logic port_rst_n;

  reset_stage u_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n(port_rst_n)
  );

  // Restart period
  logic quiet;
  logic [QUIET_W-1:0] quiet_count;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      quiet <= 1'b1;
      quiet_count <= '0;
    end else if (quiet) begin
      quiet_count <= quiet_count + 1'b1;
      if (quiet_count == QUIET_W'(FAB_QUIET_CYCLES - 1)) begin
        quiet <= 1'b0;
      end
    end
  end

  assign fabric_quiet = quiet;

  // Credits
  logic credit_return;
  logic [CREDIT_W-1:0] credits;
  logic send;

  // Quiet is set from the first reset edge, so the credit register clears
  // before the reset ends and needs no reset of its own.
  always_ff @(posedge clk) begin
    credit_return <= fab_req_credit & ~quiet;
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n || quiet) begin
      credits <= CREDIT_W'(FAB_CREDITS);
    end else begin
      credits <= credits - CREDIT_W'(send) + CREDIT_W'(credit_return);
    end
  end

  // Checks are off while the reset pin is low too, since a reset stage can power up high
  assert property (@(posedge clk) disable iff (!iommu_ctx_msi.rst_n || !port_rst_n || quiet)
    (CREDIT_W + 1)'(credits) + (CREDIT_W + 1)'(credit_return) - (CREDIT_W + 1)'(send) <= (CREDIT_W + 1)'(FAB_CREDITS));

  // MSI write FIFO
  logic [FAB_REQ_W-1:0] fifo_data [MSI_FIFO_DEPTH];
  logic [FIFO_PTR_W-1:0] fifo_head;
  logic [FIFO_PTR_W-1:0] fifo_tail;
  logic [FIFO_PTR_W:0] fifo_count;
  logic fifo_empty;
  logic fifo_push;
  logic fifo_pop;
  logic [MSI_FIFO_DEPTH-1:0] fifo_write;

  assign fifo_empty = (fifo_count == '0);

  function automatic logic [FIFO_PTR_W-1:0] fifo_next(input logic [FIFO_PTR_W-1:0] pointer);
    if (pointer == FIFO_PTR_W'(MSI_FIFO_DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  for (genvar i = 0; i < MSI_FIFO_DEPTH; i++) begin : g_fifo
    logic gclk;

    assign fifo_write[i] = fifo_push && (fifo_tail == FIFO_PTR_W'(i));

    clock_gate u_gate (
      .clk(clk),
      .enable(fifo_write[i]),
      .scan_en(scan_en),
      .gclk(gclk)
    );

    logic [FAB_REQ_W-1:0] entry;

    always_ff @(posedge gclk) begin
      entry <= msi_write_req;
    end

    assign fifo_data[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push) begin
        fifo_tail <= fifo_next(fifo_tail);
      end
      if (fifo_pop) begin
        fifo_head <= fifo_next(fifo_head);
      end
      fifo_count <= fifo_count + (FIFO_PTR_W + 1)'(fifo_push) - (FIFO_PTR_W + 1)'(fifo_pop);
    end
  end

  assert property (@(posedge clk) disable iff (!iommu_ctx_msi.rst_n || !port_rst_n) fifo_push |-> fifo_pop || fifo_count < (FIFO_PTR_W + 1)'(MSI_FIFO_DEPTH));

  // Tracker and walker holding registers. Each takes its source's request while
  // it is empty, so both readies come from flops and never wait for
  // msi_write_valid, which arrives late from the MSI PTE cache.
  logic tracker_held;
  logic walker_held;
  logic tracker_take;
  logic walker_take;
  logic [FAB_REQ_W-1:0] tracker_hold;
  logic [FAB_REQ_W-1:0] walker_hold;
  logic tracker_hold_gclk;
  logic walker_hold_gclk;
  logic can_send;
  logic msi_bypass;
  logic tracker_turn;
  logic grant_tracker;
  logic grant_walker;

  assign tracker_req_ready = !tracker_held;
  assign walker_req_ready = !walker_held;
  assign tracker_take = tracker_req_valid && !tracker_held;
  assign walker_take = walker_req_valid && !walker_held;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      tracker_held <= 1'b0;
      walker_held <= 1'b0;
    end else begin
      tracker_held <= tracker_held ? !grant_tracker : tracker_req_valid;
      walker_held <= walker_held ? !grant_walker : walker_req_valid;
    end
  end

  clock_gate u_tracker_hold_gate (
    .clk(clk),
    .enable(tracker_take),
    .scan_en(scan_en),
    .gclk(tracker_hold_gclk)
  );

  clock_gate u_walker_hold_gate (
    .clk(clk),
    .enable(walker_take),
    .scan_en(scan_en),
    .gclk(walker_hold_gclk)
  );

  always_ff @(posedge tracker_hold_gclk) begin
    tracker_hold <= tracker_req;
  end

  always_ff @(posedge walker_hold_gclk) begin
    walker_hold <= walker_req;
  end

  // Request arbiter
  assign can_send = !quiet && credits != '0;
  assign fifo_pop = can_send && !fifo_empty;
  assign msi_bypass = can_send && fifo_empty && msi_write_valid;
  assign fifo_push = msi_write_valid && !msi_bypass;

  assign grant_tracker = can_send && fifo_empty && !msi_write_valid && tracker_held
                         && (tracker_turn || !walker_held);
  assign grant_walker = can_send && fifo_empty && !msi_write_valid && walker_held
                        && (!tracker_turn || !tracker_held);
  assign send = fifo_pop || msi_bypass || grant_tracker || grant_walker;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      tracker_turn <= 1'b1;
    end else if (grant_tracker) begin
      tracker_turn <= 1'b0;
    end else if (grant_walker) begin
      tracker_turn <= 1'b1;
    end
  end

  // Request register
  logic request_is_msi;
  logic request_is_walker;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    request_is_msi <= fifo_pop || msi_bypass;
    request_is_walker <= grant_walker;
  end

  logic request_gclk;

  clock_gate u_request_gate (
    .clk(clk),
    .enable(send),
    .scan_en(scan_en),
    .gclk(request_gclk)
  );

  always_ff @(posedge request_gclk) begin
    if (fifo_pop) begin
      fab_req_data <= fifo_data[fifo_head];
    end else if (msi_bypass) begin
      fab_req_data <= msi_write_req;
    end else if (grant_tracker) begin
      fab_req_data <= tracker_hold;
    end else begin
      fab_req_data <= walker_hold;
    end
  end

  // Interrupt-file writes held, FIFO and request register
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      msi_fifo_count <= '0;
    end else begin
      msi_fifo_count <= msi_fifo_count + 4'(msi_write_valid) - 4'(request_is_msi);
    end
  end

  // Invalidation drain. Interrupt-file writes leave in the order they came, so
  // the writes held one edge after the mark arrives are the oldest ones, and the
  // count of them only goes down as writes leave fab_req. The mark is registered
  // here first, because it comes from the register port at the far end of the die.
  logic drain_mark_q;
  logic [3:0] drain_count;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      drain_mark_q <= 1'b0;
      drain_count <= '0;
      msi_drained <= 1'b1;
    end else begin
      drain_mark_q <= drain_mark;
      if (drain_mark_q) begin
        drain_count <= msi_fifo_count - 4'(request_is_msi);
      end else if (request_is_msi && drain_count != '0) begin
        drain_count <= drain_count - 4'd1;
      end
      msi_drained <= !drain_mark_q && drain_count == '0;
    end
  end

  // Walker reads sent. The pulse leaves from the edge at which the read was on
  // fab_req, in step with the response register, so a response in that cycle or
  // earlier reaches the walker no later than the pulse and is dropped there.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      walker_read_sent <= 1'b0;
    end else begin
      walker_read_sent <= request_valid && request_is_walker;
    end
  end

  always_ff @(posedge clk) begin
    walker_sent_tag <= fab_req_data[5:2];
  end

  // Response register, routed by tag on the way in: walker 0x00-0x0f, tracker
  // 0x40-0x57. The valids need no reset, since quiet holds them at 0 from the
  // second reset edge until the restart period ends.
  logic [4:0] response_tag;
  logic [1:0] response_status;
  logic response_gclk;

  always_ff @(posedge clk) begin
    walker_rsp_valid <= fab_rsp_valid && !quiet && fab_rsp_tag[7:4] == 4'h0;
    tracker_rsp_valid <= fab_rsp_valid && !quiet && fab_rsp_tag[7:5] == 3'b010 && fab_rsp_tag[4:3] != 2'b11;
  end

  clock_gate u_response_gate (
    .clk(clk),
    .enable(fab_rsp_valid),
    .scan_en(scan_en),
    .gclk(response_gclk)
  );

  always_ff @(posedge response_gclk) begin
    response_tag <= fab_rsp_tag[4:0];
    response_status <= fab_rsp_status;
    walker_rsp_data <= fab_rsp_data;
  end

  assign walker_rsp_tag = response_tag[3:0];
  assign walker_rsp_status = response_status;
  assign tracker_rsp_entry = response_tag[4:0];
  assign tracker_rsp_status = response_status;

  // The port is low from the first cycle in which this unit is in reset, one
  // edge before its register clears, so no transfer happens while in reset.
  assign fab_req_valid = request_valid && port_rst_n;

endmodule
