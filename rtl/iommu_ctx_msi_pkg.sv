// Field maps, codes and sizes shared by the units of iommu_ctx_msi
package iommu_ctx_msi_pkg;

  // Widths of the external channels
  localparam int HDR_W = 148;
  localparam int CTX_W = 320;
  localparam int FSR_W = 128;
  localparam int GST_W = 64;
  localparam int FT_W = 112;
  localparam int FAB_REQ_W = 128;
  localparam int FAB_RSP_W = 256;
  localparam int REG_ADDR_W = 12;
  localparam int REG_DATA_W = 64;

  // Address and identifier widths
  localparam int PA_W = 48;
  localparam int PPN_W = 36;
  localparam int GPA_W = 50;
  localparam int DID_W = 24;
  localparam int PID_W = 20;
  localparam int CAUSE_W = 12;
  localparam int PTE_ADDR_W = 44;
  localparam int MSI_MASK_W = 38;
  localparam int IDENTITY_W = 11;

  // Header (agg_hdr_data), as received on the west edge
  typedef struct packed {
    logic [31:0] wdata;
    logic [61:0] addr;
    logic write;
    logic exec;
    logic priv;
    logic [PID_W-1:0] process_id;
    logic pid_valid;
    logic [DID_W-1:0] device_id;
    logic [5:0] tag;
  } header_t;

  // Context (xlt_ctx_data), as sent on the north edge
  typedef struct packed {
    logic [23:0] reserved;
    logic [3:0] fsr_index;
    logic fsr_wanted;
    logic pc_sum;
    logic pc_ens;
    logic [11:0] tc;
    logic [PID_W-1:0] pscid;
    logic [PPN_W-1:0] fs_ppn;
    logic [3:0] fs_mode;
    logic [PPN_W-1:0] iohgatp_ppn;
    logic [15:0] gscid;
    logic [3:0] iohgatp_mode;
    logic [CAUSE_W-1:0] cause;
    logic fault;
    header_t header;
  } context_t;

  // First-stage result (xlt_fsr_data)
  typedef struct packed {
    logic [74:0] reserved;
    logic [47:0] gpa;
    logic fault;
    logic [3:0] index;
  } fsr_t;

  // Device context as kept in one DC data word
  typedef struct packed {
    logic [11:0] reserved;
    logic [MSI_MASK_W-1:0] msi_pattern;
    logic [MSI_MASK_W-1:0] msi_mask;
    logic [PPN_W-1:0] msiptp_ppn;
    logic [3:0] msiptp_mode;
    logic [PPN_W-1:0] fsc_ppn;
    logic [3:0] fsc_mode;
    logic [PID_W-1:0] pscid;
    logic [PPN_W-1:0] iohgatp_ppn;
    logic [15:0] gscid;
    logic [3:0] iohgatp_mode;
    logic [11:0] tc;
  } dc_word_t;

  // Bits of DC.tc
  localparam int TC_V = 0;
  localparam int TC_EN_ATS = 1;
  localparam int TC_EN_PRI = 2;
  localparam int TC_T2GPA = 3;
  localparam int TC_DTF = 4;
  localparam int TC_PDTV = 5;
  localparam int TC_PRPR = 6;
  localparam int TC_GADE = 7;
  localparam int TC_SADE = 8;
  localparam int TC_DPE = 9;
  localparam int TC_SBE = 10;
  localparam int TC_SXL = 11;

  // Modes
  localparam logic [3:0] DDTP_OFF = 4'd0;
  localparam logic [3:0] DDTP_BARE = 4'd1;
  localparam logic [3:0] DDTP_1LVL = 4'd2;
  localparam logic [3:0] DDTP_2LVL = 4'd3;
  localparam logic [3:0] DDTP_3LVL = 4'd4;
  localparam logic [3:0] ATP_BARE = 4'd0;
  localparam logic [3:0] ATP_SV39 = 4'd8;
  localparam logic [3:0] ATP_SV48 = 4'd9;
  localparam logic [3:0] PDTP_BARE = 4'd0;
  localparam logic [3:0] PDTP_PD8 = 4'd1;
  localparam logic [3:0] PDTP_PD17 = 4'd2;
  localparam logic [3:0] PDTP_PD20 = 4'd3;
  localparam logic [3:0] MSIPTP_OFF = 4'd0;
  localparam logic [3:0] MSIPTP_FLAT = 4'd1;
  localparam logic [1:0] MSIPTE_MRIF = 2'd1;
  localparam logic [1:0] MSIPTE_FLAT = 2'd3;

  // Fault causes (RISC-V IOMMU)
  localparam logic [CAUSE_W-1:0] CAUSE_LOAD_GUEST_PAGE = 12'd21;
  localparam logic [CAUSE_W-1:0] CAUSE_ALL_DISALLOWED = 12'd256;
  localparam logic [CAUSE_W-1:0] CAUSE_DDT_LOAD = 12'd257;
  localparam logic [CAUSE_W-1:0] CAUSE_DDT_INVALID = 12'd258;
  localparam logic [CAUSE_W-1:0] CAUSE_DDT_MISCONFIG = 12'd259;
  localparam logic [CAUSE_W-1:0] CAUSE_TTYP_DISALLOWED = 12'd260;
  localparam logic [CAUSE_W-1:0] CAUSE_MSIPT_LOAD = 12'd261;
  localparam logic [CAUSE_W-1:0] CAUSE_MSIPT_INVALID = 12'd262;
  localparam logic [CAUSE_W-1:0] CAUSE_MSIPT_MISCONFIG = 12'd263;
  localparam logic [CAUSE_W-1:0] CAUSE_MRIF_ACCESS = 12'd264;
  localparam logic [CAUSE_W-1:0] CAUSE_PDT_LOAD = 12'd265;
  localparam logic [CAUSE_W-1:0] CAUSE_PDT_INVALID = 12'd266;
  localparam logic [CAUSE_W-1:0] CAUSE_PDT_MISCONFIG = 12'd267;
  localparam logic [CAUSE_W-1:0] CAUSE_DDT_CORRUPT = 12'd268;
  localparam logic [CAUSE_W-1:0] CAUSE_PDT_CORRUPT = 12'd269;
  localparam logic [CAUSE_W-1:0] CAUSE_MSIPT_CORRUPT = 12'd270;
  localparam logic [CAUSE_W-1:0] CAUSE_MRIF_CORRUPT = 12'd271;

  // Fabric request (fab_req_data)
  typedef struct packed {
    logic [63:0] data;
    logic reserved;
    logic [7:0] byte_enable;
    logic [44:0] dw_addr;
    logic [7:0] tag;
    logic [1:0] opcode;
  } fab_req_t;

  localparam logic [1:0] FAB_READ = 2'd0;
  localparam logic [1:0] FAB_ATOMIC_OR = 2'd1;
  localparam logic [1:0] FAB_WRITE = 2'd2;

  localparam logic [1:0] FAB_OK = 2'd0;
  localparam logic [1:0] FAB_ACCESS_FAULT = 2'd1;
  localparam logic [1:0] FAB_CORRUPT = 2'd2;

  // Fabric tags: walker reads 0x00-0x0f (walk, half), tracker atomics 0x40-0x57
  localparam logic [1:0] TAG_CLASS_WALKER = 2'b00;
  localparam logic [1:0] TAG_CLASS_TRACKER = 2'b01;

  // Credits and restart after a core reset
  localparam int FAB_CREDITS = 16;
  localparam int FAB_QUIET_CYCLES = 512;

  // G-stage request beats and verdicts (xlt_gst_req_data[1:0])
  localparam logic [1:0] GST_BEAT_IOHGATP = 2'd0;
  localparam logic [1:0] GST_BEAT_PAGE = 2'd1;
  localparam logic [1:0] GST_VERDICT = 2'd2;

  // Register map (byte addresses on reg_addr)
  localparam logic [11:0] REG_CAPS = 12'h000;
  localparam logic [11:0] REG_DDTP = 12'h008;
  localparam logic [11:0] REG_INVAL = 12'h010;
  localparam logic [11:0] REG_FAULT_COUNT = 12'h018;
  localparam logic [11:0] REG_FAULT_RECORD = 12'h020;
  localparam logic [11:0] REG_STATUS = 12'h028;

  // Invalidation operations (REG_INVAL[3:0])
  localparam logic [3:0] INV_DC_DEVICE = 4'd0;
  localparam logic [3:0] INV_DC_ALL = 4'd1;
  localparam logic [3:0] INV_PC_PROCESS = 4'd2;
  localparam logic [3:0] INV_PC_ALL = 4'd3;
  localparam logic [3:0] INV_PTE_ADDR = 4'd4;
  localparam logic [3:0] INV_PTE_ALL = 4'd5;

  // Sizes
  localparam int CTX_STORE_DEPTH = 8;
  localparam int MISS_BUFFER_DEPTH = 16;
  localparam int FSR_TABLE_DEPTH = 16;
  localparam int WALKS = 8;
  localparam int MSI_FIFO_DEPTH = 13;
  localparam int MRIF_QUEUE_DEPTH = 64;
  localparam int PRELOOKUP_DEPTH = 4;

endpackage
