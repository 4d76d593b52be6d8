// Four-state reset check of iommu_ctx_msi: no control output is X or Z once reset has reached it
`timescale 1ns/1ps

module x_reset_tb;

  localparam int RESET_CYCLES = 4;
  localparam int FABRIC_QUIET_CYCLES = 512;
  localparam int CORE_TIMEOUT = 3000;
  localparam int MGMT_TIMEOUT = 1000;

  // Clocks, 1.0 ns core and 5.0 ns management with an offset phase
  logic clk = 1'b0;
  logic mgmt_clk = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #1.3;
    forever #2.5 mgmt_clk = ~mgmt_clk;
  end

  // Inputs at their idle values
  logic rst_n = 1'b0;
  logic mgmt_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic agg_hdr_valid = 1'b0;
  logic [147:0] agg_hdr_data = '0;
  logic xlt_ctx_ready = 1'b1;
  logic xlt_fsr_valid = 1'b0;
  logic [127:0] xlt_fsr_data = '0;
  logic xlt_gst_req_ready = 1'b1;
  logic xlt_gst_rsp_valid = 1'b0;
  logic [63:0] xlt_gst_rsp_data = '0;
  logic xlt_ft_valid = 1'b0;
  logic [111:0] xlt_ft_data = '0;
  logic fab_req_credit = 1'b0;
  logic fab_rsp_valid = 1'b0;
  logic [7:0] fab_rsp_tag = '0;
  logic [1:0] fab_rsp_status = '0;
  logic [255:0] fab_rsp_data = '0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [63:0] reg_wdata = '0;

  // Outputs
  wire [11:0] scan_out;
  wire agg_hdr_ready;
  wire xlt_ctx_valid;
  wire [319:0] xlt_ctx_data;
  wire xlt_fsr_ready;
  wire xlt_gst_req_valid;
  wire [63:0] xlt_gst_req_data;
  wire xlt_gst_rsp_ready;
  wire fab_ft_valid;
  wire [111:0] fab_ft_data;
  wire fab_req_valid;
  wire [127:0] fab_req_data;
  wire reg_ack;
  wire [63:0] reg_rdata;

  iommu_ctx_msi dut (
    .clk(clk),
    .mgmt_clk(mgmt_clk),
    .rst_n(rst_n),
    .mgmt_rst_n(mgmt_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .agg_hdr_valid(agg_hdr_valid),
    .agg_hdr_ready(agg_hdr_ready),
    .agg_hdr_data(agg_hdr_data),
    .xlt_ctx_valid(xlt_ctx_valid),
    .xlt_ctx_ready(xlt_ctx_ready),
    .xlt_ctx_data(xlt_ctx_data),
    .xlt_fsr_valid(xlt_fsr_valid),
    .xlt_fsr_ready(xlt_fsr_ready),
    .xlt_fsr_data(xlt_fsr_data),
    .xlt_gst_req_valid(xlt_gst_req_valid),
    .xlt_gst_req_ready(xlt_gst_req_ready),
    .xlt_gst_req_data(xlt_gst_req_data),
    .xlt_gst_rsp_valid(xlt_gst_rsp_valid),
    .xlt_gst_rsp_ready(xlt_gst_rsp_ready),
    .xlt_gst_rsp_data(xlt_gst_rsp_data),
    .xlt_ft_valid(xlt_ft_valid),
    .xlt_ft_data(xlt_ft_data),
    .fab_req_valid(fab_req_valid),
    .fab_req_data(fab_req_data),
    .fab_req_credit(fab_req_credit),
    .fab_rsp_valid(fab_rsp_valid),
    .fab_rsp_tag(fab_rsp_tag),
    .fab_rsp_status(fab_rsp_status),
    .fab_rsp_data(fab_rsp_data),
    .fab_ft_valid(fab_ft_valid),
    .fab_ft_data(fab_ft_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // Edge counts and reset edges as the pins are sampled
  int core_edge = 0;
  int core_reset_edge = -1;
  int core_release_edge = -1;
  bit core_reset_seen = 1'b0;
  bit core_pin_low = 1'b0;
  int mgmt_edge = 0;
  int mgmt_reset_edge = -1;
  int mgmt_release_edge = -1;
  bit mgmt_reset_seen = 1'b0;
  bit mgmt_pin_low = 1'b0;

  always @(posedge clk) begin
    core_edge <= core_edge + 1;
    if (rst_n === 1'b0 && !core_pin_low) begin
      core_pin_low <= 1'b1;
      core_reset_seen <= 1'b1;
      core_reset_edge <= core_edge + 1;
      core_release_edge <= -1;
    end
    if (rst_n === 1'b1 && core_pin_low) begin
      core_pin_low <= 1'b0;
      core_release_edge <= core_edge + 1;
    end
  end

  always @(posedge mgmt_clk) begin
    mgmt_edge <= mgmt_edge + 1;
    if (mgmt_rst_n === 1'b0 && !mgmt_pin_low) begin
      mgmt_pin_low <= 1'b1;
      mgmt_reset_seen <= 1'b1;
      mgmt_reset_edge <= mgmt_edge + 1;
      mgmt_release_edge <= -1;
    end
    if (mgmt_rst_n === 1'b1 && mgmt_pin_low) begin
      mgmt_pin_low <= 1'b0;
      mgmt_release_edge <= mgmt_edge + 1;
    end
  end

  // Failure records, the first of each output is printed
  localparam int OUTPUTS = 14;
  string output_name [OUTPUTS] = '{
    "agg_hdr_ready", "xlt_ctx_valid", "xlt_fsr_ready", "xlt_gst_req_valid",
    "xlt_gst_rsp_ready", "fab_req_valid", "fab_ft_valid", "reg_ack", "scan_out",
    "xlt_ctx_data", "xlt_gst_req_data", "fab_req_data", "fab_ft_data", "reg_rdata"
  };
  int failures [OUTPUTS];
  int checks = 0;
  int errors = 0;

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      failures[index] = 0;
    end
  end

  task automatic report(input int index, input string what, input string where);
    if (failures[index] == 0) begin
      $display("X-RESET ERROR: %s %s at %0.3f ns (%s)", output_name[index], what, $realtime, where);
    end
    failures[index]++;
    errors++;
  endtask

  function automatic bit known(input logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  function automatic bit known_vector(input logic [319:0] value);
    return ^value !== 1'bx;
  endfunction

  // Known from the first reset on, 0 from edge E+2 to edge R+2 of every reset
  bit core_checking = 1'b0;

  task automatic check_core_control(input int index, input logic value, input int zero_until);
    string where;
    bit in_reset;
    where = $sformatf("core edge %0d, reset sampled at %0d, released at %0d",
                      core_edge, core_reset_edge, core_release_edge);
    in_reset = core_edge >= core_reset_edge + 2
               && (core_release_edge < 0 || core_edge <= core_release_edge + zero_until);
    if (!core_checking) begin
      return;
    end
    checks++;
    if (!known(value)) begin
      report(index, $sformatf("is %b", value), where);
    end else if (value !== 1'b0 && in_reset) begin
      report(index, "is 1 where it must be 0 in reset", where);
    end
  endtask

  task automatic check_data(input int index, input logic valid, input logic [319:0] value, input string where);
    if (valid === 1'b1) begin
      checks++;
      if (!known_vector(value)) begin
        report(index, "has X or Z bits while its valid is 1", where);
      end
    end
  endtask

  // Core outputs are sampled mid-cycle, after edge number core_edge
  always @(negedge clk) begin
    string where;
    where = $sformatf("core edge %0d", core_edge);
    if (core_reset_seen && core_edge >= core_reset_edge + 2) begin
      core_checking = 1'b1;
    end

    // Readies and valids that reset holds at 0
    check_core_control(0, agg_hdr_ready, 2);
    check_core_control(1, xlt_ctx_valid, 2);
    check_core_control(2, xlt_fsr_ready, 2);
    check_core_control(3, xlt_gst_req_valid, 2);
    check_core_control(4, xlt_gst_rsp_ready, 2);
    check_core_control(5, fab_req_valid, 2 + FABRIC_QUIET_CYCLES);

    // The feedthrough has no reset and follows xlt_ft_valid by three edges
    if (core_edge >= 3) begin
      checks++;
      if (!known(fab_ft_valid)) begin
        report(6, $sformatf("is %b", fab_ft_valid), where);
      end
    end

    // The RTL ties scan_out low, the flow stitches the chains later
    checks++;
    if (scan_out !== 12'd0) begin
      report(8, $sformatf("is %b, not 0", scan_out), where);
    end

    check_data(9, xlt_ctx_valid, 320'(xlt_ctx_data), where);
    check_data(10, xlt_gst_req_valid, 320'(xlt_gst_req_data), where);
    check_data(11, fab_req_valid, 320'(fab_req_data), where);
    check_data(12, fab_ft_valid, 320'(fab_ft_data), where);
  end

  // The management reset passes two synchronizer stages and the reg_ack register
  bit mgmt_checking = 1'b0;

  always @(negedge mgmt_clk) begin
    string where;
    bit in_reset;
    where = $sformatf("management edge %0d, reset sampled at %0d, released at %0d",
                      mgmt_edge, mgmt_reset_edge, mgmt_release_edge);
    in_reset = mgmt_edge >= mgmt_reset_edge + 2
               && (mgmt_release_edge < 0 || mgmt_edge <= mgmt_release_edge + 1);
    if (mgmt_reset_seen && mgmt_edge >= mgmt_reset_edge + 2) begin
      mgmt_checking = 1'b1;
    end
    if (mgmt_checking) begin
      checks++;
      if (!known(reg_ack)) begin
        report(7, $sformatf("is %b", reg_ack), where);
      end else if (reg_ack !== 1'b0 && in_reset) begin
        report(7, "is 1 where it must be 0 in reset", where);
      end
    end
    check_data(13, reg_ack, 320'(reg_rdata), where);
  end

  // Fabric stop: a credit back 6 cycles after each request, and every read or
  // atomic answered 20 cycles later. Reads are answered with an access fault,
  // so a walk ends without a directory in memory.
  localparam int RESPONSE_SLOTS = 32;
  logic [15:0] credit_pipe = '0;
  int response_due [RESPONSE_SLOTS];
  logic [7:0] response_tag [RESPONSE_SLOTS];
  logic [1:0] response_status [RESPONSE_SLOTS];
  int fabric_requests = 0;
  int contexts = 0;
  int feedthrough_words = 0;

  initial begin
    for (int slot = 0; slot < RESPONSE_SLOTS; slot++) begin
      response_due[slot] = -1;
    end
  end

  always @(negedge clk) begin
    if (xlt_ctx_valid === 1'b1 && xlt_ctx_ready === 1'b1) begin
      contexts++;
    end
    if (fab_ft_valid === 1'b1) begin
      feedthrough_words++;
    end
    if (fab_req_valid === 1'b1) begin
      fabric_requests++;
      credit_pipe[5] = 1'b1;
      if (fab_req_data[1:0] != 2'd2) begin
        for (int slot = 0; slot < RESPONSE_SLOTS; slot++) begin
          if (response_due[slot] < 0) begin
            response_due[slot] = core_edge + 20;
            response_tag[slot] = fab_req_data[9:2];
            response_status[slot] = fab_req_data[1:0] == 2'd0 ? 2'd1 : 2'd0;
            break;
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    #0.1;
    fab_req_credit = credit_pipe[0];
    credit_pipe = credit_pipe >> 1;
    fab_rsp_valid = 1'b0;
    fab_rsp_tag = '0;
    fab_rsp_status = '0;
    for (int slot = 0; slot < RESPONSE_SLOTS; slot++) begin
      if (response_due[slot] >= 0 && response_due[slot] <= core_edge) begin
        fab_rsp_valid = 1'b1;
        fab_rsp_tag = response_tag[slot];
        fab_rsp_status = response_status[slot];
        response_due[slot] = -1;
        break;
      end
    end
  end

  // End of the run
  task automatic finish_run();
    string names;
    names = "";
    for (int index = 0; index < OUTPUTS; index++) begin
      if (failures[index] != 0) begin
        names = {names, " ", output_name[index]};
      end
    end
    $display("X-RESET checks %0d, contexts %0d, fabric requests %0d, feedthrough words %0d",
             checks, contexts, fabric_requests, feedthrough_words);
    if (errors == 0) begin
      $display("X-RESET PASS: no control output unknown after reset");
    end else begin
      $display("X-RESET FAIL: %0d failed checks, outputs:%s", errors, names);
    end
    $finish;
  endtask

  task automatic timeout(input string what);
    $display("X-RESET ERROR: time-out waiting for %s at %0.3f ns", what, $realtime);
    errors++;
    finish_run();
  endtask

  // Stimulus steps
  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  task automatic mgmt_cycles(input int count);
    repeat (count) @(posedge mgmt_clk);
    #0.1;
  endtask

  task automatic core_reset();
    core_cycles(1);
    rst_n = 1'b0;
    core_cycles(RESET_CYCLES);
    rst_n = 1'b1;
  endtask

  task automatic mgmt_reset();
    mgmt_cycles(1);
    mgmt_rst_n = 1'b0;
    mgmt_cycles(RESET_CYCLES);
    mgmt_rst_n = 1'b1;
  endtask

  task automatic register_access(input bit write, input logic [11:0] address, input logic [63:0] data);
    int waited;
    mgmt_cycles(1);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      mgmt_cycles(1);
      waited++;
      if (waited > MGMT_TIMEOUT) timeout("reg_ack to rise");
    end
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      mgmt_cycles(1);
      waited++;
      if (waited > MGMT_TIMEOUT) timeout("reg_ack to fall");
    end
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  endtask

  // Read header: [5:0] tag, [29:6] device ID, [115:54] address bits 63:2
  task automatic send_header(input logic [5:0] tag, input logic [23:0] device_id);
    int waited;
    bit accepted;
    agg_hdr_data = '0;
    agg_hdr_data[5:0] = tag;
    agg_hdr_data[29:6] = device_id;
    agg_hdr_data[115:54] = 62'h0000_1000 + tag;
    agg_hdr_valid = 1'b1;
    waited = 0;
    accepted = 1'b0;
    while (!accepted) begin
      @(negedge clk);
      accepted = agg_hdr_ready === 1'b1;
      core_cycles(1);
      waited++;
      if (waited > CORE_TIMEOUT) timeout("agg_hdr_ready");
    end
    agg_hdr_valid = 1'b0;
    agg_hdr_data = '0;
  endtask

  task automatic wait_contexts(input int count);
    int waited;
    waited = 0;
    while (contexts < count) begin
      core_cycles(1);
      waited++;
      if (waited > CORE_TIMEOUT) timeout("xlt_ctx_valid");
    end
  endtask

  localparam logic [11:0] REG_CAPS = 12'h000;
  localparam logic [11:0] REG_DDTP = 12'h008;
  localparam logic [11:0] REG_INVAL = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h028;

  initial begin
    // Both resets from time 0, each for RESET_CYCLES of its own clock. At
    // power-on the core reset also waits for management edge M+3.
    fork
      begin
        core_cycles(RESET_CYCLES);
        wait (mgmt_reset_seen && mgmt_edge > mgmt_reset_edge + 3);
        core_cycles(1);
        rst_n = 1'b1;
      end
      begin
        mgmt_cycles(RESET_CYCLES);
        mgmt_rst_n = 1'b1;
      end
    join
    core_cycles(20);

    // Register reads
    register_access(1'b0, REG_CAPS, '0);
    register_access(1'b0, REG_STATUS, '0);

    // One-level directory, one header that walks and faults on the fabric read
    register_access(1'b1, REG_DDTP, {18'd0, 36'h80, 6'd0, 4'd2});
    register_access(1'b1, REG_INVAL, 64'd1);
    send_header(6'd1, 24'd3);
    wait_contexts(1);

    // Feedthrough words
    core_cycles(1);
    xlt_ft_valid = 1'b1;
    xlt_ft_data = {28{4'ha}};
    core_cycles(3);
    xlt_ft_valid = 1'b0;
    xlt_ft_data = '0;

    // Bare mode, four headers back to back
    register_access(1'b1, REG_DDTP, 64'd1);
    register_access(1'b1, REG_INVAL, 64'd1);
    for (int tag = 2; tag < 6; tag++) begin
      send_header(6'(tag), 24'(tag));
    end
    wait_contexts(5);
    core_cycles(20);

    // Core reset alone, then management reset alone
    core_reset();
    core_cycles(20);
    register_access(1'b0, REG_CAPS, '0);
    mgmt_reset();
    mgmt_cycles(10);
    register_access(1'b0, REG_CAPS, '0);
    core_cycles(20);

    if (feedthrough_words != 3) begin
      $display("X-RESET ERROR: %0d feedthrough words seen, 3 sent", feedthrough_words);
      errors++;
    end
    finish_run();
  end

endmodule
