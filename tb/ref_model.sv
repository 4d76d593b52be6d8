`timescale 1ns / 1ps

// Reference model of iommu_ctx_msi: memory image, directory walks and MSI outcomes
package ref_model_pkg;

  // Fault causes
  localparam bit [11:0] CAUSE_GSTAGE = 12'd21;
  localparam bit [11:0] CAUSE_OFF = 12'd256;
  localparam bit [11:0] CAUSE_DDT_ACCESS = 12'd257;
  localparam bit [11:0] CAUSE_DDT_INVALID = 12'd258;
  localparam bit [11:0] CAUSE_DDT_MISCONFIG = 12'd259;
  localparam bit [11:0] CAUSE_DISALLOWED = 12'd260;
  localparam bit [11:0] CAUSE_PTE_ACCESS = 12'd261;
  localparam bit [11:0] CAUSE_PTE_INVALID = 12'd262;
  localparam bit [11:0] CAUSE_PTE_MISCONFIG = 12'd263;
  localparam bit [11:0] CAUSE_MRIF_ACCESS = 12'd264;
  localparam bit [11:0] CAUSE_PDT_ACCESS = 12'd265;
  localparam bit [11:0] CAUSE_PDT_INVALID = 12'd266;
  localparam bit [11:0] CAUSE_PDT_MISCONFIG = 12'd267;
  localparam bit [11:0] CAUSE_DDT_CORRUPT = 12'd268;
  localparam bit [11:0] CAUSE_PDT_CORRUPT = 12'd269;
  localparam bit [11:0] CAUSE_PTE_CORRUPT = 12'd270;
  localparam bit [11:0] CAUSE_MRIF_CORRUPT = 12'd271;

  // Directory and table modes
  localparam bit [3:0] DDTP_OFF = 4'd0;
  localparam bit [3:0] DDTP_BARE = 4'd1;
  localparam bit [3:0] DDTP_1LVL = 4'd2;
  localparam bit [3:0] DDTP_2LVL = 4'd3;
  localparam bit [3:0] DDTP_3LVL = 4'd4;
  localparam bit [3:0] PD8 = 4'd1;
  localparam bit [3:0] PD17 = 4'd2;
  localparam bit [3:0] PD20 = 4'd3;
  localparam bit [3:0] SV39 = 4'd8;
  localparam bit [3:0] SV48 = 4'd9;

  // Register map
  localparam bit [11:0] REG_CAPS = 12'h000;
  localparam bit [11:0] REG_DDTP = 12'h008;
  localparam bit [11:0] REG_INVAL = 12'h010;
  localparam bit [11:0] REG_FAULT_COUNT = 12'h018;
  localparam bit [11:0] REG_FAULT_RECORD = 12'h020;
  localparam bit [11:0] REG_STATUS = 12'h028;

  // Outcome kinds
  localparam int K_NORTH = 0;
  localparam int K_FLAT = 1;
  localparam int K_MRIF = 2;
  localparam int K_FAULT = 3;
  localparam int K_DROP = 4;

  // Header fields
  function automatic bit [147:0] make_header(bit [5:0] tag, bit [23:0] device, bit pid_valid,
                                             bit [19:0] pid, bit priv, bit exec, bit write,
                                             bit [63:0] addr, bit [31:0] wdata);
    bit [147:0] h;
    h = '0;
    h[5:0] = tag;
    h[29:6] = device;
    h[30] = pid_valid;
    h[50:31] = pid;
    h[51] = priv;
    h[52] = exec;
    h[53] = write;
    h[115:54] = addr[63:2];
    h[147:116] = wdata;
    return h;
  endfunction

  function automatic bit [23:0] hdr_device(bit [147:0] h);
    return h[29:6];
  endfunction

  function automatic bit hdr_pid_valid(bit [147:0] h);
    return h[30];
  endfunction

  function automatic bit [19:0] hdr_pid(bit [147:0] h);
    return h[50:31];
  endfunction

  function automatic bit hdr_write(bit [147:0] h);
    return h[53];
  endfunction

  function automatic bit [63:0] hdr_addr(bit [147:0] h);
    return {h[115:54], 2'b00};
  endfunction

  function automatic bit [31:0] hdr_wdata(bit [147:0] h);
    return h[147:116];
  endfunction

  function automatic string hdr_text(bit [147:0] h);
    return $sformatf("tag=%0d dev=%06h pv=%0d pid=%05h w=%0d addr=%016h wdata=%08h",
                     h[5:0], h[29:6], h[30], h[50:31], h[53], hdr_addr(h), h[147:116]);
  endfunction

  // Packs the bits of value at the positions where mask is 1, lowest first
  function automatic bit [37:0] extract_bits(bit [37:0] value, bit [37:0] mask);
    bit [37:0] result;
    int k;
    result = '0;
    k = 0;
    for (int i = 0; i < 38; i++) begin
      if (mask[i]) begin
        result[k] = value[i];
        k++;
      end
    end
    return result;
  endfunction

  function automatic bit in_window(bit [37:0] page, bit [37:0] mask, bit [37:0] pattern);
    return (page & ~mask) == (pattern & ~mask);
  endfunction

  // Sparse memory image with an optional old view while a table change is open
  class Memory;
    bit [63:0] data [bit [44:0]];
    bit [63:0] saved [bit [44:0]];
    bit [1:0] error [bit [42:0]];
    bit [1:0] saved_error [bit [42:0]];
    bit [1:0] atomic_error [bit [44:0]];
    bit change_open = 0;

    function bit [63:0] read(bit [47:0] addr, bit old);
      bit [44:0] key;
      key = addr[47:3];
      if (old && saved.exists(key)) begin
        return saved[key];
      end
      if (data.exists(key)) begin
        return data[key];
      end
      return 64'd0;
    endfunction

    function bit [1:0] read_status(bit [47:0] addr, bit old);
      bit [42:0] key;
      key = addr[47:5];
      if (old && saved_error.exists(key)) begin
        return saved_error[key];
      end
      if (error.exists(key)) begin
        return error[key];
      end
      return 2'd0;
    endfunction

    function void write(bit [47:0] addr, bit [63:0] value);
      bit [44:0] key;
      key = addr[47:3];
      if (change_open && !saved.exists(key)) begin
        saved[key] = read(addr, 0);
      end
      data[key] = value;
    endfunction

    function void set_error(bit [47:0] addr, bit [1:0] status);
      bit [42:0] key;
      key = addr[47:5];
      if (change_open && !saved_error.exists(key)) begin
        saved_error[key] = read_status(addr, 0);
      end
      if (status == 0) begin
        if (error.exists(key)) begin
          error.delete(key);
        end
      end else begin
        error[key] = status;
      end
    endfunction

    function void begin_change();
      change_open = 1;
    endfunction

    function void end_change();
      change_open = 0;
      saved.delete();
      saved_error.delete();
    endfunction

    function bit [255:0] read_block(bit [47:0] addr);
      bit [255:0] block;
      for (int i = 0; i < 4; i++) begin
        block[i*64 +: 64] = read({addr[47:5], 5'd0} + 48'(i * 8), 0);
      end
      return block;
    endfunction

    function void atomic_or(bit [47:0] addr, bit [63:0] operand);
      write(addr, read(addr, 0) | operand);
    endfunction
  endclass

  // One predicted result of a header or of a first-stage MSI
  class Outcome;
    int kind = 0;
    // north
    bit [319:0] ctx = '0;
    bit fsr_wanted = '0;
    bit [35:0] msiptp_ppn = '0;
    bit [37:0] mask = '0;
    bit [37:0] pattern = '0;
    // interrupt-file write
    bit [47:0] addr = '0;
    bit [7:0] byte_enable = '0;
    bit [63:0] data = '0;
    // MRIF update
    bit [47:0] mrif_base = '0;
    int doubleword = 0;
    int bit_index = 0;
    bit [35:0] nppn = '0;
    bit [10:0] nid = '0;
    // discard
    bit [11:0] cause = '0;
    bit zero_device_ok = '0;
    // inputs of the PTE decision, kept for a second view
    bit has_pte = '0;
    bit [47:0] pte_addr = '0;
    bit [49:0] gpa = '0;
    bit [31:0] wdata = '0;
    // computed from the tables as changed
    bit view_new = '0;

    function bit same(Outcome o);
      if (o.kind != kind) begin
        return 0;
      end
      case (kind)
        K_NORTH: return o.ctx == ctx && o.fsr_wanted == fsr_wanted;
        K_FLAT: return o.addr == addr && o.byte_enable == byte_enable && o.data == data;
        K_MRIF: return o.mrif_base == mrif_base && o.doubleword == doubleword && o.bit_index == bit_index
                       && o.nppn == nppn && o.nid == nid;
        K_FAULT: return o.cause == cause && o.zero_device_ok == zero_device_ok;
        default: return 1;
      endcase
    endfunction

    function string text();
      case (kind)
        K_NORTH: return $sformatf("north fault=%0d cause=%0d fsr=%0d ctx[319:148]=%h", ctx[148], ctx[160:149],
                                  fsr_wanted, ctx[319:148]);
        K_FLAT: return $sformatf("interrupt-file write addr=%012h be=%02h data=%016h", addr, byte_enable, data);
        K_MRIF: return $sformatf("MRIF %012h dw=%0d bit=%0d notice %09h nid=%0d", mrif_base, doubleword,
                                 bit_index, nppn, nid);
        K_FAULT: return $sformatf("discard with fault %0d", cause);
        default: return "discard without fault";
      endcase
    endfunction
  endclass

  // Device-context fields
  typedef struct {
    bit [63:0] tc;
    bit [63:0] iohgatp;
    bit [63:0] ta;
    bit [63:0] fsc;
    bit [63:0] msiptp;
    bit [63:0] mask;
    bit [63:0] pattern;
  } dc_t;

  class Model;
    Memory mem;
    bit [3:0] ddtp_mode;
    bit [35:0] ddtp_ppn;
    // G-stage map of the bench: {mode, gscid, ppn, gpa page} -> {fault, ppn}
    bit [36:0] gstage [bit [93:0]];
    int gstage_used [bit [93:0]];

    function new();
      mem = new();
      ddtp_mode = DDTP_OFF;
      ddtp_ppn = '0;
    endfunction

    function bit [93:0] gstage_key(bit [63:0] iohgatp, bit [37:0] page);
      return {iohgatp[63:60], iohgatp[59:44], iohgatp[35:0], page};
    endfunction

    // Translates a table address of a guest; returns 0 on a G-stage fault
    function bit table_address(bit [63:0] iohgatp, bit [47:0] gpa, output bit [47:0] spa);
      bit [93:0] key;
      spa = gpa;
      if (iohgatp[63:60] == 0) begin
        return 1;
      end
      key = gstage_key(iohgatp, {2'b00, gpa[47:12]});
      if (!gstage.exists(key) || gstage[key][36]) begin
        return 0;
      end
      spa = {gstage[key][35:0], gpa[11:0]};
      return 1;
    endfunction

    function Outcome fault(bit [147:0] h, bit [11:0] cause);
      Outcome o;
      o = new();
      o.kind = K_NORTH;
      o.ctx = '0;
      o.ctx[147:0] = h;
      o.ctx[148] = 1;
      o.ctx[160:149] = cause;
      return o;
    endfunction

    function bit access_cause(bit [1:0] status, bit [11:0] access, bit [11:0] corrupt, output bit [11:0] cause);
      cause = (status == 1) ? access : corrupt;
      return status != 0;
    endfunction

    function bit dc_misconfigured(dc_t dc);
      bit [3:0] gmode;
      bit [3:0] fmode;
      gmode = dc.iohgatp[63:60];
      fmode = dc.fsc[63:60];
      if (!(gmode inside {4'd0, SV39, SV48})) begin
        return 1;
      end
      if (dc.tc[5]) begin
        if (fmode > PD20) begin
          return 1;
        end
      end else if (!(fmode inside {4'd0, SV39, SV48})) begin
        return 1;
      end
      if (dc.msiptp[63:60] > 1) begin
        return 1;
      end
      if (dc.iohgatp[43:36] != 0 || dc.fsc[43:36] != 0 || dc.msiptp[43:36] != 0) begin
        return 1;
      end
      if (!dc.tc[5] && dc.tc[9]) begin
        return 1;
      end

      // Translation settings without their capability, and an unaligned G-stage root
      if (!dc.tc[1] && (dc.tc[3] || dc.tc[2])) begin
        return 1;
      end
      if (!dc.tc[2] && dc.tc[6]) begin
        return 1;
      end
      if (dc.tc[3] && gmode == 0) begin
        return 1;
      end
      if (gmode != 0 && dc.iohgatp[1:0] != 0) begin
        return 1;
      end

      // Reserved bits, with mask and pattern bits 51:38 left unchecked
      if (dc.tc[23:12] != 0 || dc.tc[63:32] != 0 || dc.ta[11:0] != 0 || dc.ta[63:32] != 0) begin
        return 1;
      end
      if (dc.fsc[59:44] != 0 || dc.msiptp[59:44] != 0 || dc.mask[63:52] != 0 || dc.pattern[63:52] != 0) begin
        return 1;
      end
      return 0;
    endfunction

    function bit directory_entry_reserved(bit [63:0] entry);
      return entry[9:1] != 0 || entry[63:46] != 0;
    endfunction

    // Fetches the device context of a device; returns 0 with a cause on a fault
    function bit walk_ddt(bit [23:0] device, bit old, output dc_t dc, output bit [11:0] cause);
      bit [47:0] a;
      bit [63:0] entry;
      bit [8:0] index [3];
      int levels;
      dc = '{default: '0};
      cause = 0;
      index[0] = {3'b000, device[5:0]};
      index[1] = device[14:6];
      index[2] = device[23:15];
      levels = (ddtp_mode == DDTP_1LVL) ? 1 : (ddtp_mode == DDTP_2LVL) ? 2 : 3;
      if ((levels == 1 && device[23:6] != 0) || (levels == 2 && device[23:15] != 0)) begin
        cause = CAUSE_DISALLOWED;
        return 0;
      end
      a = {ddtp_ppn, 12'd0};
      for (int i = levels - 1; i > 0; i--) begin
        a = a + 48'(index[i]) * 8;
        if (access_cause(mem.read_status(a, old), CAUSE_DDT_ACCESS, CAUSE_DDT_CORRUPT, cause)) begin
          return 0;
        end
        entry = mem.read(a, old);
        if (!entry[0]) begin
          cause = CAUSE_DDT_INVALID;
          return 0;
        end
        if (directory_entry_reserved(entry)) begin
          cause = CAUSE_DDT_MISCONFIG;
          return 0;
        end
        a = {entry[45:10], 12'd0};
      end
      a = a + 48'(index[0]) * 64;
      if (access_cause(mem.read_status(a, old), CAUSE_DDT_ACCESS, CAUSE_DDT_CORRUPT, cause)) begin
        return 0;
      end
      if (access_cause(mem.read_status(a + 32, old), CAUSE_DDT_ACCESS, CAUSE_DDT_CORRUPT, cause)) begin
        return 0;
      end
      dc.tc = mem.read(a, old);
      dc.iohgatp = mem.read(a + 8, old);
      dc.ta = mem.read(a + 16, old);
      dc.fsc = mem.read(a + 24, old);
      dc.msiptp = mem.read(a + 32, old);
      dc.mask = mem.read(a + 40, old);
      dc.pattern = mem.read(a + 48, old);
      if (!dc.tc[0]) begin
        cause = CAUSE_DDT_INVALID;
        return 0;
      end
      if (dc_misconfigured(dc) || mem.read(a + 56, old) != 0) begin
        cause = CAUSE_DDT_MISCONFIG;
        return 0;
      end
      return 1;
    endfunction

    // Fetches the process context; returns 0 with a cause on a fault
    function bit walk_pdt(dc_t dc, bit [19:0] pid, bit old, output bit [63:0] ta, output bit [63:0] fsc,
                          output bit [11:0] cause);
      bit [47:0] a;
      bit [47:0] spa;
      bit [63:0] entry;
      bit [8:0] index [3];
      int levels;
      ta = '0;
      fsc = '0;
      cause = 0;
      index[0] = {1'b0, pid[7:0]};
      index[1] = pid[16:8];
      index[2] = {6'd0, pid[19:17]};
      levels = (dc.fsc[63:60] == PD8) ? 1 : (dc.fsc[63:60] == PD17) ? 2 : 3;
      a = {dc.fsc[35:0], 12'd0};
      for (int i = levels - 1; i >= 0; i--) begin
        if (!table_address(dc.iohgatp, a, spa)) begin
          cause = CAUSE_GSTAGE;
          return 0;
        end
        if (i == 0) begin
          a = spa + 48'(index[0]) * 16;
          break;
        end
        a = spa + 48'(index[i]) * 8;
        if (access_cause(mem.read_status(a, old), CAUSE_PDT_ACCESS, CAUSE_PDT_CORRUPT, cause)) begin
          return 0;
        end
        entry = mem.read(a, old);
        if (!entry[0]) begin
          cause = CAUSE_PDT_INVALID;
          return 0;
        end
        if (directory_entry_reserved(entry)) begin
          cause = CAUSE_PDT_MISCONFIG;
          return 0;
        end
        a = {entry[45:10], 12'd0};
      end
      if (access_cause(mem.read_status(a, old), CAUSE_PDT_ACCESS, CAUSE_PDT_CORRUPT, cause)) begin
        return 0;
      end
      ta = mem.read(a, old);
      fsc = mem.read(a + 8, old);
      if (!ta[0]) begin
        cause = CAUSE_PDT_INVALID;
        return 0;
      end
      if (!(fsc[63:60] inside {4'd0, SV39, SV48}) || fsc[59:36] != 0 || ta[11:3] != 0 || ta[63:32] != 0) begin
        cause = CAUSE_PDT_MISCONFIG;
        return 0;
      end
      return 1;
    endfunction

    // The MSI PTE decides the outcome of an MSI
    function Outcome pte_outcome(bit [47:0] pte_addr, bit [49:0] gpa, bit [31:0] wdata, bit old,
                                 bit zero_device_ok);
      Outcome o;
      bit [63:0] dw0;
      bit [63:0] dw1;
      bit [1:0] status;
      bit [47:0] target;
      o = new();
      o.has_pte = 1;
      o.pte_addr = pte_addr;
      o.gpa = gpa;
      o.wdata = wdata;
      o.zero_device_ok = zero_device_ok;
      status = mem.read_status(pte_addr, old);
      if (status != 0) begin
        o.kind = K_FAULT;
        o.cause = (status == 1) ? CAUSE_PTE_ACCESS : CAUSE_PTE_CORRUPT;
        return o;
      end
      dw0 = mem.read(pte_addr, old);
      dw1 = mem.read(pte_addr + 8, old);
      if (!dw0[0]) begin
        o.kind = K_FAULT;
        o.cause = CAUSE_PTE_INVALID;
        return o;
      end
      // Reserved bits count only in a standard PTE (C = 0)
      if (dw0[2:1] == 2'd3) begin
        if (dw0[53:46] != 0 || (!dw0[63] && (dw0[9:3] != 0 || dw0[62:54] != 0))) begin
          o.kind = K_FAULT;
          o.cause = CAUSE_PTE_MISCONFIG;
          return o;
        end
        target = {dw0[45:10], 12'd0} + {36'd0, gpa[11:2], 2'b00};
        o.kind = K_FLAT;
        o.addr = target;
        o.byte_enable = target[2] ? 8'hf0 : 8'h0f;
        o.data = target[2] ? {wdata, 32'd0} : {32'd0, wdata};
        return o;
      end
      if (dw0[2:1] == 2'd1) begin
        if (dw0[53:46] != 0 || dw1[53:46] != 0
            || (!dw0[63] && (dw0[6:3] != 0 || dw0[62:54] != 0 || dw1[59:54] != 0 || dw1[63:61] != 0))) begin
          o.kind = K_FAULT;
          o.cause = CAUSE_PTE_MISCONFIG;
          return o;
        end
        if (wdata >= 2048 || gpa[11:0] != 0) begin
          o.kind = K_DROP;
          return o;
        end
        o.kind = K_MRIF;
        o.mrif_base = {dw0[45:7], 9'd0};
        o.doubleword = wdata / 64;
        o.bit_index = wdata % 64;
        o.nppn = dw1[45:10];
        o.nid = {dw1[60], dw1[9:0]};
        return o;
      end
      o.kind = K_FAULT;
      o.cause = CAUSE_PTE_MISCONFIG;
      return o;
    endfunction

    function Outcome msi_outcome(bit [35:0] msiptp_ppn, bit [37:0] mask, bit [49:0] gpa, bit [31:0] wdata,
                                 bit old, bit zero_device_ok);
      bit [37:0] file;
      bit [47:0] pte_addr;
      bit [63:0] wide;
      file = extract_bits(gpa[49:12], mask);
      wide = {16'd0, msiptp_ppn, 12'd0} + {22'd0, file, 4'd0};
      pte_addr = wide[47:0];
      return pte_outcome(pte_addr, gpa, wdata, old, zero_device_ok);
    endfunction

    // Prediction for one accepted header with the memory as it is (old = 0) or was (old = 1)
    function Outcome predict(bit [147:0] h, bit old);
      Outcome o;
      dc_t dc;
      bit [11:0] cause;
      bit [63:0] pc_ta;
      bit [63:0] pc_fsc;
      bit pc_applies;
      bit [3:0] fs_mode;
      bit [35:0] fs_ppn;
      bit [19:0] pscid;
      bit ens;
      bit sum;
      bit [19:0] pid;
      bit [49:0] gpa;
      if (ddtp_mode == DDTP_OFF) begin
        return fault(h, CAUSE_OFF);
      end
      if (ddtp_mode == DDTP_BARE) begin
        o = new();
        o.kind = K_NORTH;
        o.ctx = '0;
        o.ctx[147:0] = h;
        return o;
      end
      if (!walk_ddt(hdr_device(h), old, dc, cause)) begin
        return fault(h, cause);
      end
      if (hdr_pid_valid(h) && !dc.tc[5]) begin
        return fault(h, CAUSE_DISALLOWED);
      end
      pc_applies = dc.tc[5] && dc.fsc[63:60] != 0 && (hdr_pid_valid(h) || dc.tc[9]);
      ens = 0;
      sum = 0;
      if (pc_applies) begin
        pid = hdr_pid_valid(h) ? hdr_pid(h) : 20'd0;
        if (!walk_pdt(dc, pid, old, pc_ta, pc_fsc, cause)) begin
          return fault(h, cause);
        end
        fs_mode = pc_fsc[63:60];
        fs_ppn = pc_fsc[35:0];
        pscid = pc_ta[31:12];
        ens = pc_ta[1];
        sum = pc_ta[2];
      end else if (dc.tc[5]) begin
        fs_mode = 0;
        fs_ppn = 0;
        pscid = 0;
      end else begin
        fs_mode = dc.fsc[63:60];
        fs_ppn = dc.fsc[35:0];
        pscid = dc.ta[31:12];
      end
      if (fs_mode == 0) begin
        fs_ppn = 0;
      end
      o = new();
      o.kind = K_NORTH;
      o.ctx = '0;
      o.ctx[147:0] = h;
      o.ctx[164:161] = dc.iohgatp[63:60];
      o.ctx[180:165] = dc.iohgatp[59:44];
      o.ctx[216:181] = dc.iohgatp[35:0];
      o.ctx[220:217] = fs_mode;
      o.ctx[256:221] = fs_ppn;
      o.ctx[276:257] = pscid;
      o.ctx[288:277] = dc.tc[11:0];
      o.ctx[289] = ens;
      o.ctx[290] = sum;
      o.msiptp_ppn = dc.msiptp[35:0];
      o.mask = dc.mask[37:0];
      o.pattern = dc.pattern[37:0];
      if (hdr_write(h) && dc.msiptp[63:60] == 1) begin
        if (!pc_applies && fs_mode == 0) begin
          gpa = hdr_addr(h)[49:0];
          if (in_window(gpa[49:12], dc.mask[37:0], dc.pattern[37:0])) begin
            return msi_outcome(dc.msiptp[35:0], dc.mask[37:0], gpa, hdr_wdata(h), old, 0);
          end
        end else begin
          o.fsr_wanted = 1;
          o.ctx[291] = 1;
        end
      end
      return o;
    endfunction
  endclass

endpackage
