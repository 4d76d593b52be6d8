// Register port: management side, core side and the synchronizers between them
module reg_port
  import iommu_ctx_msi_pkg::*;
#(
  parameter int MRIF_TRACKER_ENTRIES = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic mgmt_clk,
  input  logic mgmt_rst_n,
  input  logic scan_en,

  // Register port pins
  input  logic reg_req,
  input  logic reg_write,
  input  logic [REG_ADDR_W-1:0] reg_addr,
  input  logic [REG_DATA_W-1:0] reg_wdata,
  output logic reg_ack,
  output logic [REG_DATA_W-1:0] reg_rdata,

  // Device directory
  output logic [3:0] ddtp_mode,
  output logic [PPN_W-1:0] ddtp_ppn,

  // Invalidation
  output logic inval_valid,
  output logic [3:0] inval_op,
  output logic [DID_W-1:0] inval_device_id,
  output logic [PID_W-1:0] inval_process_id,
  output logic [PTE_ADDR_W-1:0] inval_pte_addr,
  input  logic inval_grant,
  input  logic inval_tags_done,
  input  logic [FSR_TABLE_DEPTH-1:0] fsr_live,
  output logic mrif_drain_mark,
  input  logic mrif_drained,
  input  logic msi_drained,

  // Fault records
  input  logic pte_fault_valid,
  input  logic [CAUSE_W-1:0] pte_fault_cause,
  input  logic [DID_W-1:0] pte_fault_device_id,
  input  logic queue_fault_valid,
  input  logic [CAUSE_W-1:0] queue_fault_cause,
  input  logic [DID_W-1:0] queue_fault_device_id,
  input  logic tracker_fault_valid,
  input  logic [CAUSE_W-1:0] tracker_fault_cause,
  input  logic [DID_W-1:0] tracker_fault_device_id,

  // Status
  input  logic [3:0] walks_busy,
  input  logic [6:0] mrif_queue_count,
  input  logic [4:0] tracker_busy
);

  logic mgmt_req;
  logic mgmt_write;
  logic [REG_ADDR_W-1:0] mgmt_addr;
  logic [47:0] mgmt_wdata;
  logic mgmt_req_sync;
  logic mgmt_running_sync;
  logic core_ack;
  logic core_ack_sync;
  logic core_running_sync;
  logic [47:0] core_rdata;

  reg_port_mgmt u_mgmt (
    .mgmt_clk(mgmt_clk),
    .mgmt_rst_n(mgmt_rst_n),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .mgmt_req(mgmt_req),
    .mgmt_write(mgmt_write),
    .mgmt_addr(mgmt_addr),
    .mgmt_wdata(mgmt_wdata),
    .core_ack_sync(core_ack_sync),
    .core_running_sync(core_running_sync),
    .core_rdata(core_rdata)
  );

  // Core reset register
  logic core_rst_n;

  reset_stage u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n(core_rst_n)
  );

  // Each side's reset state is registered in its own domain before it crosses,
  // so that the crossing starts at a flop beside its synchronizer and not at the
  // end of a reset tree.
  logic core_running;
  logic mgmt_running;

  always_ff @(posedge clk) begin
    core_running <= core_rst_n;
  end

  always_ff @(posedge mgmt_clk) begin
    mgmt_running <= mgmt_rst_n;
  end

  // Into the core domain
  sync_2ff u_req_sync (
    .clk(clk),
    .d(mgmt_req),
    .q(mgmt_req_sync)
  );

  sync_2ff u_mgmt_running_sync (
    .clk(clk),
    .d(mgmt_running),
    .q(mgmt_running_sync)
  );

  // Into the management domain
  sync_2ff u_ack_sync (
    .clk(mgmt_clk),
    .d(core_ack),
    .q(core_ack_sync)
  );

  sync_2ff u_core_running_sync (
    .clk(mgmt_clk),
    .d(core_running),
    .q(core_running_sync)
  );

  reg_port_core #(
    .MRIF_TRACKER_ENTRIES(MRIF_TRACKER_ENTRIES)
  ) u_core (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .mgmt_req_sync(mgmt_req_sync),
    .mgmt_running_sync(mgmt_running_sync),
    .mgmt_write(mgmt_write),
    .mgmt_addr(mgmt_addr),
    .mgmt_wdata(mgmt_wdata),
    .core_ack(core_ack),
    .core_rdata(core_rdata),
    .ddtp_mode(ddtp_mode),
    .ddtp_ppn(ddtp_ppn),
    .inval_valid(inval_valid),
    .inval_op(inval_op),
    .inval_device_id(inval_device_id),
    .inval_process_id(inval_process_id),
    .inval_pte_addr(inval_pte_addr),
    .inval_grant(inval_grant),
    .inval_tags_done(inval_tags_done),
    .fsr_live(fsr_live),
    .mrif_drain_mark(mrif_drain_mark),
    .mrif_drained(mrif_drained),
    .msi_drained(msi_drained),
    .pte_fault_valid(pte_fault_valid),
    .pte_fault_cause(pte_fault_cause),
    .pte_fault_device_id(pte_fault_device_id),
    .queue_fault_valid(queue_fault_valid),
    .queue_fault_cause(queue_fault_cause),
    .queue_fault_device_id(queue_fault_device_id),
    .tracker_fault_valid(tracker_fault_valid),
    .tracker_fault_cause(tracker_fault_cause),
    .tracker_fault_device_id(tracker_fault_device_id),
    .walks_busy(walks_busy),
    .mrif_queue_count(mrif_queue_count),
    .tracker_busy(tracker_busy)
  );

endmodule
