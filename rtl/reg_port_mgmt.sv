// Management side of the register port, on mgmt_clk
module reg_port_mgmt
  import iommu_ctx_msi_pkg::*;
(
  input  logic mgmt_clk,
  input  logic mgmt_rst_n,
  input  logic scan_en,

  input  logic reg_req,
  input  logic reg_write,
  input  logic [REG_ADDR_W-1:0] reg_addr,
  // No writable field lies above bit 47
  // verilator lint_off UNUSEDSIGNAL
  input  logic [REG_DATA_W-1:0] reg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic reg_ack,
  output logic [REG_DATA_W-1:0] reg_rdata,

  // Crossing to the core side
  output logic mgmt_req,
  output logic mgmt_write,
  output logic [REG_ADDR_W-1:0] mgmt_addr,
  output logic [47:0] mgmt_wdata,
  input  logic core_ack_sync,
  input  logic core_running_sync,
  input  logic [47:0] core_rdata
);

  logic req_q;
  logic req_flag;
  logic ack_q;
  logic capture;
  logic read_done;
  logic data_gclk;

  // One data register serves both ways: it holds the write data while the
  // request flag is up, and takes the read data when the access completes.
  // Read data bit 63 travels in bit 47, since bits 62:46 always read 0.
  assign capture = mgmt_rst_n && !req_flag && !ack_q;
  assign read_done = req_flag && core_running_sync && core_ack_sync && !mgmt_write;

  clock_gate u_data_gate (
    .clk(mgmt_clk),
    .enable(capture || read_done),
    .scan_en(scan_en),
    .gclk(data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    if (capture) begin
      mgmt_write <= reg_write;
      mgmt_addr <= reg_addr;
      mgmt_wdata <= reg_wdata[47:0];
    end else begin
      mgmt_wdata <= core_rdata;
    end
  end

  // Handshake. A core reset withdraws the flag, and the access is repeated once
  // the core runs again and its acknowledge has fallen.
  always_ff @(posedge mgmt_clk) begin
    if (!mgmt_rst_n) begin
      req_q <= 1'b0;
      req_flag <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      req_q <= reg_req;
      if (ack_q) begin
        if (!req_q) begin
          ack_q <= 1'b0;
        end
      end else if (req_flag) begin
        if (!core_running_sync) begin
          req_flag <= 1'b0;
        end else if (core_ack_sync) begin
          req_flag <= 1'b0;
          ack_q <= 1'b1;
        end
      end else if (req_q && !core_ack_sync && core_running_sync) begin
        req_flag <= 1'b1;
      end
    end
  end

  assign mgmt_req = req_flag;
  assign reg_ack = ack_q;

  assign reg_rdata = (ack_q && !mgmt_write) ? {mgmt_wdata[47], 16'd0, mgmt_wdata[46:0]} : '0;

endmodule
