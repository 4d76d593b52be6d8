// Context-cache and MSI translation unit of one I/O complex
module iommu_ctx_msi
  import iommu_ctx_msi_pkg::*;
#(
  parameter int MRIF_TRACKER_ENTRIES = 8
) (
  // Clocks, resets, scan
  input  logic clk,
  input  logic mgmt_clk,
  input  logic rst_n,
  input  logic mgmt_rst_n,
  input  logic scan_en,
  // Scan chains are stitched by the flow, so the RTL leaves scan_in open
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] scan_out,

  // West: aggregator headers
  input  logic agg_hdr_valid,
  output logic agg_hdr_ready,
  input  logic [HDR_W-1:0] agg_hdr_data,

  // North: translation block
  output logic xlt_ctx_valid,
  input  logic xlt_ctx_ready,
  output logic [CTX_W-1:0] xlt_ctx_data,
  input  logic xlt_fsr_valid,
  output logic xlt_fsr_ready,
  input  logic [FSR_W-1:0] xlt_fsr_data,
  output logic xlt_gst_req_valid,
  input  logic xlt_gst_req_ready,
  output logic [GST_W-1:0] xlt_gst_req_data,
  input  logic xlt_gst_rsp_valid,
  output logic xlt_gst_rsp_ready,
  input  logic [GST_W-1:0] xlt_gst_rsp_data,
  input  logic xlt_ft_valid,
  input  logic [FT_W-1:0] xlt_ft_data,

  // East: fabric stop
  output logic fab_req_valid,
  output logic [FAB_REQ_W-1:0] fab_req_data,
  input  logic fab_req_credit,
  input  logic fab_rsp_valid,
  input  logic [7:0] fab_rsp_tag,
  input  logic [1:0] fab_rsp_status,
  input  logic [FAB_RSP_W-1:0] fab_rsp_data,
  output logic fab_ft_valid,
  output logic [FT_W-1:0] fab_ft_data,

  // South: register port
  input  logic reg_req,
  input  logic reg_write,
  input  logic [REG_ADDR_W-1:0] reg_addr,
  input  logic [REG_DATA_W-1:0] reg_wdata,
  output logic reg_ack,
  output logic [REG_DATA_W-1:0] reg_rdata
);

  // Reset synchronizers. Every unit takes core_rst_n into its own reset_stage
  // flops, one for each group of reset flops, placed beside that group.
  logic core_rst_n;
  logic mgmt_core_rst_n;

  reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n_pin(rst_n),
    .rst_n(core_rst_n)
  );

  reset_sync u_mgmt_reset_sync (
    .clk(mgmt_clk),
    .rst_n_pin(mgmt_rst_n),
    .rst_n(mgmt_core_rst_n)
  );

  // The flow stitches the chains after placement
  assign scan_out = '0;

  // Register port outputs
  logic [3:0] ddtp_mode;
  logic [PPN_W-1:0] ddtp_ppn;
  logic inval_valid;
  logic [3:0] inval_op;
  logic [DID_W-1:0] inval_device_id;
  logic [PID_W-1:0] inval_process_id;
  logic [PTE_ADDR_W-1:0] inval_pte_addr;
  logic inval_grant;
  logic inval_tags_done;
  logic mrif_drain_mark;
  logic mrif_drained;
  logic msi_drained;

  // Walker
  logic ctx_walk_valid;
  logic ctx_walk_kind;
  logic [DID_W-1:0] ctx_walk_device_id;
  logic [PID_W-1:0] ctx_walk_process_id;
  logic [255:0] ctx_walk_dc;
  logic pte_walk_valid;
  logic [PTE_ADDR_W-1:0] pte_walk_addr;
  logic walk_done_valid;
  logic [1:0] walk_done_kind;
  logic [DID_W-1:0] walk_done_device_id;
  logic [PID_W-1:0] walk_done_process_id;
  logic [PTE_ADDR_W-1:0] walk_done_pte_addr;
  logic walk_done_fault;
  logic [CAUSE_W-1:0] walk_done_cause;
  logic fill_valid;
  logic [1:0] fill_kind;
  logic [DID_W-1:0] fill_device_id;
  logic [PID_W-1:0] fill_process_id;
  logic [PTE_ADDR_W-1:0] fill_pte_addr;
  logic [255:0] fill_data;
  logic fill_grant;
  logic [3:0] walks_busy;
  logic gst_beat_valid;
  logic [GST_W-1:0] gst_beat_data;
  logic gst_beat_last;
  logic gst_beat_ready;

  // Fabric port
  logic walker_req_valid;
  logic [FAB_REQ_W-1:0] walker_req;
  logic walker_req_ready;
  logic walker_rsp_valid;
  logic [3:0] walker_rsp_tag;
  logic walker_read_sent;
  logic [3:0] walker_sent_tag;
  logic [1:0] walker_rsp_status;
  logic [FAB_RSP_W-1:0] walker_rsp_data;
  logic tracker_req_valid;
  logic [FAB_REQ_W-1:0] tracker_req;
  logic tracker_req_ready;
  logic tracker_rsp_valid;
  logic [4:0] tracker_rsp_entry;
  logic [1:0] tracker_rsp_status;
  logic msi_write_valid;
  logic [FAB_REQ_W-1:0] msi_write_req;
  logic [3:0] msi_fifo_count;

  // MRIF queue and tracker
  logic mrif_msi_valid;
  logic [PTE_ADDR_W-1:0] mrif_msi_pte_addr;
  logic [IDENTITY_W-1:0] mrif_msi_identity;
  logic [38:0] mrif_msi_mrif_addr;
  logic [PPN_W-1:0] mrif_msi_nppn;
  logic [IDENTITY_W-1:0] mrif_msi_nid;
  logic [DID_W-1:0] mrif_msi_device_id;
  logic [6:0] mrif_queue_count;
  logic relookup_valid;
  logic [1:0] relookup_slot;
  logic [PTE_ADDR_W-1:0] relookup_pte_addr;
  logic [IDENTITY_W-1:0] relookup_identity;
  logic relookup_grant;
  logic relookup_done_valid;
  logic [1:0] relookup_done_slot;
  logic relookup_done_hit;
  logic [1:0] relookup_done_mode;
  logic [CAUSE_W-1:0] relookup_done_cause;
  logic [38:0] relookup_done_mrif_addr;
  logic [PPN_W-1:0] relookup_done_nppn;
  logic [IDENTITY_W-1:0] relookup_done_nid;
  logic tracker_alloc_valid;
  logic [38:0] tracker_alloc_mrif_addr;
  logic [IDENTITY_W-1:0] tracker_alloc_identity;
  logic [PPN_W-1:0] tracker_alloc_nppn;
  logic [IDENTITY_W-1:0] tracker_alloc_nid;
  logic [DID_W-1:0] tracker_alloc_device_id;
  logic tracker_alloc_mark;
  logic tracker_alloc_ready;
  logic tracker_drained;
  logic [4:0] tracker_busy;

  // Fault records
  logic pte_fault_valid;
  logic [CAUSE_W-1:0] pte_fault_cause;
  logic [DID_W-1:0] pte_fault_device_id;
  logic queue_fault_valid;
  logic [CAUSE_W-1:0] queue_fault_cause;
  logic [DID_W-1:0] queue_fault_device_id;
  logic tracker_fault_valid;
  logic [CAUSE_W-1:0] tracker_fault_cause;
  logic [DID_W-1:0] tracker_fault_device_id;

  // Slot pipeline
  logic slot_header;
  logic slot_fsr;
  logic slot_relookup;
  logic slot_fill;
  logic slot_inval;
  logic slot_replay;
  logic [HDR_W-1:0] slot_data;
  logic [3:0] slot_miss_index;
  logic slot_fault;
  logic slot_pte_fault;
  logic [CAUSE_W-1:0] slot_cause;
  logic [4:0] slot_hold;
  logic [255:0] fill_station;
  logic dc_hit;
  logic [255:0] dc_word;
  logic dc_pdtv;
  logic dc_dpe;
  logic dc_fsc_bare;
  logic dc_msi_flat;
  logic pc_hit;
  logic [127:0] pc_word;
  logic [DID_W-1:0] order_device_id;
  logic order_replay;
  logic [3:0] order_index;
  logic [MISS_BUFFER_DEPTH-1:0] order_behind;
  logic [MISS_BUFFER_DEPTH-1:0] order_match;
  logic [MISS_BUFFER_DEPTH-1:0] order_unmarked;
  logic [MISS_BUFFER_DEPTH-1:0] order_older;
  logic ctx_event_valid;
  logic ctx_event_wait;
  logic [1:0] ctx_event_key;
  logic [3:0] ctx_event_index;
  logic [MISS_BUFFER_DEPTH-1:0] ctx_event_blockers;
  logic ctx_event_candidate;
  logic ctx_event_north;
  logic ctx_event_held;
  logic pte_event_valid;
  logic pte_event_wait;
  logic [3:0] pte_event_index;
  logic [PTE_ADDR_W-1:0] pte_event_addr;
  logic pte_event_behind;
  logic pte_event_join;
  logic pte_event_msi;
  logic [1:0] release_ctx;
  logic release_fifo_early;
  logic release_queue_early;
  logic release_candidate;
  logic release_fifo_late;
  logic release_queue_late;
  logic s3_fsr;
  logic [3:0] s3_fsr_index;
  logic s4_fsr;
  logic s4_relookup;
  logic s4_fill;
  logic s4_inval;
  logic s4_replay;
  logic [HDR_W-1:0] s4_data;
  logic [3:0] s4_miss_index;
  logic s4_pte_fault;
  logic [CAUSE_W-1:0] s4_cause;
  logic [4:0] s4_hold;
  logic s4_direct;
  logic s4_candidate;
  logic [MSI_MASK_W-1:0] s4_msi_mask;
  logic [MSI_MASK_W-1:0] s4_msi_pattern;
  logic [PPN_W-1:0] s4_msiptp_ppn;
  logic direct_in_window;
  logic [3:0] candidate_free_index;
  logic [4:0] candidate_count;
  logic [FSR_TABLE_DEPTH-1:0] fsr_live;
  logic candidate_done_valid;
  logic [3:0] candidate_done_index;
  logic p5_msi;
  logic p5_relookup;
  logic p5_fill;
  logic p5_inval;
  logic [MSI_MASK_W-1:0] p5_file_number;
  logic [PPN_W-1:0] p5_ppn;
  logic [PTE_ADDR_W-1:0] p5_pte_addr;
  logic [31:0] p5_wdata;
  logic [9:0] p5_offset;
  logic [DID_W-1:0] p5_device_id;
  logic [3:0] p5_miss_index;
  logic p5_fsr;
  logic [3:0] p5_fsr_index;
  logic p5_fault;
  logic [CAUSE_W-1:0] p5_cause;
  logic [4:0] p5_hold;
  logic [1:0] p5_relookup_slot;
  logic [3:0] p5_inval_op;

  // Units
  ingress u_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .agg_hdr_valid(agg_hdr_valid),
    .agg_hdr_ready(agg_hdr_ready),
    .agg_hdr_data(agg_hdr_data),
    .xlt_fsr_valid(xlt_fsr_valid),
    .xlt_fsr_ready(xlt_fsr_ready),
    .xlt_fsr_data(xlt_fsr_data),
    .fill_valid(fill_valid),
    .fill_kind(fill_kind),
    .fill_device_id(fill_device_id),
    .fill_process_id(fill_process_id),
    .fill_pte_addr(fill_pte_addr),
    .fill_data(fill_data),
    .fill_grant(fill_grant),
    .walk_done_valid(walk_done_valid),
    .walk_done_kind(walk_done_kind),
    .walk_done_device_id(walk_done_device_id),
    .walk_done_process_id(walk_done_process_id),
    .walk_done_pte_addr(walk_done_pte_addr),
    .walk_done_fault(walk_done_fault),
    .walk_done_cause(walk_done_cause),
    .inval_valid(inval_valid),
    .inval_op(inval_op),
    .inval_device_id(inval_device_id),
    .inval_process_id(inval_process_id),
    .inval_pte_addr(inval_pte_addr),
    .inval_grant(inval_grant),
    .relookup_valid(relookup_valid),
    .relookup_slot(relookup_slot),
    .relookup_pte_addr(relookup_pte_addr),
    .relookup_identity(relookup_identity),
    .relookup_grant(relookup_grant),
    .msi_fifo_count(msi_fifo_count),
    .mrif_queue_count(mrif_queue_count),
    .candidate_count(candidate_count),
    .release_ctx(release_ctx),
    .release_fifo_early(release_fifo_early),
    .release_queue_early(release_queue_early),
    .release_candidate(release_candidate),
    .release_fifo_late(release_fifo_late),
    .release_queue_late(release_queue_late),
    .slot_header(slot_header),
    .slot_fsr(slot_fsr),
    .slot_relookup(slot_relookup),
    .slot_fill(slot_fill),
    .slot_inval(slot_inval),
    .slot_replay(slot_replay),
    .slot_data(slot_data),
    .slot_miss_index(slot_miss_index),
    .slot_fault(slot_fault),
    .slot_pte_fault(slot_pte_fault),
    .slot_cause(slot_cause),
    .slot_hold(slot_hold),
    .fill_station(fill_station),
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
    .msi_fsr(p5_fsr),
    .msi_device_id(p5_device_id)
  );

  dc_cache u_dc_cache (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .slot_header(slot_header),
    .slot_fill(slot_fill),
    .slot_inval(slot_inval),
    .slot_data(slot_data),
    .fill_station(fill_station),
    .fill_set(fill_device_id[5:0]),
    .dc_hit(dc_hit),
    .dc_word(dc_word),
    .dc_pdtv(dc_pdtv),
    .dc_dpe(dc_dpe),
    .dc_fsc_bare(dc_fsc_bare),
    .dc_msi_flat(dc_msi_flat)
  );

  pc_cache u_pc_cache (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .slot_header(slot_header),
    .slot_fill(slot_fill),
    .slot_inval(slot_inval),
    .slot_data(slot_data),
    .fill_station(fill_station[127:0]),
    .fill_set(fill_process_id[6:0]),
    .pc_hit(pc_hit),
    .pc_word(pc_word)
  );

  lookup u_lookup (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .ddtp_mode(ddtp_mode),
    .slot_header(slot_header),
    .slot_fsr(slot_fsr),
    .slot_relookup(slot_relookup),
    .slot_fill(slot_fill),
    .slot_inval(slot_inval),
    .slot_replay(slot_replay),
    .slot_data(slot_data),
    .slot_miss_index(slot_miss_index),
    .slot_fault(slot_fault),
    .slot_pte_fault(slot_pte_fault),
    .slot_cause(slot_cause),
    .slot_hold(slot_hold),
    .dc_hit(dc_hit),
    .dc_word(dc_word),
    .dc_pdtv(dc_pdtv),
    .dc_dpe(dc_dpe),
    .dc_fsc_bare(dc_fsc_bare),
    .dc_msi_flat(dc_msi_flat),
    .pc_hit(pc_hit),
    .pc_word(pc_word),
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
    .ctx_walk_valid(ctx_walk_valid),
    .ctx_walk_kind(ctx_walk_kind),
    .ctx_walk_device_id(ctx_walk_device_id),
    .ctx_walk_process_id(ctx_walk_process_id),
    .ctx_walk_dc(ctx_walk_dc),
    .s3_fsr(s3_fsr),
    .s3_fsr_index(s3_fsr_index),
    .s4_fsr(s4_fsr),
    .s4_relookup(s4_relookup),
    .s4_fill(s4_fill),
    .s4_inval(s4_inval),
    .s4_replay(s4_replay),
    .s4_data(s4_data),
    .s4_miss_index(s4_miss_index),
    .s4_pte_fault(s4_pte_fault),
    .s4_cause(s4_cause),
    .s4_hold(s4_hold),
    .s4_direct(s4_direct),
    .s4_candidate(s4_candidate),
    .s4_msi_mask(s4_msi_mask),
    .s4_msi_pattern(s4_msi_pattern),
    .s4_msiptp_ppn(s4_msiptp_ppn),
    .direct_in_window(direct_in_window),
    .candidate_free_index(candidate_free_index),
    .xlt_ctx_valid(xlt_ctx_valid),
    .xlt_ctx_ready(xlt_ctx_ready),
    .xlt_ctx_data(xlt_ctx_data),
    .release_ctx(release_ctx)
  );

  msi_check u_msi_check (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .s3_fsr(s3_fsr),
    .s3_fsr_index(s3_fsr_index),
    .s4_fsr(s4_fsr),
    .s4_relookup(s4_relookup),
    .s4_fill(s4_fill),
    .s4_inval(s4_inval),
    .s4_replay(s4_replay),
    .s4_data(s4_data),
    .s4_miss_index(s4_miss_index),
    .s4_pte_fault(s4_pte_fault),
    .s4_cause(s4_cause),
    .s4_hold(s4_hold),
    .s4_direct(s4_direct),
    .s4_candidate(s4_candidate),
    .s4_msi_mask(s4_msi_mask),
    .s4_msi_pattern(s4_msi_pattern),
    .s4_msiptp_ppn(s4_msiptp_ppn),
    .direct_in_window(direct_in_window),
    .candidate_free_index(candidate_free_index),
    .candidate_count(candidate_count),
    .fsr_live(fsr_live),
    .candidate_done_valid(candidate_done_valid),
    .candidate_done_index(candidate_done_index),
    .release_fifo_early(release_fifo_early),
    .release_queue_early(release_queue_early),
    .release_candidate(release_candidate),
    .p5_msi(p5_msi),
    .p5_relookup(p5_relookup),
    .p5_fill(p5_fill),
    .p5_inval(p5_inval),
    .p5_file_number(p5_file_number),
    .p5_ppn(p5_ppn),
    .p5_pte_addr(p5_pte_addr),
    .p5_wdata(p5_wdata),
    .p5_offset(p5_offset),
    .p5_device_id(p5_device_id),
    .p5_miss_index(p5_miss_index),
    .p5_fsr(p5_fsr),
    .p5_fsr_index(p5_fsr_index),
    .p5_fault(p5_fault),
    .p5_cause(p5_cause),
    .p5_hold(p5_hold),
    .p5_relookup_slot(p5_relookup_slot),
    .p5_inval_op(p5_inval_op),
    .xlt_gst_req_valid(xlt_gst_req_valid),
    .xlt_gst_req_ready(xlt_gst_req_ready),
    .xlt_gst_req_data(xlt_gst_req_data),
    .gst_beat_valid(gst_beat_valid),
    .gst_beat_data(gst_beat_data),
    .gst_beat_last(gst_beat_last),
    .gst_beat_ready(gst_beat_ready)
  );

  msi_pte_cache u_msi_pte_cache (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .p5_msi(p5_msi),
    .p5_relookup(p5_relookup),
    .p5_fill(p5_fill),
    .p5_inval(p5_inval),
    .p5_file_number(p5_file_number),
    .p5_ppn(p5_ppn),
    .p5_pte_addr(p5_pte_addr),
    .p5_wdata(p5_wdata),
    .p5_offset(p5_offset),
    .p5_device_id(p5_device_id),
    .p5_miss_index(p5_miss_index),
    .p5_fsr(p5_fsr),
    .p5_fsr_index(p5_fsr_index),
    .p5_fault(p5_fault),
    .p5_cause(p5_cause),
    .p5_hold(p5_hold),
    .p5_relookup_slot(p5_relookup_slot),
    .p5_inval_op(p5_inval_op),
    .fill_station(fill_station[127:0]),
    .pte_walk_valid(pte_walk_valid),
    .pte_walk_addr(pte_walk_addr),
    .pte_event_valid(pte_event_valid),
    .pte_event_wait(pte_event_wait),
    .pte_event_index(pte_event_index),
    .pte_event_addr(pte_event_addr),
    .pte_event_behind(pte_event_behind),
    .pte_event_join(pte_event_join),
    .pte_event_msi(pte_event_msi),
    .msi_write_valid(msi_write_valid),
    .msi_write_req(msi_write_req),
    .mrif_msi_valid(mrif_msi_valid),
    .mrif_msi_pte_addr(mrif_msi_pte_addr),
    .mrif_msi_identity(mrif_msi_identity),
    .mrif_msi_mrif_addr(mrif_msi_mrif_addr),
    .mrif_msi_nppn(mrif_msi_nppn),
    .mrif_msi_nid(mrif_msi_nid),
    .mrif_msi_device_id(mrif_msi_device_id),
    .relookup_done_valid(relookup_done_valid),
    .relookup_done_slot(relookup_done_slot),
    .relookup_done_hit(relookup_done_hit),
    .relookup_done_mode(relookup_done_mode),
    .relookup_done_cause(relookup_done_cause),
    .relookup_done_mrif_addr(relookup_done_mrif_addr),
    .relookup_done_nppn(relookup_done_nppn),
    .relookup_done_nid(relookup_done_nid),
    .pte_fault_valid(pte_fault_valid),
    .pte_fault_cause(pte_fault_cause),
    .pte_fault_device_id(pte_fault_device_id),
    .release_fifo_late(release_fifo_late),
    .release_queue_late(release_queue_late),
    .candidate_done_valid(candidate_done_valid),
    .candidate_done_index(candidate_done_index),
    .inval_tags_done(inval_tags_done)
  );

  walker u_walker (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .ctx_walk_valid(ctx_walk_valid),
    .ctx_walk_kind(ctx_walk_kind),
    .ctx_walk_device_id(ctx_walk_device_id),
    .ctx_walk_process_id(ctx_walk_process_id),
    .ctx_walk_dc(ctx_walk_dc),
    .pte_walk_valid(pte_walk_valid),
    .pte_walk_addr(pte_walk_addr),
    .walk_done_valid(walk_done_valid),
    .walk_done_kind(walk_done_kind),
    .walk_done_device_id(walk_done_device_id),
    .walk_done_process_id(walk_done_process_id),
    .walk_done_pte_addr(walk_done_pte_addr),
    .walk_done_fault(walk_done_fault),
    .walk_done_cause(walk_done_cause),
    .fill_valid(fill_valid),
    .fill_kind(fill_kind),
    .fill_device_id(fill_device_id),
    .fill_process_id(fill_process_id),
    .fill_pte_addr(fill_pte_addr),
    .fill_data(fill_data),
    .fill_grant(fill_grant),
    .walks_busy(walks_busy),
    .ddtp_mode(ddtp_mode),
    .ddtp_ppn(ddtp_ppn),
    .inval_valid(inval_valid),
    .inval_op(inval_op),
    .inval_device_id(inval_device_id),
    .inval_process_id(inval_process_id),
    .inval_pte_addr(inval_pte_addr),
    .inval_grant(inval_grant),
    .walker_req_valid(walker_req_valid),
    .walker_req(walker_req),
    .walker_req_ready(walker_req_ready),
    .walker_rsp_valid(walker_rsp_valid),
    .walker_rsp_tag(walker_rsp_tag),
    .walker_rsp_status(walker_rsp_status),
    .walker_rsp_data(walker_rsp_data),
    .walker_read_sent(walker_read_sent),
    .walker_sent_tag(walker_sent_tag),
    .gst_beat_valid(gst_beat_valid),
    .gst_beat_data(gst_beat_data),
    .gst_beat_last(gst_beat_last),
    .gst_beat_ready(gst_beat_ready),
    .xlt_gst_rsp_valid(xlt_gst_rsp_valid),
    .xlt_gst_rsp_ready(xlt_gst_rsp_ready),
    .xlt_gst_rsp_data(xlt_gst_rsp_data)
  );

  fabric_port u_fabric_port (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .fab_req_valid(fab_req_valid),
    .fab_req_data(fab_req_data),
    .fab_req_credit(fab_req_credit),
    .fab_rsp_valid(fab_rsp_valid),
    .fab_rsp_tag(fab_rsp_tag),
    .fab_rsp_status(fab_rsp_status),
    .fab_rsp_data(fab_rsp_data),
    .msi_write_valid(msi_write_valid),
    .msi_write_req(msi_write_req),
    .msi_fifo_count(msi_fifo_count),
    .tracker_req_valid(tracker_req_valid),
    .tracker_req(tracker_req),
    .tracker_req_ready(tracker_req_ready),
    .tracker_rsp_valid(tracker_rsp_valid),
    .tracker_rsp_entry(tracker_rsp_entry),
    .tracker_rsp_status(tracker_rsp_status),
    .walker_req_valid(walker_req_valid),
    .walker_req(walker_req),
    .walker_req_ready(walker_req_ready),
    .walker_rsp_valid(walker_rsp_valid),
    .walker_rsp_tag(walker_rsp_tag),
    .walker_rsp_status(walker_rsp_status),
    .walker_rsp_data(walker_rsp_data),
    .walker_read_sent(walker_read_sent),
    .walker_sent_tag(walker_sent_tag),
    .drain_mark(mrif_drain_mark),
    .msi_drained(msi_drained),
    /* verilator lint_off PINCONNECTEMPTY */
    .fabric_quiet()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  mrif_queue u_mrif_queue (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .mrif_msi_valid(mrif_msi_valid),
    .mrif_msi_pte_addr(mrif_msi_pte_addr),
    .mrif_msi_identity(mrif_msi_identity),
    .mrif_msi_mrif_addr(mrif_msi_mrif_addr),
    .mrif_msi_nppn(mrif_msi_nppn),
    .mrif_msi_nid(mrif_msi_nid),
    .mrif_msi_device_id(mrif_msi_device_id),
    .mrif_queue_count(mrif_queue_count),
    .relookup_valid(relookup_valid),
    .relookup_slot(relookup_slot),
    .relookup_pte_addr(relookup_pte_addr),
    .relookup_identity(relookup_identity),
    .relookup_grant(relookup_grant),
    .relookup_done_valid(relookup_done_valid),
    .relookup_done_slot(relookup_done_slot),
    .relookup_done_hit(relookup_done_hit),
    .relookup_done_mode(relookup_done_mode),
    .relookup_done_cause(relookup_done_cause),
    .relookup_done_mrif_addr(relookup_done_mrif_addr),
    .relookup_done_nppn(relookup_done_nppn),
    .relookup_done_nid(relookup_done_nid),
    .walk_done_valid(walk_done_valid),
    .walk_done_kind(walk_done_kind),
    .walk_done_pte_addr(walk_done_pte_addr),
    .walk_done_fault(walk_done_fault),
    .walk_done_cause(walk_done_cause),
    .inval_grant(inval_grant),
    .inval_op(inval_op),
    .mrif_drain_mark(mrif_drain_mark),
    .mrif_drained(mrif_drained),
    .queue_fault_valid(queue_fault_valid),
    .queue_fault_cause(queue_fault_cause),
    .queue_fault_device_id(queue_fault_device_id),
    .tracker_alloc_valid(tracker_alloc_valid),
    .tracker_alloc_mrif_addr(tracker_alloc_mrif_addr),
    .tracker_alloc_identity(tracker_alloc_identity),
    .tracker_alloc_nppn(tracker_alloc_nppn),
    .tracker_alloc_nid(tracker_alloc_nid),
    .tracker_alloc_device_id(tracker_alloc_device_id),
    .tracker_alloc_mark(tracker_alloc_mark),
    .tracker_alloc_ready(tracker_alloc_ready),
    .tracker_drained(tracker_drained)
  );

  mrif_tracker #(
    .MRIF_TRACKER_ENTRIES(MRIF_TRACKER_ENTRIES)
  ) u_mrif_tracker (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .tracker_alloc_valid(tracker_alloc_valid),
    .tracker_alloc_mrif_addr(tracker_alloc_mrif_addr),
    .tracker_alloc_identity(tracker_alloc_identity),
    .tracker_alloc_nppn(tracker_alloc_nppn),
    .tracker_alloc_nid(tracker_alloc_nid),
    .tracker_alloc_device_id(tracker_alloc_device_id),
    .tracker_alloc_mark(tracker_alloc_mark),
    .tracker_alloc_ready(tracker_alloc_ready),
    .tracker_drained(tracker_drained),
    .tracker_busy(tracker_busy),
    .tracker_req_valid(tracker_req_valid),
    .tracker_req(tracker_req),
    .tracker_req_ready(tracker_req_ready),
    .tracker_rsp_valid(tracker_rsp_valid),
    .tracker_rsp_entry(tracker_rsp_entry),
    .tracker_rsp_status(tracker_rsp_status),
    .mrif_drain_mark(mrif_drain_mark),
    .tracker_fault_valid(tracker_fault_valid),
    .tracker_fault_cause(tracker_fault_cause),
    .tracker_fault_device_id(tracker_fault_device_id)
  );

  reg_port #(
    .MRIF_TRACKER_ENTRIES(MRIF_TRACKER_ENTRIES)
  ) u_reg_port (
    .clk(clk),
    .rst_n(core_rst_n),
    .mgmt_clk(mgmt_clk),
    .mgmt_rst_n(mgmt_core_rst_n),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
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

  feedthrough u_feedthrough (
    .clk(clk),
    .xlt_ft_valid(xlt_ft_valid),
    .xlt_ft_data(xlt_ft_data),
    .fab_ft_valid(fab_ft_valid),
    .fab_ft_data(fab_ft_data)
  );

endmodule
