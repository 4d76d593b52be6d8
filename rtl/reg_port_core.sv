// Core side of the register port. It performs each access that the management
// side requests, holds the registers, and sequences an invalidation: the request
// to the ingress, then at edge 12 after the grant a snapshot of the live candidate
// entries and a drain mark to the MRIF units and the fabric port, then the wait
// until all of them are done.
module reg_port_core
  import iommu_ctx_msi_pkg::*;
#(
  parameter int MRIF_TRACKER_ENTRIES = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Crossing from the management side
  input  logic mgmt_req_sync,
  input  logic mgmt_running_sync,
  input  logic mgmt_write,
  input  logic [REG_ADDR_W-1:0] mgmt_addr,
  input  logic [47:0] mgmt_wdata,
  output logic core_ack,
  output logic [47:0] core_rdata,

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

  typedef enum logic [2:0] {
    IDLE = 3'd0,
    INV_GRANT = 3'd1,
    INV_COUNT = 3'd2,
    INV_DRAIN = 3'd3,
    ACK = 3'd4
  } access_state_t;

  // Edge after the grant at which every earlier MSI has reached the MRIF units
  localparam logic [3:0] DRAIN_EDGE = 4'd12;
  localparam logic [7:0] VERSION = 8'h10;

  access_state_t state;
  logic [31:0] fault_count;
  logic [1:0] new_faults;
  logic [31:0] count_base;
  logic record_valid;
  logic [CAUSE_W-1:0] record_cause;
  logic [DID_W-1:0] record_device_id;
  logic start;
  logic complete;
  logic req_dropped;
  logic [3:0] edge_count;
  logic tags_seen;
  logic [2:0] drain_settle;
  logic msi_drained_q;
  logic [FSR_TABLE_DEPTH-1:0] fsr_pending;
  logic ack_q;

  assign start = rst_n && state == IDLE && mgmt_req_sync && mgmt_running_sync;

  // Address decode
  logic write_ddtp;
  logic write_inval;
  logic write_fault_count;
  logic ddtp_legal;

  assign write_ddtp = start && mgmt_write && mgmt_addr == REG_DDTP;
  assign write_inval = start && mgmt_write && mgmt_addr == REG_INVAL && mgmt_wdata[3:0] <= INV_PTE_ALL;
  assign write_fault_count = start && mgmt_write && mgmt_addr == REG_FAULT_COUNT;
  assign ddtp_legal = mgmt_wdata[3:0] <= DDTP_3LVL;

  // Invalidation done: snapshot entries freed, MRIF units and interrupt-file writes drained, tags clear
  assign complete = state == INV_DRAIN && drain_settle == '0 && fsr_pending == '0 && mrif_drained && msi_drained_q
                    && tags_seen;

  // Registered again on arrival, because the fabric port is at the far end of the die
  always_ff @(posedge clk) begin
    msi_drained_q <= msi_drained;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ack_q <= 1'b0;
      inval_valid <= 1'b0;
      mrif_drain_mark <= 1'b0;
      req_dropped <= 1'b0;
      edge_count <= '0;
      tags_seen <= 1'b0;
      drain_settle <= '0;
      fsr_pending <= '0;
    end else begin
      mrif_drain_mark <= 1'b0;
      if (!mgmt_req_sync) begin
        req_dropped <= 1'b1;
      end
      if (inval_tags_done) begin
        tags_seen <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (start) begin
            req_dropped <= 1'b0;
            if (write_inval) begin
              inval_valid <= 1'b1;
              state <= INV_GRANT;
            end else begin
              ack_q <= 1'b1;
              state <= ACK;
            end
          end
        end
        INV_GRANT: begin
          if (inval_grant) begin
            inval_valid <= 1'b0;
            edge_count <= 4'd1;
            tags_seen <= inval_tags_done;
            state <= INV_COUNT;
          end
        end
        INV_COUNT: begin
          edge_count <= edge_count + 4'd1;
          if (edge_count == DRAIN_EDGE) begin
            fsr_pending <= fsr_live;
            mrif_drain_mark <= 1'b1;
            drain_settle <= 3'b111;
            state <= INV_DRAIN;
          end
        end
        INV_DRAIN: begin
          // mrif_drained reflects the mark two cycles after the pulse, msi_drained_q three
          drain_settle <= drain_settle >> 1;
          fsr_pending <= fsr_pending & fsr_live;
          if (complete) begin
            if (mgmt_req_sync && !req_dropped) begin
              ack_q <= 1'b1;
              state <= ACK;
            end else begin
              state <= IDLE;
            end
          end
        end
        ACK: begin
          if (!mgmt_req_sync) begin
            ack_q <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign core_ack = ack_q;

  // Read data. It is loaded when the core first takes a request and then held
  // until that request falls, which the management side does when it takes the
  // data. Neither the data nor the loaded flag is reset: after a core reset too
  // short for the management side to see, the core takes the same request again,
  // and a reload then could change the data while they are captured.
  // Bits 62:46 of every register read 0, so bit 63 is sent in bit 47.
  logic [47:0] read_value;
  logic rdata_loaded;
  logic rdata_gclk;

  always_ff @(posedge clk) begin
    if (!mgmt_req_sync) begin
      rdata_loaded <= 1'b0;
    end else if (start) begin
      rdata_loaded <= 1'b1;
    end
  end

  always_comb begin
    read_value = '0;
    if (!mgmt_write) begin
      case (mgmt_addr)
        REG_CAPS: read_value = {24'd0, 8'(FAB_CREDITS), 8'(MRIF_TRACKER_ENTRIES), VERSION};
        REG_DDTP: read_value = {2'd0, ddtp_ppn, 6'd0, ddtp_mode};
        REG_FAULT_COUNT: read_value = {16'd0, fault_count};
        REG_FAULT_RECORD: read_value = {record_valid, 11'd0, record_device_id, record_cause};
        REG_STATUS: read_value = {32'd0, tracker_busy, mrif_queue_count, walks_busy};
        default: read_value = '0;
      endcase
    end
  end

  clock_gate u_rdata_gate (
    .clk(clk),
    .enable(start && !rdata_loaded),
    .scan_en(scan_en),
    .gclk(rdata_gclk)
  );

  always_ff @(posedge rdata_gclk) begin
    core_rdata <= read_value;
  end

  // DDTP, where a write of an unsupported mode is ignored
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ddtp_mode <= DDTP_OFF;
      ddtp_ppn <= '0;
    end else if (write_ddtp && ddtp_legal) begin
      ddtp_mode <= mgmt_wdata[3:0];
      ddtp_ppn <= mgmt_wdata[45:10];
    end
  end

  // INVAL fields, held until the grant
  logic [3:0] inval_op_q;
  logic [43:0] inval_key_q;
  logic inval_gclk;

  clock_gate u_inval_gate (
    .clk(clk),
    .enable(write_inval),
    .scan_en(scan_en),
    .gclk(inval_gclk)
  );

  always_ff @(posedge inval_gclk) begin
    inval_op_q <= mgmt_wdata[3:0];
    inval_key_q <= mgmt_wdata[47:4];
  end

  assign inval_op = inval_op_q;
  assign inval_device_id = inval_key_q[23:0];
  assign inval_process_id = inval_key_q[43:24];
  assign inval_pte_addr = inval_key_q;

  // Fault count and latest record

  // The clear is applied a cycle late, well before the acknowledge can cross
  logic clear_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_count <= 1'b0;
    end else begin
      clear_count <= write_fault_count;
    end
  end

  // Carry select: the low nibble adds up to three faults while the upper bits
  // are incremented in parallel, which keeps the 32-bit count shallow
  logic [4:0] low_sum;
  logic [27:0] high_plus_one;
  logic high_all_ones;
  logic [27:0] high_carry;

  assign new_faults = 2'(pte_fault_valid) + 2'(queue_fault_valid) + 2'(tracker_fault_valid);
  assign count_base = clear_count ? 32'd0 : fault_count;
  assign low_sum = {1'b0, count_base[3:0]} + 5'(new_faults);

  // Each carry is its own AND over the bits below it, so it maps to a tree
  for (genvar i = 0; i < 28; i++) begin : g_carry
    assign high_carry[i] = &(count_base[31:4] | ~((28'd1 << i) - 28'd1));
  end

  assign high_plus_one = count_base[31:4] ^ high_carry;
  assign high_all_ones = &count_base[31:4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault_count <= '0;
    end else if (low_sum[4] && high_all_ones) begin
      fault_count <= '1;
    end else if (low_sum[4]) begin
      fault_count <= {high_plus_one, low_sum[3:0]};
    end else begin
      fault_count <= {count_base[31:4], low_sum[3:0]};
    end
  end

  // Faults in one cycle all count, and the record keeps the tracker's ahead of the queue's
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_cause <= '0;
      record_device_id <= '0;
    end else if (tracker_fault_valid) begin
      record_valid <= 1'b1;
      record_cause <= tracker_fault_cause;
      record_device_id <= tracker_fault_device_id;
    end else if (queue_fault_valid) begin
      record_valid <= 1'b1;
      record_cause <= queue_fault_cause;
      record_device_id <= queue_fault_device_id;
    end else if (pte_fault_valid) begin
      record_valid <= 1'b1;
      record_cause <= pte_fault_cause;
      record_device_id <= pte_fault_device_id;
    end
  end

  // Checks are off while the reset pin is low too, since a reset stage can power up high
  // Invariants
  a_one_access: assert property (@(posedge clk) disable iff (!iommu_ctx_msi.rst_n || !rst_n)
    !ack_q || state == ACK);

endmodule
