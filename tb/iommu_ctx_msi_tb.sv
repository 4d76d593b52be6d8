`timescale 1ns / 1ps

// Self-checking top-level testbench of iommu_ctx_msi
module iommu_ctx_msi_tb;
  import ref_model_pkg::*;

  // Clocks and resets
  real period_ns = 1.0;
  real mgmt_offset_ns = 1.37;
  string period_text;
  logic clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic rst_n = 1'b0;
  logic mgmt_rst_n = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%s", period_text)) begin
      period_ns = period_text.atoreal();
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    mgmt_offset_ns = 0.37 + 0.61 * (phase_seed % 7);
    #(mgmt_offset_ns);
    forever #2.5 mgmt_clk = ~mgmt_clk;
  end

  // Ports
  logic agg_hdr_valid = 1'b0;
  logic agg_hdr_ready;
  logic [147:0] agg_hdr_data = '0;
  logic xlt_ctx_valid;
  logic xlt_ctx_ready = 1'b0;
  logic [319:0] xlt_ctx_data;
  logic xlt_fsr_valid = 1'b0;
  logic xlt_fsr_ready;
  logic [127:0] xlt_fsr_data = '0;
  logic xlt_gst_req_valid;
  logic xlt_gst_req_ready = 1'b0;
  logic [63:0] xlt_gst_req_data;
  logic xlt_gst_rsp_valid = 1'b0;
  logic xlt_gst_rsp_ready;
  logic [63:0] xlt_gst_rsp_data = '0;
  logic xlt_ft_valid = 1'b0;
  logic [111:0] xlt_ft_data = '0;
  logic fab_ft_valid;
  logic [111:0] fab_ft_data;
  logic fab_req_valid;
  logic [127:0] fab_req_data;
  logic fab_req_credit = 1'b0;
  logic fab_rsp_valid = 1'b0;
  logic [7:0] fab_rsp_tag = '0;
  logic [1:0] fab_rsp_status = '0;
  logic [255:0] fab_rsp_data = '0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [63:0] reg_wdata = '0;
  logic reg_ack;
  logic [63:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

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
    .fab_ft_valid(fab_ft_valid),
    .fab_ft_data(fab_ft_data),
    .fab_req_valid(fab_req_valid),
    .fab_req_data(fab_req_data),
    .fab_req_credit(fab_req_credit),
    .fab_rsp_valid(fab_rsp_valid),
    .fab_rsp_tag(fab_rsp_tag),
    .fab_rsp_status(fab_rsp_status),
    .fab_rsp_data(fab_rsp_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // Random numbers, independent of the simulator's own generator
  bit [63:0] rng_state = 64'h2545_f491_4f6c_dd1d;

  function automatic bit [63:0] rand64();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state;
  endfunction

  function automatic int rand_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(rand64() % 64'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rand64() % 64'd100) < percent;
  endfunction

  // Run control
  string test_name = "workload";
  longint cycle = 0;
  longint mcycle = 0;
  longint max_cycles = 200000;
  int errors = 0;
  int dual_old = 0;
  int dual_new = 0;
  bit trace = 0;
  bit stop_request = 0;
  longint stop_at = 0;

  function automatic void fail(string text);
    if (errors < 12) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
    end
    errors++;
    if (!stop_request) begin
      stop_request = 1;
      stop_at = cycle + 20;
    end
  endfunction

  always @(posedge clk) begin
    if (stop_request && cycle >= stop_at) begin
      $display("BENCH FAIL %0d error(s) in test %s", errors, test_name);
      $finish;
    end
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, max_cycles));
    end
  end

  // Checker records
  class Expect;
    int id = 0;
    bit [147:0] header = '0;
    bit [23:0] device = '0;
    longint accepted = 0;
    bit from_fsr = '0;
    bit north = '0;
    Outcome alts [$];
    bit resolved = '0;
    bit hit = '0;
    bit msi_hit = '0;
    int group = 0;
  endclass

  class ExpectQueue;
    Expect items [$];
  endclass

  class Candidate;
    bit live = '0;
    bit owed = '0;
    Expect header_expect;
    Outcome alt;
    longint accepted = 0;
    int group = 0;
  endclass

  class Notice;
    bit [47:0] addr = '0;
    bit [10:0] nid = '0;
    Expect owner;
    int atomic = 0;
  endclass

  class AtomicRecord;
    bit [47:0] base = '0;
    Expect members [$];
    Notice notices [$];
    int serial = 0;
    bit flushed = '0;
  endclass

  class FaultCandidate;
    bit [11:0] cause = '0;
    bit [23:0] device = '0;
    bit zero_ok = '0;
  endclass

  typedef struct {
    bit [147:0] h;
    bit hit;
    bit msi_hit;
    int group;
  } hdr_item_t;

  typedef struct {
    longint due;
    bit [7:0] tag;
    bit [1:0] status;
    bit [255:0] data;
    bit [42:0] block;
  } fab_rsp_t;

  typedef struct {
    longint due;
    bit [127:0] data;
  } fsr_item_t;

  typedef struct {
    longint due;
    bit [63:0] data;
  } gst_item_t;

  Model model;
  int expect_ids = 0;

  ExpectQueue north_q [bit [23:0]];
  ExpectQueue msi_order_q [bit [23:0]];
  ExpectQueue mrif_fifo [bit [47:0]];
  Expect msi_pending [$];
  Candidate cand [16];
  bit [4:0] verdict_q [$];
  AtomicRecord atomic_by_tag [int];
  bit mrif_busy [bit [47:0]];
  Notice owed_notices [$];
  FaultCandidate fault_candidates [$];
  int fault_min = 0;
  int fault_max = 0;
  bit fault_registers_known = 1;
  bit [63:0] last_fault_record = '0;

  // Neighbour models
  hdr_item_t hdr_q [$];
  hdr_item_t hdr_cur;
  int offer_percent = 100;
  bit hdr_hold = 0;

  int ctx_ready_percent = 100;
  bit ctx_ready_force_low = 0;
  int gst_req_ready_percent = 100;
  int fsr_latency_min = 4;
  int fsr_latency_max = 30;
  int fsr_offer_percent = 60;
  bit fsr_hold = 0;
  int gst_latency_min = 3;
  int gst_latency_max = 40;
  fsr_item_t fsr_pending [$];
  bit [127:0] fsr_cur_data;
  gst_item_t gst_pending [$];
  bit [63:0] gst_cur_data;
  bit gst_partial = 0;
  bit [2:0] gst_partial_walk;
  bit [63:0] gst_partial_iohgatp;
  bit gst_busy [8];
  bit [38:0] fs_map [bit [73:0]];

  int read_latency_min = 20;
  int read_latency_max = 60;
  int atomic_latency_min = 150;
  int atomic_latency_max = 150;
  int credit_delay_min = 1;
  int credit_delay_max = 6;
  bit credit_hold = 0;
  fab_rsp_t rsp_pending [$];
  longint credit_due [$];
  bit read_busy [16];
  bit atomic_busy [24];
  int dut_credits = 16;

  // Stray responses carry a read or atomic tag that is not outstanding. Most
  // repeat the tag of a response a few cycles later, when its walk or tracker
  // entry is about to send the next request with it.
  int stray_read_percent = 0;
  int stray_atomic_percent = 0;
  fab_rsp_t stray_pending [$];
  longint stray_edge [bit [7:0]];
  int strays_sent = 0;

  // Reset tracking
  // The pin is low from time 0, so the first edge that samples it low is
  // cycle 1, and that is the power-on reset's fall.
  longint core_fall = 1;
  longint core_rise = -1;
  longint quiet_until = 0;
  bit core_pin_q = 0;
  bit init_done = 0;
  longint mgmt_fall = 0;
  longint mgmt_rise = -1;
  bit mgmt_pin_q = 0;

  // Measurements
  longint last_activity = 0;
  int ctx_latency_max = 0;
  int msi_latency_max = 0;
  int fsr_msi_latency_max = 0;
  longint fsr_context_cycle = 0;
  longint fsr_offer_cycle = 0;
  longint fsr_result_cycle = 0;
  longint fsr_header_cycle = 0;
  longint fsr_write_cycle = 0;
  int ft_latency = 0;
  longint group_first [8];
  longint group_last [8];
  int group_count [8];
  longint write_first [8];
  longint write_last [8];
  int write_count [8];
  longint atomic_times [$];
  bit record_atomics = 0;
  int atomics_seen = 0;
  longint first_accept_after_reset = 0;
  int headers_accepted = 0;
  int atomics_to [bit [47:0]];
  int notices_seen = 0;
  int verdicts_seen = 0;
  int verdicts_taken = 0;
  int contexts_seen = 0;
  int tracker_entries = 16;
  bit [112:0] ft_history [8];
  int ft_known = 0;

  // Shadows of what the bench drives
  bit ctx_hold_q = 0;
  bit [319:0] ctx_data_q;
  bit gst_hold_q = 0;
  bit [63:0] gst_data_q;

  function automatic bit core_zero_window();
    return (cycle >= core_fall + 3) && (!core_pin_q || cycle <= core_rise + 1);
  endfunction

  // At power-on the outputs hold whatever the flops started with until the
  // first core reset has passed the synchronizer, just after edge E+2.
  function automatic bit power_on_unsettled();
    return core_rise < 0 && cycle < core_fall + 3;
  endfunction

  function automatic bit core_quiet();
    return (cycle >= core_fall + 3) && (!core_pin_q || cycle < core_rise + 512);
  endfunction

  // Prediction at acceptance
  function automatic void add_alt(Expect e, Outcome o);
    foreach (e.alts[i]) begin
      if (e.alts[i].same(o)) begin
        return;
      end
    end
    e.alts.push_back(o);
  endfunction

  function automatic void add_new_alt(Expect e, Outcome o);
    o.view_new = 1;
    add_alt(e, o);
  endfunction

  function automatic bit mrif_alt(Expect e, bit [47:0] base, output Outcome found);
    found = null;
    foreach (e.alts[i]) begin
      if (e.alts[i].kind == K_MRIF && e.alts[i].mrif_base == base) begin
        found = e.alts[i];
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit mrif_mandatory(Expect e, bit [47:0] base);
    foreach (e.alts[i]) begin
      if (e.alts[i].kind != K_MRIF || e.alts[i].mrif_base != base) begin
        return 0;
      end
      if (e.alts[i].doubleword != e.alts[0].doubleword || e.alts[i].bit_index != e.alts[0].bit_index) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void enter_mrif_fifos(Expect e);
    foreach (e.alts[i]) begin
      if (e.alts[i].kind == K_MRIF) begin
        bit [47:0] base;
        bit present;
        base = e.alts[i].mrif_base;
        if (!mrif_fifo.exists(base)) begin
          mrif_fifo[base] = new();
        end
        present = 0;
        for (int j = 0; j < mrif_fifo[base].items.size(); j++) begin
          if (mrif_fifo[base].items[j] == e) begin
            present = 1;
          end
        end
        if (!present) begin
          mrif_fifo[base].items.push_back(e);
        end
      end
    end
  endfunction

  function automatic void leave_mrif_fifos(Expect e);
    foreach (mrif_fifo[base]) begin
      for (int j = mrif_fifo[base].items.size() - 1; j >= 0; j--) begin
        if (mrif_fifo[base].items[j] == e) begin
          mrif_fifo[base].items.delete(j);
        end
      end
    end
  endfunction

  function automatic void count_choice(Expect e, Outcome chosen);
    if (e.alts.size() > 1) begin
      if (chosen.view_new) begin
        dual_new++;
      end else begin
        dual_old++;
      end
    end
  endfunction

  function automatic void resolve_msi(Expect e);
    e.resolved = 1;
    leave_mrif_fifos(e);
    for (int i = 0; i < msi_pending.size(); i++) begin
      if (msi_pending[i] == e) begin
        msi_pending.delete(i);
        break;
      end
    end
    if (msi_order_q.exists(e.device)) begin
      for (int i = 0; i < msi_order_q[e.device].items.size(); i++) begin
        if (msi_order_q[e.device].items[i] == e) begin
          msi_order_q[e.device].items.delete(i);
          break;
        end
      end
    end
  endfunction

  // MSIs in the order they arrive, for the order checks of directed cases
  bit log_arrivals = 0;
  Expect msi_arrivals [$];

  function automatic void register_expect(Expect e);
    bit any_north;
    bit any_east;
    any_north = 0;
    any_east = 0;
    foreach (e.alts[i]) begin
      if (e.alts[i].kind == K_NORTH) begin
        any_north = 1;
      end else begin
        any_east = 1;
      end
    end
    if (any_north && any_east) begin
      fail($sformatf("bench: header %s has north and east outcomes", hdr_text(e.header)));
    end
    e.north = any_north;
    if (any_north) begin
      if (!north_q.exists(e.device)) begin
        north_q[e.device] = new();
      end
      north_q[e.device].items.push_back(e);
    end else begin
      msi_pending.push_back(e);
      if (log_arrivals) begin
        msi_arrivals.push_back(e);
      end
      enter_mrif_fifos(e);
      if (e.msi_hit) begin
        if (!msi_order_q.exists(e.device)) begin
          msi_order_q[e.device] = new();
        end
        msi_order_q[e.device].items.push_back(e);
      end
    end
  endfunction

  function automatic void on_header_accept(hdr_item_t item);
    Expect e;
    e = new();
    e.id = expect_ids++;
    e.header = item.h;
    e.device = hdr_device(item.h);
    e.accepted = cycle;
    e.hit = item.hit;
    e.msi_hit = item.msi_hit;
    e.group = item.group;
    if (model.mem.change_open) begin
      add_new_alt(e, model.predict(item.h, 0));
      add_alt(e, model.predict(item.h, 1));
    end else begin
      add_alt(e, model.predict(item.h, 0));
    end
    register_expect(e);
    if (item.group > 0 && item.group < 8) begin
      if (group_count[item.group] == 0) begin
        group_first[item.group] = cycle;
      end
      group_last[item.group] = cycle;
      group_count[item.group]++;
    end
  endfunction

  // A table change: pending requests may also see the new tables
  function automatic void change_commit();
    foreach (north_q[device]) begin
      for (int i = 0; i < north_q[device].items.size(); i++) begin
        Expect e;
        e = north_q[device].items[i];
        add_new_alt(e, model.predict(e.header, 0));
        register_check_direction(e);
      end
    end
    foreach (msi_pending[i]) begin
      Expect e;
      int count;
      e = msi_pending[i];
      if (!e.from_fsr) begin
        add_new_alt(e, model.predict(e.header, 0));
      end
      count = e.alts.size();
      for (int j = 0; j < count; j++) begin
        if (e.alts[j].has_pte) begin
          add_new_alt(e, model.pte_outcome(e.alts[j].pte_addr, e.alts[j].gpa, e.alts[j].wdata, 0, 1));
        end
      end
      register_check_direction(e);
      enter_mrif_fifos(e);
    end
  endfunction

  function automatic void register_check_direction(Expect e);
    foreach (e.alts[i]) begin
      if ((e.alts[i].kind == K_NORTH) != e.north) begin
        fail($sformatf("bench: table change moves header %s between north and east", hdr_text(e.header)));
      end
    end
  endfunction

  // North context
  function automatic void on_context(bit [319:0] data);
    bit [23:0] device;
    Expect e;
    Outcome match;
    bit [319:0] masked;
    int latency;
    device = data[29:6];
    contexts_seen++;
    if (!north_q.exists(device) || north_q[device].items.size() == 0) begin
      fail($sformatf("unexpected context for device %06h: %s", device, hdr_text(data[147:0])));
      return;
    end
    e = north_q[device].items[0];
    match = null;
    foreach (e.alts[i]) begin
      masked = data;
      if (e.alts[i].fsr_wanted) begin
        masked[295:292] = 0;
      end
      if (masked == e.alts[i].ctx) begin
        match = e.alts[i];
      end
    end
    if (match == null) begin
      fail($sformatf("context mismatch for header %s", hdr_text(e.header)));
      $display("  seen     header %s fault=%0d cause=%0d ctx[319:148]=%h", hdr_text(data[147:0]), data[148],
               data[160:149], data[319:148]);
      foreach (e.alts[i]) begin
        $display("  expected %s", e.alts[i].text());
      end
      north_q[device].items.pop_front();
      return;
    end
    north_q[device].items.pop_front();
    e.resolved = 1;
    count_choice(e, match);
    latency = int'(cycle - e.accepted);
    if (e.hit) begin
      if (latency > 7) begin
        fail($sformatf("context latency %0d > 7 for hit header %s", latency, hdr_text(e.header)));
      end
      if (latency > ctx_latency_max) begin
        ctx_latency_max = latency;
      end
    end
    if (match.fsr_wanted) begin
      int index;
      index = int'(data[295:292]);
      if (cand[index].live) begin
        fail($sformatf("candidate index %0d reused before its verdict was accepted (header %s)", index,
                       hdr_text(e.header)));
      end
      cand[index].live = 1;
      cand[index].owed = 1;
      cand[index].header_expect = e;
      cand[index].alt = match;
      cand[index].accepted = e.accepted;
      cand[index].group = e.group;
      fsr_context_cycle = cycle;
      schedule_fsr(index, data);
    end
  endfunction

  // Translation block: first-stage result of a candidate
  function automatic void schedule_fsr(int index, bit [319:0] data);
    fsr_item_t item;
    bit [63:0] iova;
    bit [35:0] fs_ppn;
    bit [73:0] key;
    bit [37:0] gpa_page;
    bit fault;
    iova = hdr_addr(data[147:0]);
    fs_ppn = data[256:221];
    key = {fs_ppn, iova[49:12]};
    if (fs_map.exists(key)) begin
      fault = fs_map[key][38];
      gpa_page = fs_map[key][37:0];
    end else begin
      fault = 0;
      gpa_page = iova[49:12] ^ 38'h15_0000_0000;
    end
    item.data = '0;
    item.data[3:0] = 4'(index);
    item.data[4] = fault;
    item.data[52:5] = {gpa_page, iova[11:2]};
    item.due = cycle + rand_range(fsr_latency_min, fsr_latency_max) - 1;
    fsr_pending.push_back(item);
  endfunction

  function automatic void on_fsr_accept(bit [127:0] data);
    int index;
    Candidate c;
    bit taken;
    bit [49:0] gpa;
    Expect m;
    index = int'(data[3:0]);
    c = cand[index];
    if (!c.live || !c.owed) begin
      fail($sformatf("bench: first-stage result for index %0d that owes none", index));
      return;
    end
    c.owed = 0;
    fsr_result_cycle = cycle;
    gpa = {data[52:5], 2'b00};
    taken = !data[4] && in_window(gpa[49:12], c.alt.mask, c.alt.pattern);
    verdict_q.push_back({taken, 4'(index)});
    if (taken) begin
      m = new();
      m.id = expect_ids++;
      m.header = c.header_expect.header;
      m.device = c.header_expect.device;
      m.accepted = c.accepted;
      m.from_fsr = 1;
      m.group = c.group;
      if (model.mem.change_open) begin
        add_new_alt(m, model.msi_outcome(c.alt.msiptp_ppn, c.alt.mask, gpa, hdr_wdata(m.header), 0, 0));
        add_alt(m, model.msi_outcome(c.alt.msiptp_ppn, c.alt.mask, gpa, hdr_wdata(m.header), 1, 0));
      end else begin
        add_alt(m, model.msi_outcome(c.alt.msiptp_ppn, c.alt.mask, gpa, hdr_wdata(m.header), 0, 0));
      end
      register_expect(m);
    end
  endfunction

  // G-stage requests and verdicts
  function automatic void on_gst_beat(bit [63:0] data);
    bit [93:0] key;
    gst_item_t item;
    case (data[1:0])
      2'd0: begin
        if (gst_partial) begin
          fail("G-stage request beat 1 follows another beat 1");
        end
        gst_partial = 1;
        gst_partial_walk = data[4:2];
        gst_partial_iohgatp = {data[11:8], data[27:12], 8'd0, data[63:28]};
      end
      2'd1: begin
        if (!gst_partial) begin
          fail("G-stage request beat 2 without beat 1");
          return;
        end
        gst_partial = 0;
        if (data[4:2] != gst_partial_walk) begin
          fail($sformatf("G-stage request beats carry walks %0d and %0d", gst_partial_walk, data[4:2]));
        end
        if (data[5]) begin
          fail("G-stage request asks for write access");
        end
        if (gst_busy[data[4:2]]) begin
          fail($sformatf("second G-stage request outstanding for walk %0d", data[4:2]));
        end
        key = model.gstage_key(gst_partial_iohgatp, data[43:6]);
        if (!model.gstage.exists(key)) begin
          fail($sformatf("unexpected G-stage request: iohgatp mode %0d gscid %0h ppn %0h gpa page %0h",
                         gst_partial_iohgatp[63:60], gst_partial_iohgatp[59:44], gst_partial_iohgatp[35:0],
                         data[43:6]));
          return;
        end
        gst_busy[data[4:2]] = 1;
        item.data = '0;
        item.data[2:0] = data[4:2];
        item.data[3] = model.gstage[key][36];
        item.data[39:4] = model.gstage[key][35:0];
        item.due = cycle + rand_range(gst_latency_min, gst_latency_max) - 1;
        gst_pending.push_back(item);
      end
      2'd2: begin
        bit [4:0] expected;
        if (gst_partial) begin
          fail("verdict between the two beats of a G-stage request");
          gst_partial = 0;
        end
        if (verdict_q.size() == 0) begin
          fail($sformatf("unexpected verdict index %0d taken %0d", data[5:2], data[6]));
          return;
        end
        expected = verdict_q.pop_front();
        if (expected[3:0] != data[5:2] || expected[4] != data[6]) begin
          fail($sformatf("verdict index %0d taken %0d, expected index %0d taken %0d", data[5:2], data[6],
                         expected[3:0], expected[4]));
        end
        cand[expected[3:0]].live = 0;
        verdicts_seen++;
        if (data[6]) begin
          verdicts_taken++;
        end
      end
      default: fail($sformatf("G-stage channel beat of kind 3: %016h", data));
    endcase
  endfunction

  // Fabric requests
  function automatic bit [63:0] lane_mask(bit [7:0] byte_enable);
    bit [63:0] mask;
    for (int i = 0; i < 8; i++) begin
      mask[i*8 +: 8] = {8{byte_enable[i]}};
    end
    return mask;
  endfunction

  function automatic void on_posted_write(bit [44:0] dw_addr, bit [7:0] byte_enable, bit [63:0] data);
    Expect found;
    Outcome alt;
    int latency;
    found = null;
    foreach (msi_pending[i]) begin
      foreach (msi_pending[i].alts[j]) begin
        alt = msi_pending[i].alts[j];
        if (alt.kind == K_FLAT && alt.addr[47:3] == dw_addr && alt.byte_enable == byte_enable
            && (data & lane_mask(byte_enable)) == alt.data) begin
          found = msi_pending[i];
          count_choice(found, alt);
          break;
        end
      end
      if (found != null) begin
        break;
      end
    end
    if (found != null) begin
      if (found.msi_hit) begin
        if (msi_order_q.exists(found.device) && msi_order_q[found.device].items.size() > 0
            && msi_order_q[found.device].items[0] != found) begin
          fail($sformatf("interrupt-file write of header %s passes an older hit of its device",
                         hdr_text(found.header)));
        end
        latency = int'(cycle - found.accepted);
        if (latency > 12) begin
          fail($sformatf("MSI latency %0d > 12 for header %s", latency, hdr_text(found.header)));
        end
        if (latency > msi_latency_max) begin
          msi_latency_max = latency;
        end
      end
      if (found.from_fsr) begin
        latency = int'(cycle - found.accepted);
        fsr_header_cycle = found.accepted;
        fsr_write_cycle = cycle;
        if (latency > fsr_msi_latency_max) begin
          fsr_msi_latency_max = latency;
        end
      end
      if (found.group > 0 && found.group < 8) begin
        if (write_count[found.group] == 0) begin
          write_first[found.group] = cycle;
        end
        write_last[found.group] = cycle;
        write_count[found.group]++;
      end
      resolve_msi(found);
      return;
    end
    foreach (owed_notices[i]) begin
      if (owed_notices[i].addr[47:3] == dw_addr && byte_enable == 8'h0f && data[31:0] == {21'd0, owed_notices[i].nid}) begin
        Notice sent;
        sent = owed_notices[i];
        owed_notices.delete(i);
        notices_seen++;
        check_merged_notices(sent);
        return;
      end
    end
    foreach (atomic_by_tag[tag]) begin
      AtomicRecord record;
      record = atomic_by_tag[tag];
      foreach (record.notices[i]) begin
        if (!record.flushed && record.notices[i].addr[47:12] == dw_addr[44:9]
            && data[31:0] == {21'd0, record.notices[i].nid}) begin
          fail($sformatf("notice %012h nid %0d issued before its atomic's acknowledge", {dw_addr, 3'b000},
                         data[10:0]));
          return;
        end
      end
    end
    fail($sformatf("unexpected posted write addr %012h be %02h data %016h", {dw_addr, 3'b000}, byte_enable,
                   data));
  endfunction

  // One atomic sends one notice, so every MSI merged into it must owe that same notice
  function automatic void check_merged_notices(Notice sent);
    for (int i = owed_notices.size() - 1; i >= 0; i--) begin
      if (owed_notices[i].atomic == sent.atomic) begin
        fail($sformatf("notice NID %0h to %012h follows an atomic that also set the bit of header %s, whose MSI PTE asks for NID %0h to %012h",
                       sent.nid, sent.addr, hdr_text(owed_notices[i].owner.header), owed_notices[i].nid,
                       owed_notices[i].addr));
        owed_notices.delete(i);
      end
    end
  endfunction

  function automatic void add_notice(AtomicRecord record, Expect e, Outcome o);
    Notice n;
    foreach (record.notices[i]) begin
      if (record.notices[i].addr == {o.nppn, 12'd0} && record.notices[i].nid == o.nid) begin
        return;
      end
    end
    n = new();
    n.addr = {o.nppn, 12'd0};
    n.nid = o.nid;
    n.owner = e;
    n.atomic = record.serial;
    record.notices.push_back(n);
  endfunction

  function automatic void on_atomic(bit [44:0] dw_addr, bit [63:0] operand, int tag);
    bit [47:0] base;
    int doubleword;
    Expect group [$];
    bit [63:0] covered;
    AtomicRecord record;
    Outcome alt;
    base = {dw_addr[44:6], 9'd0};
    doubleword = int'(dw_addr[5:1]);
    atomics_seen++;
    atomics_to[base] = atomics_to.exists(base) ? atomics_to[base] + 1 : 1;
    if (record_atomics) begin
      atomic_times.push_back(cycle);
    end
    if (dw_addr[0]) begin
      fail($sformatf("atomic to the enable doubleword %012h", {dw_addr, 3'b000}));
    end
    if (!mrif_fifo.exists(base) || mrif_fifo[base].items.size() == 0) begin
      fail($sformatf("unexpected atomic at %012h operand %016h", {dw_addr, 3'b000}, operand));
      return;
    end
    if (mrif_busy.exists(base)) begin
      fail($sformatf("atomic to MRIF %012h before the previous one's acknowledge", base));
    end
    covered = 0;
    for (int i = 0; i < mrif_fifo[base].items.size();) begin
      Expect e;
      e = mrif_fifo[base].items[i];
      void'(mrif_alt(e, base, alt));
      if (alt.doubleword == doubleword && operand[alt.bit_index]) begin
        group.push_back(e);
        covered[alt.bit_index] = 1;
        i++;
      end else if (!mrif_mandatory(e, base)) begin
        for (int j = e.alts.size() - 1; j >= 0; j--) begin
          if (e.alts[j] == alt) begin
            e.alts.delete(j);
          end
        end
        mrif_fifo[base].items.delete(i);
      end else begin
        break;
      end
    end
    if (group.size() == 0 || covered != operand) begin
      Outcome head;
      void'(mrif_alt(mrif_fifo[base].items[0], base, head));
      fail($sformatf("atomic at %012h operand %016h breaks arrival order: oldest waiting update is dw %0d bit %0d (header %s)",
                     {dw_addr, 3'b000}, operand, head.doubleword, head.bit_index,
                     hdr_text(mrif_fifo[base].items[0].header)));
      return;
    end
    record = new();
    record.base = base;
    record.serial = atomics_seen;
    foreach (group[i]) begin
      Outcome chosen;
      void'(mrif_alt(group[i], base, chosen));
      count_choice(group[i], chosen);
      record.members.push_back(group[i]);
      add_notice(record, group[i], chosen);
      if (group[i].msi_hit) begin
        int latency;
        latency = int'(cycle - group[i].accepted);
        if (latency > msi_latency_max) begin
          msi_latency_max = latency;
        end
      end
      resolve_msi(group[i]);
    end
    atomic_by_tag[tag] = record;
    mrif_busy[base] = 1;
  endfunction

  function automatic void on_atomic_ack(int tag, bit [1:0] status);
    AtomicRecord record;
    FaultCandidate f;
    if (!atomic_by_tag.exists(tag)) begin
      return;
    end
    record = atomic_by_tag[tag];
    atomic_by_tag.delete(tag);
    if (record.flushed) begin
      return;
    end
    mrif_busy.delete(record.base);
    if (status == 0) begin
      foreach (record.notices[i]) begin
        owed_notices.push_back(record.notices[i]);
      end
    end else begin
      fault_min++;
      fault_max += record.members.size();
      foreach (record.members[i]) begin
        f = new();
        f.cause = (status == 1) ? CAUSE_MRIF_ACCESS : CAUSE_MRIF_CORRUPT;
        f.device = record.members[i].device;
        f.zero_ok = 1;
        fault_candidates.push_back(f);
      end
    end
  endfunction

  function automatic void on_fab_request(bit [127:0] request);
    bit [1:0] opcode;
    bit [7:0] tag;
    bit [44:0] dw_addr;
    bit [7:0] byte_enable;
    bit [63:0] data;
    fab_rsp_t response;
    bit [42:0] block;
    opcode = request[1:0];
    tag = request[9:2];
    dw_addr = request[54:10];
    byte_enable = request[62:55];
    data = request[127:64];
    last_activity = cycle;
    if (core_quiet()) begin
      fail($sformatf("fabric request %032h during the reset or its restart period", request));
    end
    if (dut_credits <= 0) begin
      fail($sformatf("fabric request without a credit: %032h", request));
    end
    dut_credits--;
    credit_due.push_back(cycle + rand_range(credit_delay_min, credit_delay_max) - 1);
    if (request[63]) begin
      fail("fabric request with reserved bit 63 set");
    end
    case (opcode)
      2'd0: begin
        if (byte_enable != 0 || dw_addr[1:0] != 0 || tag > 8'h0f) begin
          fail($sformatf("malformed read %032h", request));
          return;
        end
        if (read_busy[tag[3:0]]) begin
          fail($sformatf("read tag %0d reused before its response%s", tag, stray_note(tag)));
        end
        read_busy[tag[3:0]] = 1;
        fabric_reads++;
        block = dw_addr[44:2];
        block_reads[block] = block_reads.exists(block) ? block_reads[block] + 1 : 1;
        response.tag = tag;
        response.block = block;
        response.status = model.mem.read_status({dw_addr, 3'b000}, 0);
        if (reread_status.exists(block) && block_reads[block] > 1) begin
          response.status = reread_status[block];
        end
        response.data = model.mem.read_block({dw_addr, 3'b000});
        response.due = cycle + rand_range(read_latency_min, read_latency_max) - 1;
        if (hold_first_read.exists(block) && block_reads[block] == 1) begin
          response.due = HELD_DUE;
        end
        rsp_pending.push_back(response);
      end
      2'd1: begin
        bit [1:0] status;
        if (byte_enable != 8'hff || tag < 8'h40 || tag > 8'h57) begin
          fail($sformatf("malformed atomic %032h", request));
          return;
        end
        if (atomic_busy[tag - 8'h40]) begin
          fail($sformatf("atomic tag %02h reused before its acknowledge%s", tag, stray_note(tag)));
        end
        atomic_busy[tag - 8'h40] = 1;
        status = model.mem.atomic_error.exists(dw_addr) ? model.mem.atomic_error[dw_addr] : 2'd0;
        if (status == 0) begin
          model.mem.atomic_or({dw_addr, 3'b000}, data);
        end
        response.tag = tag;
        response.status = status;
        response.data = {4{rand64()}};
        response.due = cycle + rand_range(atomic_latency_min, atomic_latency_max) - 1;
        rsp_pending.push_back(response);
        on_atomic(dw_addr, data, int'(tag));
      end
      2'd2: begin
        if (tag != 0) begin
          fail($sformatf("posted write with tag %02h", tag));
        end
        on_posted_write(dw_addr, byte_enable, data);
      end
      default: fail($sformatf("fabric request with opcode 3: %032h", request));
    endcase
  endfunction

  int fabric_reads = 0;

  function automatic string stray_note(bit [7:0] tag);
    if (!stray_edge.exists(tag)) begin
      return "";
    end
    return $sformatf(" (the last stray response with this tag came at edge %0d)", stray_edge[tag]);
  endfunction

  function automatic bit tag_busy(bit [7:0] tag);
    return (tag < 8'h10) ? read_busy[tag[3:0]] : atomic_busy[tag - 8'h40];
  endfunction

  function automatic void add_stray(bit [7:0] tag, longint due);
    fab_rsp_t response;
    response.tag = tag;
    response.status = 2'(rand_range(0, 2));
    response.data = {4{rand64()}};
    response.block = '0;
    response.due = due;
    stray_pending.push_back(response);
  endfunction

  function automatic void echo_stray(bit [7:0] tag);
    int percent;
    percent = (tag < 8'h10) ? stray_read_percent : stray_atomic_percent;
    if (percent > 0 && chance(percent)) begin
      add_stray(tag, cycle + rand_range(1, 8) - 1);
    end
  endfunction

  // Directed cases that time or fail particular reads of one 32-byte block
  localparam longint HELD_DUE = 64'h7fff_ffff_ffff;
  int block_reads [bit [42:0]];
  bit hold_first_read [bit [42:0]];
  bit [1:0] reread_status [bit [42:0]];

  function automatic void release_reads(bit [42:0] block);
    foreach (rsp_pending[i]) begin
      if (rsp_pending[i].block == block && rsp_pending[i].due == HELD_DUE) begin
        rsp_pending[i].due = cycle;
      end
    end
  endfunction

  // Core reset: the block and the translation block lose every request in flight
  function automatic void flush_core();
    north_q.delete();
    msi_order_q.delete();
    mrif_fifo.delete();
    msi_pending.delete();
    for (int i = 0; i < 16; i++) begin
      cand[i].live = 0;
      cand[i].owed = 0;
    end
    verdict_q.delete();
    reset_translation_block();
    foreach (atomic_by_tag[tag]) begin
      atomic_by_tag[tag].flushed = 1;
    end
    mrif_busy.delete();
    owed_notices.delete();
    fault_candidates.delete();
    fault_min = 0;
    fault_max = 0;
    fault_registers_known = 0;
    model.ddtp_mode = DDTP_OFF;
  endfunction

  function automatic void reset_translation_block();
    fsr_pending.delete();
    gst_pending.delete();
    gst_partial = 0;
    for (int i = 0; i < 8; i++) begin
      gst_busy[i] = 0;
    end
  endfunction

  // Core-clock monitor and neighbour drivers
  bit agg_valid_q = 0;
  bit fsr_valid_q = 0;
  bit gst_rsp_valid_q = 0;
  bit fab_rsp_valid_q = 0;
  bit [7:0] fab_rsp_tag_q;
  bit [1:0] fab_rsp_status_q;
  bit fab_rsp_stray_q = 0;
  bit hold_old_credits = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    clock_step();
  end

  task automatic clock_step();
    bit pin;
    bit [112:0] ft_now;
    pin = rst_n;

    // Core reset pin
    if (!pin && core_pin_q) begin
      core_fall = cycle;
      reset_translation_block();
      if (trace) $display("%0d core reset pin low", cycle);
    end
    if (pin && !core_pin_q) begin
      core_rise = cycle;
      quiet_until = cycle + 512;
      if (trace) $display("%0d core reset pin high", cycle);
    end
    if (trace && core_zero_window()) $display("%0d in reset: ready %b%b%b valid %b%b%b", cycle, agg_hdr_ready,
                                              xlt_fsr_ready, xlt_gst_rsp_ready, xlt_ctx_valid, xlt_gst_req_valid, fab_req_valid);
    core_pin_q = pin;
    if (!pin) begin
      dut_credits = 16;
    end
    if (!init_done && pin && core_rise >= 0 && cycle > core_rise + 3) begin
      init_done = 1;
    end

    // Feedthrough
    ft_now = {fab_ft_valid, fab_ft_data};
    if (ft_known >= 4) begin
      int delay;
      delay = 0;
      for (int d = 1; d < 8; d++) begin
        if (ft_history[d] == ft_now) begin
          delay = d;
          break;
        end
      end
      if (delay != 3) begin
        fail($sformatf("feedthrough output %029h is not the input of three cycles earlier (delay %0d)", ft_now, delay));
      end
      ft_latency = (delay > ft_latency) ? delay : ft_latency;
    end

    // Unknown values on control outputs
    if (init_done) begin
      if ($isunknown({agg_hdr_ready, xlt_ctx_valid, xlt_fsr_ready, xlt_gst_req_valid, xlt_gst_rsp_ready,
                      fab_req_valid, scan_out})) begin
        fail("unknown value on a control output");
      end
      if (ft_known >= 4 && $isunknown(fab_ft_valid)) begin
        fail("unknown feedthrough valid");
      end
    end

    // Nothing moves during a core reset
    if (core_zero_window() && cycle > 4) begin
      if (agg_hdr_ready || xlt_fsr_ready || xlt_gst_rsp_ready || xlt_ctx_valid || xlt_gst_req_valid
          || fab_req_valid) begin
        fail($sformatf("a port is active during core reset: ready %b%b%b valid %b%b%b", agg_hdr_ready,
                       xlt_fsr_ready, xlt_gst_rsp_ready, xlt_ctx_valid, xlt_gst_req_valid, fab_req_valid));
      end
    end else if (init_done && pin && cycle > core_rise + 3 && !xlt_gst_rsp_ready) begin
      fail("xlt_gst_rsp_ready is low out of reset");
    end

    // Valid and ready rules on the north outputs
    if (!core_zero_window() && pin) begin
      if (ctx_hold_q && (!xlt_ctx_valid || xlt_ctx_data != ctx_data_q)) begin
        fail("xlt_ctx valid dropped or data changed while ready was low");
      end
      if (gst_hold_q && (!xlt_gst_req_valid || xlt_gst_req_data != gst_data_q)) begin
        fail("xlt_gst_req valid dropped or data changed while ready was low");
      end
    end
    ctx_hold_q = xlt_ctx_valid && !xlt_ctx_ready && pin;
    ctx_data_q = xlt_ctx_data;
    gst_hold_q = xlt_gst_req_valid && !xlt_gst_req_ready && pin;
    gst_data_q = xlt_gst_req_data;

    // Transfers at this edge
    if (trace) begin
      if (agg_valid_q && agg_hdr_ready) $display("%0d hdr %s", cycle, hdr_text(hdr_cur.h));
      if (xlt_ctx_valid && xlt_ctx_ready) $display("%0d ctx %s fault=%0d cause=%0d fsr=%0d/%0d", cycle,
                                                   hdr_text(xlt_ctx_data[147:0]), xlt_ctx_data[148],
                                                   xlt_ctx_data[160:149], xlt_ctx_data[291], xlt_ctx_data[295:292]);
      if (fsr_valid_q && xlt_fsr_ready) $display("%0d fsr %032h", cycle, fsr_cur_data);
      if (xlt_gst_req_valid && xlt_gst_req_ready) $display("%0d gst_req %016h", cycle, xlt_gst_req_data);
      if (gst_rsp_valid_q && xlt_gst_rsp_ready) $display("%0d gst_rsp %016h", cycle, gst_cur_data);
      if (fab_req_valid) $display("%0d fab_req op=%0d tag=%02h addr=%012h be=%02h data=%016h", cycle,
                                  fab_req_data[1:0], fab_req_data[9:2], {fab_req_data[54:10], 3'b000},
                                  fab_req_data[62:55], fab_req_data[127:64]);
      if (fab_rsp_valid_q) $display("%0d fab_rsp tag=%02h status=%0d%s", cycle, fab_rsp_tag_q, fab_rsp_status_q,
                                    fab_rsp_stray_q ? " stray" : "");
    end
    if (agg_valid_q && agg_hdr_ready) begin
      last_activity = cycle;
      headers_accepted++;
      if (core_rise >= 0 && first_accept_after_reset <= core_rise) begin
        first_accept_after_reset = cycle;
      end
      on_header_accept(hdr_cur);
      agg_valid_q = 0;
    end
    if (xlt_ctx_valid && xlt_ctx_ready && !power_on_unsettled()) begin
      last_activity = cycle;
      on_context(xlt_ctx_data);
    end
    if (fsr_valid_q && xlt_fsr_ready) begin
      on_fsr_accept(fsr_cur_data);
      fsr_valid_q = 0;
    end
    if (xlt_gst_req_valid && xlt_gst_req_ready && !power_on_unsettled()) begin
      last_activity = cycle;
      on_gst_beat(xlt_gst_req_data);
    end
    if (gst_rsp_valid_q && xlt_gst_rsp_ready) begin
      gst_busy[gst_cur_data[2:0]] = 0;
      gst_rsp_valid_q = 0;
    end
    if (fab_req_valid && !power_on_unsettled()) begin
      on_fab_request(fab_req_data);
    end
    if (fab_rsp_valid_q && fab_rsp_stray_q) begin
      stray_edge[fab_rsp_tag_q] = cycle;
      strays_sent++;
    end else if (fab_rsp_valid_q) begin
      if (fab_rsp_tag_q < 8'h10) begin
        read_busy[fab_rsp_tag_q[3:0]] = 0;
      end else begin
        atomic_busy[fab_rsp_tag_q - 8'h40] = 0;
        if (!core_quiet()) begin
          on_atomic_ack(int'(fab_rsp_tag_q), fab_rsp_status_q);
        end
      end
      echo_stray(fab_rsp_tag_q);
    end
    if (fab_req_credit) begin
      if (!core_quiet() && pin) begin
        dut_credits++;
        if (dut_credits > 16) begin
          fail("bench: more than 16 credits returned");
        end
      end
    end
    if (cycle == core_fall + 2) begin
      flush_core();
    end

    drive_next();
  endtask

  task automatic drive_next();
    bit pin;
    pin = rst_n;

    // Aggregator
    if (!agg_valid_q && !hdr_hold && hdr_q.size() > 0 && chance(offer_percent)) begin
      hdr_cur = hdr_q.pop_front();
      agg_valid_q = 1;
    end
    agg_hdr_valid <= agg_valid_q;
    if (agg_valid_q) begin
      agg_hdr_data <= hdr_cur.h;
    end else begin
      agg_hdr_data <= {rand64(), rand64(), rand64()};
    end

    // Translation block
    if (!pin) begin
      xlt_ctx_ready <= 0;
      xlt_gst_req_ready <= 0;
      fsr_valid_q = 0;
      gst_rsp_valid_q = 0;
    end else begin
      xlt_ctx_ready <= !ctx_ready_force_low && chance(ctx_ready_percent);
      xlt_gst_req_ready <= chance(gst_req_ready_percent);
      if (!fsr_valid_q && !fsr_hold) begin
        for (int i = 0; i < fsr_pending.size(); i++) begin
          if (fsr_pending[i].due <= cycle && chance(fsr_offer_percent)) begin
            fsr_cur_data = fsr_pending[i].data;
            fsr_pending.delete(i);
            fsr_valid_q = 1;
            fsr_offer_cycle = cycle + 1;
            break;
          end
        end
      end
      if (!gst_rsp_valid_q) begin
        for (int i = 0; i < gst_pending.size(); i++) begin
          if (gst_pending[i].due <= cycle && chance(60)) begin
            gst_cur_data = gst_pending[i].data;
            gst_pending.delete(i);
            gst_rsp_valid_q = 1;
            break;
          end
        end
      end
    end
    xlt_fsr_valid <= fsr_valid_q;
    xlt_fsr_data <= fsr_valid_q ? fsr_cur_data : {rand64(), rand64()};
    xlt_gst_rsp_valid <= gst_rsp_valid_q;
    xlt_gst_rsp_data <= gst_rsp_valid_q ? gst_cur_data : rand64();

    // Fabric responses, one per cycle, earliest due first, strays in idle cycles
    fab_rsp_valid_q = 0;
    fab_rsp_stray_q = 0;
    begin
      int best;
      best = -1;
      for (int i = 0; i < rsp_pending.size(); i++) begin
        if (rsp_pending[i].due <= cycle && (best < 0 || rsp_pending[i].due < rsp_pending[best].due)) begin
          best = i;
        end
      end
      if (best < 0 && pin && !core_quiet()) begin
        if (stray_read_percent > 0 && chance(stray_read_percent / 10)) begin
          add_stray(8'(rand_range(0, 15)), cycle);
        end
        if (stray_atomic_percent > 0 && chance(stray_atomic_percent / 10)) begin
          add_stray(8'(rand_range(8'h40, 8'h57)), cycle);
        end
        for (int i = 0; i < stray_pending.size(); i++) begin
          if (stray_pending[i].due <= cycle) begin
            if (!tag_busy(stray_pending[i].tag)) begin
              fab_rsp_valid_q = 1;
              fab_rsp_stray_q = 1;
              fab_rsp_tag_q = stray_pending[i].tag;
              fab_rsp_status_q = stray_pending[i].status;
              fab_rsp_data <= stray_pending[i].data;
            end
            stray_pending.delete(i);
            break;
          end
        end
      end
      if (best >= 0) begin
        fab_rsp_valid_q = 1;
        fab_rsp_tag_q = rsp_pending[best].tag;
        fab_rsp_status_q = rsp_pending[best].status;
        fab_rsp_data <= rsp_pending[best].data;
        rsp_pending.delete(best);
      end else if (!fab_rsp_valid_q) begin
        fab_rsp_data <= {4{rand64()}};
      end
    end
    fab_rsp_valid <= fab_rsp_valid_q;
    fab_rsp_tag <= fab_rsp_valid_q ? fab_rsp_tag_q : 8'(rand64());
    fab_rsp_status <= fab_rsp_valid_q ? fab_rsp_status_q : 2'(rand64());

    // Credits, one per cycle
    begin
      bit give;
      give = 0;
      if (!credit_hold) begin
        for (int i = 0; i < credit_due.size(); i++) begin
          if (credit_due[i] <= cycle && !(hold_old_credits && (!core_pin_q || cycle < core_rise + 100))) begin
            credit_due.delete(i);
            give = 1;
            break;
          end
        end
      end
      fab_req_credit <= give;
    end

    // Feedthrough traffic
    for (int d = 7; d > 0; d--) begin
      ft_history[d] = ft_history[d-1];
    end
    ft_history[0] = {chance(50), rand64()[47:0], rand64()};
    xlt_ft_valid <= ft_history[0][112];
    xlt_ft_data <= ft_history[0][111:0];
    if (ft_known < 8) begin
      ft_known++;
    end
  endtask

  // Management-clock monitor and register port master
  localparam int REG_TIMEOUT = 6000;
  bit ack_q = 0;
  bit mgmt_init_done = 0;
  bit reg_go = 0;
  bit reg_go_write;
  bit [11:0] reg_go_addr;
  bit [63:0] reg_go_wdata;
  bit reg_done = 0;
  bit [63:0] reg_done_data;
  bit reg_abort = 0;
  int reg_state = 0;
  int reg_wait = 0;

  always @(posedge mgmt_clk) begin
    bit pin;
    mcycle = mcycle + 1;
    pin = mgmt_rst_n;
    if (!pin && mgmt_pin_q) begin
      mgmt_fall = mcycle;
    end
    if (pin && !mgmt_pin_q) begin
      mgmt_rise = mcycle;
    end
    mgmt_pin_q = pin;
    if (!mgmt_init_done && pin && mgmt_rise >= 0 && mcycle > mgmt_rise + 3) begin
      mgmt_init_done = 1;
    end
    if (mgmt_init_done) begin
      if ($isunknown(reg_ack) || (reg_ack && $isunknown(reg_rdata))) begin
        fail("unknown value on reg_ack or reg_rdata");
      end
      if (!reg_ack && reg_rdata != 0) begin
        fail($sformatf("reg_rdata %016h while reg_ack is low", reg_rdata));
      end
      if (reg_ack && !ack_q && !reg_req) begin
        fail($sformatf("reg_ack rose without a request (mgmt cycle %0d, reset rose at %0d, fell at %0d, master state %0d)", mcycle, mgmt_rise, mgmt_fall, reg_state));
      end
      if (mcycle >= mgmt_fall + 3 && (!pin || mcycle <= mgmt_rise + 1) && reg_ack) begin
        fail("reg_ack is high during management reset");
      end
    end
    ack_q = reg_ack;

    // Four-phase handshake
    if (reg_abort) begin
      reg_abort = 0;
      reg_req <= 0;
      reg_state = 0;
      reg_done = 1;
    end
    case (reg_state)
      0: begin
        if (reg_go && !reg_ack) begin
          reg_go = 0;
          reg_write <= reg_go_write;
          reg_addr <= reg_go_addr;
          reg_wdata <= reg_go_wdata;
          reg_req <= 1;
          reg_state = 1;
          reg_wait = 0;
        end
      end
      1: begin
        reg_wait++;
        if (reg_ack) begin
          reg_done_data = reg_rdata;
          reg_req <= 0;
          reg_state = 2;
          reg_wait = 0;
        end else if (reg_wait > REG_TIMEOUT) begin
          fail($sformatf("no reg_ack for %s of %03h", reg_go_write ? "write" : "read", reg_go_addr));
          reg_state = 3;
        end
      end
      2: begin
        reg_wait++;
        if (!reg_ack) begin
          reg_state = 0;
          reg_done = 1;
          reg_wdata <= rand64();
        end else if (reg_wait > REG_TIMEOUT) begin
          fail($sformatf("reg_ack stays high after the request of %03h fell", reg_go_addr));
          reg_state = 3;
        end
      end
      default: ;
    endcase
  end

  task automatic reg_access(bit write, bit [11:0] addr, bit [63:0] wdata, output bit [63:0] rdata);
    wait (reg_state == 0 && !reg_go);
    reg_go_write = write;
    reg_go_addr = addr;
    reg_go_wdata = wdata;
    reg_done = 0;
    reg_go = 1;
    wait (reg_done || reg_state == 3);
    rdata = reg_done_data;
  endtask

  task automatic reg_write_task(bit [11:0] addr, bit [63:0] wdata);
    bit [63:0] unused;
    reg_access(1, addr, wdata, unused);
  endtask

  task automatic reg_read_task(bit [11:0] addr, output bit [63:0] rdata);
    reg_access(0, addr, '0, rdata);
  endtask

  task automatic inval(bit [3:0] op, bit [23:0] device, bit [19:0] pid, bit [47:0] pte_addr);
    bit [63:0] value;
    value = '0;
    value[3:0] = op;
    if (op == 4) begin
      value[47:4] = pte_addr[47:4];
    end else begin
      value[27:4] = device;
      value[47:28] = pid;
    end
    reg_write_task(REG_INVAL, value);
  endtask

  task automatic inval_all();
    inval(1, 0, 0, 0);
    inval(3, 0, 0, 0);
    inval(5, 0, 0, 0);
  endtask

  task automatic program_ddtp(bit [3:0] mode, bit [35:0] ppn);
    bit [63:0] value;
    reg_write_task(REG_DDTP, {18'd0, ppn, 6'd0, mode});
    model.ddtp_mode = mode;
    model.ddtp_ppn = ppn;
    reg_read_task(REG_DDTP, value);
    if (value != {18'd0, ppn, 6'd0, mode}) begin
      fail($sformatf("DDTP reads %016h after writing mode %0d ppn %09h", value, mode, ppn));
    end
    inval_all();
  endtask

  task automatic read_caps();
    bit [63:0] value;
    reg_read_task(REG_CAPS, value);
    if (value[7:0] != 8'h10 || value[23:16] != 8'd16 || value[63:24] != 0) begin
      fail($sformatf("CAPS reads %016h", value));
    end
    tracker_entries = int'(value[15:8]);
    if (tracker_entries < 8 || tracker_entries > 24) begin
      fail($sformatf("CAPS gives %0d MRIF tracker entries", tracker_entries));
      tracker_entries = 16;
    end
  endtask

  // Memory image construction
  bit [35:0] next_page = 36'h0001_0000;
  bit [35:0] next_guest_page = 36'h0004_0000;

  function automatic bit [35:0] alloc_page();
    next_page++;
    return next_page - 1;
  endfunction

  function automatic bit [47:0] dc_address(bit [23:0] device);
    bit [8:0] index [3];
    int levels;
    bit [47:0] a;
    bit [47:0] entry_addr;
    bit [63:0] entry;
    index[0] = {3'b000, device[5:0]};
    index[1] = device[14:6];
    index[2] = device[23:15];
    levels = (model.ddtp_mode == DDTP_1LVL) ? 1 : (model.ddtp_mode == DDTP_2LVL) ? 2 : 3;
    a = {model.ddtp_ppn, 12'd0};
    for (int i = levels - 1; i > 0; i--) begin
      entry_addr = a + 48'(index[i]) * 8;
      entry = model.mem.read(entry_addr, 0);
      if (!entry[0]) begin
        entry = {18'd0, alloc_page(), 10'd1};
        model.mem.write(entry_addr, entry);
      end
      a = {entry[45:10], 12'd0};
    end
    return a + 48'(index[0]) * 64;
  endfunction

  function automatic void install_dc(bit [23:0] device, dc_t dc);
    bit [47:0] a;
    a = dc_address(device);
    model.mem.write(a, dc.tc);
    model.mem.write(a + 8, dc.iohgatp);
    model.mem.write(a + 16, dc.ta);
    model.mem.write(a + 24, dc.fsc);
    model.mem.write(a + 32, dc.msiptp);
    model.mem.write(a + 40, dc.mask);
    model.mem.write(a + 48, dc.pattern);
    model.mem.write(a + 56, 0);
  endfunction

  function automatic dc_t dc_plain(bit [15:0] gscid);
    dc_t dc;
    dc = '{default: '0};
    dc.tc = 64'h1 | (chance(50) ? 64'h2 : 0) | (chance(50) ? 64'h80 : 0) | (chance(50) ? 64'h100 : 0);
    if (gscid != 0) begin
      dc.iohgatp = {SV48, gscid, 8'd0, 36'(alloc_page() & ~36'h3)};
    end
    dc.ta = {32'd0, 20'(rand64()), 12'd0};
    return dc;
  endfunction

  function automatic dc_t dc_msi(bit [15:0] gscid, bit [35:0] table_ppn, bit [37:0] mask, bit [37:0] pattern);
    dc_t dc;
    dc = dc_plain(gscid);
    dc.msiptp = {4'd1, 24'd0, table_ppn};
    dc.mask = {26'd0, mask};
    dc.pattern = {26'd0, pattern};
    return dc;
  endfunction

  function automatic bit [35:0] table_page(bit [63:0] iohgatp);
    bit [35:0] guest;
    bit [35:0] host;
    if (iohgatp[63:60] == 0) begin
      return alloc_page();
    end
    guest = next_guest_page;
    next_guest_page++;
    host = alloc_page();
    model.gstage[model.gstage_key(iohgatp, {2'b00, guest})] = {1'b0, host};
    return guest;
  endfunction

  function automatic bit [47:0] table_spa(bit [63:0] iohgatp, bit [35:0] page);
    bit [47:0] spa;
    void'(model.table_address(iohgatp, {page, 12'd0}, spa));
    return spa;
  endfunction

  function automatic bit [47:0] pc_address(dc_t dc, bit [19:0] pid);
    bit [8:0] index [3];
    int levels;
    bit [35:0] page;
    bit [47:0] entry_addr;
    bit [63:0] entry;
    index[0] = {1'b0, pid[7:0]};
    index[1] = pid[16:8];
    index[2] = {6'd0, pid[19:17]};
    levels = (dc.fsc[63:60] == PD8) ? 1 : (dc.fsc[63:60] == PD17) ? 2 : 3;
    page = dc.fsc[35:0];
    for (int i = levels - 1; i > 0; i--) begin
      entry_addr = table_spa(dc.iohgatp, page) + 48'(index[i]) * 8;
      entry = model.mem.read(entry_addr, 0);
      if (!entry[0]) begin
        entry = {18'd0, table_page(dc.iohgatp), 10'd1};
        model.mem.write(entry_addr, entry);
      end
      page = entry[45:10];
    end
    return table_spa(dc.iohgatp, page) + 48'(index[0]) * 16;
  endfunction

  function automatic dc_t dc_pdt(bit [15:0] gscid, bit [3:0] pd_mode, bit dpe);
    dc_t dc;
    dc = dc_plain(gscid);
    dc.tc[5] = 1;
    dc.tc[9] = dpe;
    dc.fsc = {pd_mode, 24'd0, table_page(dc.iohgatp)};
    return dc;
  endfunction

  function automatic void install_pc(dc_t dc, bit [19:0] pid, bit [3:0] fs_mode);
    bit [47:0] a;
    bit [63:0] ta;
    bit [63:0] fsc;
    a = pc_address(dc, pid);
    ta = {32'd0, 20'(rand64()), 9'd0, 1'(rand64()), 1'(rand64()), 1'b1};
    fsc = (fs_mode == 0) ? 64'd0 : {fs_mode, 24'd0, alloc_page()};
    model.mem.write(a, ta);
    model.mem.write(a + 8, fsc);
  endfunction

  // Guest page of interrupt file `file` in a window
  function automatic bit [37:0] file_page(bit [37:0] mask, bit [37:0] pattern, bit [37:0] file);
    bit [37:0] page;
    int k;
    page = pattern & ~mask;
    k = 0;
    for (int i = 0; i < 38; i++) begin
      if (mask[i]) begin
        page[i] = file[k];
        k++;
      end
    end
    return page;
  endfunction

  function automatic bit [47:0] pte_address(bit [35:0] table_ppn, bit [37:0] file);
    bit [63:0] wide;
    wide = {16'd0, table_ppn, 12'd0} + {22'd0, file, 4'd0};
    return wide[47:0];
  endfunction

  function automatic void install_flat_pte(bit [35:0] table_ppn, bit [37:0] file, bit [35:0] target_ppn);
    bit [47:0] a;
    a = pte_address(table_ppn, file);
    model.mem.write(a, {10'd0, 8'd0, target_ppn, 7'd0, 2'd3, 1'b1});
    model.mem.write(a + 8, 0);
  endfunction

  function automatic void install_mrif_pte(bit [35:0] table_ppn, bit [37:0] file, bit [47:0] mrif_addr,
                                           bit [35:0] nppn, bit [10:0] nid);
    bit [47:0] a;
    a = pte_address(table_ppn, file);
    model.mem.write(a, {10'd0, 8'd0, mrif_addr[47:9], 4'd0, 2'd1, 1'b1});
    model.mem.write(a + 8, {3'd0, nid[10], 6'd0, 8'd0, nppn, nid[9:0]});
  endfunction

  // Header helpers
  int tag_counter = 0;

  function automatic bit [147:0] header(bit [23:0] device, bit pid_valid, bit [19:0] pid, bit write,
                                        bit [63:0] addr, bit [31:0] wdata);
    tag_counter++;
    return make_header(6'(tag_counter), device, pid_valid, pid, chance(20), !write && chance(10), write,
                       addr, wdata);
  endfunction

  function automatic void send(bit [147:0] h, bit hit = 0, bit msi_hit = 0, int group = 0);
    hdr_item_t item;
    item.h = h;
    item.hit = hit;
    item.msi_hit = msi_hit;
    item.group = group;
    hdr_q.push_back(item);
  endfunction

  function automatic bit [63:0] page_addr(bit [37:0] page, bit [11:0] offset);
    return {14'd0, page, offset[11:2], 2'b00};
  endfunction

  function automatic bit [63:0] random_addr();
    return {rand64()[63:12] & 52'h0_00ff_ffff_ffff, rand64()[11:2], 2'b00};
  endfunction

  // Waiting
  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_sent(int limit = 100000);
    longint start;
    start = cycle;
    while (hdr_q.size() > 0 || agg_valid_q) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("headers not accepted after %0d cycles (%0d waiting)", limit, hdr_q.size()));
        return;
      end
    end
  endtask

  function automatic int north_waiting();
    int n;
    n = 0;
    foreach (north_q[device]) begin
      n += north_q[device].items.size();
    end
    return n;
  endfunction

  function automatic int msi_output_waiting();
    int n;
    n = 0;
    foreach (msi_pending[i]) begin
      foreach (msi_pending[i].alts[j]) begin
        if (msi_pending[i].alts[j].kind inside {K_FLAT, K_MRIF}) begin
          bit droppable;
          droppable = 0;
          foreach (msi_pending[i].alts[k]) begin
            if (msi_pending[i].alts[k].kind inside {K_FAULT, K_DROP}) begin
              droppable = 1;
            end
          end
          if (!droppable) begin
            n++;
          end
          break;
        end
      end
    end
    return n;
  endfunction

  function automatic int candidates_live();
    int n;
    n = 0;
    for (int i = 0; i < 16; i++) begin
      if (cand[i].live) begin
        n++;
      end
    end
    return n;
  endfunction

  function automatic int atomics_live();
    int n;
    n = 0;
    foreach (atomic_by_tag[tag]) begin
      if (!atomic_by_tag[tag].flushed) begin
        n++;
      end
    end
    return n;
  endfunction

  function automatic string work_text();
    return $sformatf("north %0d, MSIs %0d, candidates %0d, verdicts %0d, atomics %0d, notices %0d, fabric %0d, G-stage %0d",
                     north_waiting(), msi_pending.size(), candidates_live(), verdict_q.size(), atomics_live(),
                     owed_notices.size(), rsp_pending.size(), gst_pending.size());
  endfunction

  // Waits until every request has left and the block is idle, then checks the fault registers
  task automatic drain(string label, int limit = 30000);
    longint start;
    bit [63:0] status;
    start = cycle;
    wait_sent(limit);
    forever begin
      @(posedge clk);
      if (stop_request) begin
        return;
      end
      if (cycle - start > limit) begin
        fail($sformatf("%s: requests still outstanding after %0d cycles: %s", label, limit, work_text()));
        return;
      end
      if (north_waiting() == 0 && msi_output_waiting() == 0 && candidates_live() == 0 && verdict_q.size() == 0
          && atomics_live() == 0 && owed_notices.size() == 0 && rsp_pending.size() == 0 && gst_pending.size() == 0
          && fsr_pending.size() == 0 && cycle - last_activity > 40) begin
        reg_read_task(REG_STATUS, status);
        if (status[15:0] == 0) begin
          break;
        end
        if (cycle - start > limit - 2000) begin
          $display("  STATUS %016h", status);
        end
      end
    end
    wait_cycles(100);
    if (msi_output_waiting() != 0 || north_waiting() != 0 || atomics_live() != 0) begin
      fail($sformatf("%s: output after the block was idle: %s", label, work_text()));
    end
    resolve_discards(label);
    reg_read_task(REG_STATUS, status);
    if (status != 0) begin
      fail($sformatf("%s: STATUS reads %016h when idle", label, status));
    end
    check_faults(label);
  endtask

  function automatic void resolve_discards(string label);
    while (msi_pending.size() > 0) begin
      Expect e;
      bit can_fault;
      bit can_drop;
      e = msi_pending[0];
      can_fault = 0;
      can_drop = 0;
      foreach (e.alts[i]) begin
        if (e.alts[i].kind == K_FAULT) begin
          FaultCandidate f;
          can_fault = 1;
          f = new();
          f.cause = e.alts[i].cause;
          f.device = e.device;
          f.zero_ok = e.alts[i].zero_device_ok;
          fault_candidates.push_back(f);
        end
        if (e.alts[i].kind == K_DROP) begin
          can_drop = 1;
        end
      end
      if (!can_fault && !can_drop) begin
        fail($sformatf("%s: MSI of header %s never left (%s)", label, hdr_text(e.header), e.alts[0].text()));
      end
      if (e.alts.size() > 1) begin
        foreach (e.alts[i]) begin
          if (e.alts[i].kind inside {K_FAULT, K_DROP}) begin
            count_choice(e, e.alts[i]);
            break;
          end
        end
      end
      if (can_fault) begin
        fault_max++;
        if (!can_drop) begin
          fault_min++;
        end
      end
      resolve_msi(e);
    end
  endfunction

  task automatic check_faults(string label);
    bit [63:0] count;
    bit [63:0] record;
    bit matched;
    reg_read_task(REG_FAULT_COUNT, count);
    reg_read_task(REG_FAULT_RECORD, record);
    if (fault_registers_known) begin
      if (count[63:32] != 0 || int'(count[31:0]) < fault_min || int'(count[31:0]) > fault_max) begin
        fail($sformatf("%s: FAULT_COUNT %0d, expected %0d to %0d", label, count, fault_min, fault_max));
      end
      if (fault_candidates.size() > 0) begin
        matched = 0;
        foreach (fault_candidates[i]) begin
          if (record[63] && record[11:0] == fault_candidates[i].cause
              && (record[35:12] == fault_candidates[i].device || (fault_candidates[i].zero_ok && record[35:12] == 0))) begin
            matched = 1;
          end
        end
        if (!matched || record[62:36] != 0) begin
          fail($sformatf("%s: FAULT_RECORD %016h matches no recorded fault (first: cause %0d device %06h)", label,
                         record, fault_candidates[0].cause, fault_candidates[0].device));
        end
      end else if (record != last_fault_record) begin
        fail($sformatf("%s: FAULT_RECORD changed to %016h without a fault", label, record));
      end
    end
    if (fault_max > 0 || !fault_registers_known) begin
      reg_write_task(REG_FAULT_COUNT, 0);
      reg_read_task(REG_FAULT_COUNT, count);
      if (count != 0) begin
        fail($sformatf("%s: FAULT_COUNT reads %0d after a clear", label, count));
      end
    end
    reg_read_task(REG_FAULT_RECORD, last_fault_record);
    fault_registers_known = 1;
    fault_min = 0;
    fault_max = 0;
    fault_candidates.delete();
  endtask

  // Table changes: the old and the new tables are both allowed until the invalidation is acknowledged
  function automatic void change_begin();
    model.mem.begin_change();
  endfunction

  task automatic change_finish(bit [3:0] op, bit [23:0] device, bit [19:0] pid, bit [47:0] pte_addr,
                               bit [47:0] queued_mrif = '0);
    change_commit();
    if (queued_mrif != 0) begin
      queued_take_new(queued_mrif);
    end
    inval(op, device, pid, pte_addr);
    model.mem.end_change();
  endtask

  // Every word in the MRIF queue at an MSI PTE invalidation looks its PTE up
  // again, so MSIs of this MRIF that the caller knows to be queued may only take
  // the changed PTE
  function automatic void queued_take_new(bit [47:0] base);
    foreach (msi_pending[i]) begin
      Expect e;
      Outcome found;
      bit any_new;
      e = msi_pending[i];
      any_new = 0;
      foreach (e.alts[j]) begin
        any_new |= e.alts[j].view_new;
      end
      if (mrif_alt(e, base, found) && any_new) begin
        leave_mrif_fifos(e);
        for (int j = e.alts.size() - 1; j >= 0; j--) begin
          if (!e.alts[j].view_new) begin
            e.alts.delete(j);
          end
        end
        enter_mrif_fifos(e);
      end
    end
  endfunction

  // Start of every test
  task automatic startup();
    // The management reset lasts 4 of its cycles and reaches its flags
    // before the core leaves reset, as the power-on rule asks.
    rst_n = 0;
    mgmt_rst_n = 0;
    repeat (24) @(posedge clk);
    #(0.3);
    mgmt_rst_n = 1;
    repeat (3) @(posedge clk);
    #(0.4);
    rst_n = 1;
    repeat (20) @(posedge clk);
    read_caps();
  endtask

  // Sets up one 3LVL directory with the given devices' contexts
  bit [35:0] root_ppn;

  task automatic setup_directory(bit [3:0] mode);
    root_ppn = alloc_page();
    model.ddtp_mode = mode;
    model.ddtp_ppn = root_ppn;
    program_ddtp(mode, root_ppn);
  endtask

  // Workload
  typedef struct {
    bit [23:0] device;
    bit pid_valid;
    bit [19:0] pid;
    int kind;
    bit [37:0] mask;
    bit [37:0] pattern;
    bit [35:0] fs_ppn;
  } key_t;

  key_t hit_keys [$];

  function automatic bit [63:0] addr_outside(key_t k);
    bit [63:0] a;
    a = random_addr();
    a[49:12] = {14'h0aa, a[35:12]};
    return a;
  endfunction

  task automatic test_workload();
    bit [35:0] table_ppn;
    bit [23:0] device;
    dc_t dc;
    key_t k;
    key_t miss_keys [$];
    bit [23:0] msi_devices [$];
    bit [35:0] msi_tables [$];
    bit [23:0] mrif_device;
    bit [35:0] mrif_table;
    int mrifs;
    bit [37:0] mask;
    bit [37:0] pattern;
    bit [63:0] fs_iova [$];
    int n;
    real hit_rate;
    real msi_rate;
    real mrif_rate;
    max_cycles = 60000;
    read_latency_min = 40;
    read_latency_max = 120;
    setup_directory(DDTP_3LVL);

    // Hit devices, one per DC set
    for (int i = 0; i < 48; i++) begin
      device = {9'h0a5, 9'(i * 7), 6'(i)};
      k.device = device;
      k.pid_valid = 0;
      k.pid = 0;
      k.kind = i % 4;
      k.fs_ppn = 0;
      case (i % 4)
        0: begin
          dc = dc_pdt(16'(100 + i), PD8, 0);
          install_dc(device, dc);
          for (int j = 0; j < 2; j++) begin
            k.pid_valid = 1;
            k.pid = 20'(i * 2 + j);
            install_pc(dc, k.pid, (j == 0) ? SV39 : 4'd0);
            hit_keys.push_back(k);
          end
        end
        1: begin
          table_ppn = alloc_page();
          mask = 38'h7;
          pattern = 38'h3_0000 + 38'(i * 16);
          dc = dc_msi(16'(200 + i), table_ppn, mask, pattern);
          dc.fsc = {SV39, 24'd0, alloc_page()};
          install_dc(device, dc);
          for (int f = 0; f < 8; f++) begin
            install_flat_pte(table_ppn, 38'(f), 36'h4_0000 + 36'(i * 8 + f));
          end
          k.mask = mask;
          k.pattern = pattern;
          k.fs_ppn = dc.fsc[35:0];
          hit_keys.push_back(k);
        end
        2: begin
          table_ppn = alloc_page();
          mask = 38'h7f;
          pattern = 38'h2_8000;
          dc = dc_msi(0, table_ppn, mask, pattern);
          install_dc(device, dc);
          k.mask = mask;
          k.pattern = pattern;
          hit_keys.push_back(k);
        end
        default: begin
          dc = dc_plain(16'(300 + i));
          install_dc(device, dc);
          hit_keys.push_back(k);
        end
      endcase
    end

    // Devices that always miss: invalid contexts and a failing directory read
    for (int i = 0; i < 4; i++) begin
      device = {9'h0a5, 9'(i * 7), 6'(48 + i)};
      dc = dc_plain(0);
      if (i < 3) begin
        dc.tc[0] = 0;
        install_dc(device, dc);
      end else begin
        install_dc(device, dc);
        model.mem.set_error(dc_address(device), 2'd2);
      end
      k.device = device;
      k.pid_valid = 0;
      k.kind = 9;
      miss_keys.push_back(k);
    end

    // Interrupt-file devices: files 8d to 8d+7 keep their PTEs in distinct sets
    for (int d = 0; d < 8; d++) begin
      device = {9'h0a5, 9'(d * 3), 6'(52 + d)};
      table_ppn = alloc_page();
      dc = dc_msi(0, table_ppn, 38'h7f, 38'h2_8000);
      install_dc(device, dc);
      for (int f = 0; f < 8; f++) begin
        install_flat_pte(table_ppn, 38'(d * 8 + f), 36'h5_0000 + 36'(d * 8 + f));
      end
      msi_devices.push_back(device);
      msi_tables.push_back(table_ppn);
    end

    // MRIF device: at least twice as many MRIFs as tracker entries, files 64 and up
    mrif_device = {9'h0a5, 9'd1, 6'd60};
    mrif_table = alloc_page();
    install_dc(mrif_device, dc_msi(0, mrif_table, 38'h7f, 38'h2_8000));
    mrifs = 2 * tracker_entries + 2;
    for (int m = 0; m < mrifs; m++) begin
      install_mrif_pte(mrif_table, 38'(64 + m), 48'h6000_0000 + 48'(m * 512), 36'h7_0000 + 36'(m % 4), 11'(m + 1));
    end

    // Warm the context caches
    foreach (hit_keys[i]) begin
      send(header(hit_keys[i].device, hit_keys[i].pid_valid, hit_keys[i].pid, 0, random_addr(), 0));
    end
    drain("workload warm-up");

    // Window a1: context hits only, offered every cycle
    n = 3000;
    for (int i = 0; i < n; i++) begin
      k = hit_keys[rand_range(0, hit_keys.size() - 1)];
      if (k.kind == 1 || !chance(40)) begin
        send(header(k.device, k.pid_valid, k.pid, 0, random_addr(), 0), 1, 0, 1);
      end else begin
        send(header(k.device, k.pid_valid, k.pid, 1, addr_outside(k), 32'(rand64())), 1, 0, 1);
      end
    end
    wait_sent();
    hit_rate = real'(group_count[1] - 1) / real'(group_last[1] - group_first[1]);
    $display("FIGURE hit_headers_per_cycle %0.3f", hit_rate);

    // Window a2: hits with first-stage MSI writes, misses and replays mixed in
    for (int i = 0; i < n; i++) begin
      int r;
      r = rand_range(0, 199);
      if (r < 3) begin
        k = miss_keys[rand_range(0, miss_keys.size() - 1)];
        for (int j = 0; j < rand_range(1, 3); j++) begin
          send(header(k.device, 0, 0, 0, random_addr(), 0), 0, 0, 2);
        end
      end else if (r < 20) begin
        bit [63:0] iova;
        do begin
          k = hit_keys[rand_range(0, hit_keys.size() - 1)];
        end while (k.kind != 1);
        iova = random_addr();
        if (chance(70)) begin
          fs_map[{k.fs_ppn, iova[49:12]}] = {1'b0, file_page(k.mask, k.pattern, 38'(rand_range(0, 7)))};
          iova[11:0] = chance(50) ? 12'h000 : 12'(rand_range(0, 1023) * 4);
        end
        send(header(k.device, 0, 0, 1, iova, 32'(rand64())), 1, 0, 2);
      end else begin
        k = hit_keys[rand_range(0, hit_keys.size() - 1)];
        if (k.kind == 1 || !chance(30)) begin
          send(header(k.device, k.pid_valid, k.pid, 0, random_addr(), 0), 1, 0, 2);
        end else begin
          send(header(k.device, k.pid_valid, k.pid, 1, addr_outside(k), 32'(rand64())), 1, 0, 2);
        end
      end
    end
    drain("workload hit window");
    $display("first-stage MSI latency, header to interrupt-file write: %0d cycles (largest)", fsr_msi_latency_max);
    $display("mixed window: %0d headers in %0d cycles", group_count[2], group_last[2] - group_first[2]);
    $display("FIGURE ctx_latency_cycles %0d", ctx_latency_max);

    // Window b: MSI PTE hits, flat, one per cycle
    credit_delay_min = 2;
    credit_delay_max = 4;
    foreach (msi_devices[d]) begin
      for (int f = 0; f < 8; f++) begin
        send(header(msi_devices[d], 0, 0, 1, page_addr(file_page(38'h7f, 38'h2_8000, 38'(d * 8 + f)), 0), 32'(f)));
      end
    end
    drain("workload PTE warm-up");
    for (int i = 0; i < 2000; i++) begin
      int d;
      int f;
      d = rand_range(0, msi_devices.size() - 1);
      f = rand_range(0, 7);
      send(header(msi_devices[d], 0, 0, 1, page_addr(file_page(38'h7f, 38'h2_8000, 38'(d * 8 + f)),
                                                      12'(rand_range(0, 1023) * 4)), 32'(rand64())), 0, 1, 3);
    end
    drain("workload MSI window");
    msi_rate = real'(write_count[3] - 1) / real'(write_last[3] - write_first[3]);
    $display("FIGURE msi_writes_per_cycle %0.3f", msi_rate);
    $display("FIGURE msi_latency_cycles %0d", msi_latency_max);

    // Window c: sustained MRIF updates, doublewords rotated so that none merge
    credit_delay_min = 1;
    credit_delay_max = 6;
    atomic_latency_min = 150;
    atomic_latency_max = 150;
    offer_percent = 50;
    for (int i = 0; i < 300; i++) begin
      int m;
      m = i % mrifs;
      send(header(mrif_device, 0, 0, 1, page_addr(file_page(38'h7f, 38'h2_8000, 38'(64 + m)), 0),
                  32'(((i / mrifs) % 32) * 64 + rand_range(0, 63))), 0, 0, 4);
    end
    atomic_times.delete();
    record_atomics = 1;
    drain("workload MRIF window", 20000);
    record_atomics = 0;
    offer_percent = 100;
    if (atomic_times.size() < 240) begin
      fail($sformatf("only %0d atomics in the MRIF window", atomic_times.size()));
      mrif_rate = 0;
    end else begin
      mrif_rate = real'(atomic_times[229] - atomic_times[50]) / 179.0;
    end
    $display("FIGURE mrif_cycles_per_update %0.2f", mrif_rate);
    $display("FIGURE mrif_tracker_entries %0d", tracker_entries);
    $display("FIGURE ft_latency_cycles %0d", ft_latency);
    if (ctx_latency_max > 7 || msi_latency_max > 12 || ft_latency != 3) begin
      fail("a latency bound is missed");
    end
  endtask

  // Devices with an MSI page table
  typedef struct {
    bit [23:0] device;
    bit [35:0] table_ppn;
    bit [37:0] mask;
    bit [37:0] pattern;
    dc_t dc;
  } msi_dev_t;

  bit [47:0] next_mrif = 48'h6000_0000;
  bit [35:0] next_target = 36'h4_0000;

  function automatic msi_dev_t new_msi_device(bit [23:0] device, bit [37:0] mask, bit [37:0] pattern,
                                              bit iosatp = 0);
    msi_dev_t m;
    m.device = device;
    m.table_ppn = alloc_page();
    m.mask = mask;
    m.pattern = pattern;
    m.dc = dc_msi(chance(50) ? 16'(rand_range(1, 4000)) : 16'd0, m.table_ppn, mask, pattern);
    if (iosatp) begin
      m.dc.fsc = {SV39, 24'd0, alloc_page()};
    end
    install_dc(device, m.dc);
    return m;
  endfunction

  function automatic bit [47:0] add_mrif(msi_dev_t m, int file);
    bit [47:0] base;
    base = next_mrif;
    next_mrif += 512;
    install_mrif_pte(m.table_ppn, 38'(file), base, 36'h7_0000 + 36'(file % 8), 11'(rand_range(1, 2047)));
    return base;
  endfunction

  function automatic void add_flat(msi_dev_t m, int file);
    install_flat_pte(m.table_ppn, 38'(file), next_target);
    next_target++;
  endfunction

  function automatic bit [63:0] msi_addr(msi_dev_t m, int file, bit [11:0] offset = 0);
    return page_addr(file_page(m.mask, m.pattern, 38'(file)), offset);
  endfunction

  function automatic void send_msi(msi_dev_t m, int file, bit [31:0] data, bit [11:0] offset = 0);
    send(header(m.device, 0, 0, 1, msi_addr(m, file, offset), data));
  endfunction

  // Occupies every tracker entry with one MSI to each of its own MRIFs
  function automatic void fill_tracker(msi_dev_t m, int first_file);
    for (int i = 0; i < tracker_entries; i++) begin
      void'(add_mrif(m, first_file + i));
      send_msi(m, first_file + i, 32'(rand_range(0, 2047)));
    end
  endfunction

  // Walks and faults
  bit [11:0] unmapped_registers [5] = '{12'h004, 12'h030, 12'h038, 12'h400, 12'hff8};
  bit [3:0] illegal_ddtp_modes [3] = '{4'd5, 4'd9, 4'd15};

  task automatic test_walks();
    dc_t dc;
    bit [23:0] d;
    bit [47:0] a;
    msi_dev_t m;
    msi_dev_t wide;
    msi_dev_t narrow;
    bit [63:0] v;
    bit [19:0] pid;
    max_cycles = 80000;
    read_latency_min = 10;
    read_latency_max = 80;

    // Register map: unmapped and read-only addresses, and DDTP modes above 4
    foreach (unmapped_registers[i]) begin
      reg_write_task(unmapped_registers[i], rand64());
      reg_read_task(unmapped_registers[i], v);
      if (v != 0) begin
        fail($sformatf("unmapped register %03h reads %016h", unmapped_registers[i], v));
      end
    end
    reg_read_task(REG_INVAL, v);
    if (v != 0) begin
      fail($sformatf("INVAL reads %016h", v));
    end
    reg_write_task(REG_CAPS, '1);
    read_caps();
    reg_write_task(REG_STATUS, '1);
    reg_write_task(REG_FAULT_RECORD, '1);
    reg_read_task(REG_STATUS, v);
    if (v != 0) begin
      fail($sformatf("STATUS reads %016h after a write, idle", v));
    end
    reg_read_task(REG_FAULT_RECORD, v);
    if (v != last_fault_record) begin
      fail($sformatf("FAULT_RECORD reads %016h after a write", v));
    end
    reg_write_task(REG_FAULT_COUNT, '1);
    reg_read_task(REG_FAULT_COUNT, v);
    if (v != 0) begin
      fail($sformatf("FAULT_COUNT reads %0d after a write of all ones", v));
    end
    foreach (illegal_ddtp_modes[i]) begin
      reg_write_task(REG_DDTP, {18'd0, 36'h0_0777, 6'd0, illegal_ddtp_modes[i]});
      reg_read_task(REG_DDTP, v);
      if (v != 0) begin
        fail($sformatf("DDTP reads %016h after a write of mode %0d", v, illegal_ddtp_modes[i]));
      end
    end

    // DDTP Off, then Bare
    for (int i = 0; i < 4; i++) begin
      send(header(24'(rand64()), 0, 0, chance(50), random_addr(), 32'(rand64())));
    end
    drain("DDTP Off");
    program_ddtp(DDTP_BARE, 0);
    for (int i = 0; i < 4; i++) begin
      send(header(24'(rand64()), chance(50), 20'(rand64()), chance(50), random_addr(), 32'(rand64())));
    end
    drain("DDTP Bare");

    // One level: six bits of device ID
    setup_directory(DDTP_1LVL);
    for (int i = 0; i < 6; i++) begin
      install_dc(24'(i * 9), dc_plain(16'(i)));
      send(header(24'(i * 9), 0, 0, chance(50), random_addr(), 0));
    end
    m = new_msi_device(24'd60, 38'h7, 38'h2_8000);
    add_flat(m, 3);
    send_msi(m, 3, 32'h1234, 12'h004);
    send(header(24'd64, 0, 0, 0, random_addr(), 0));
    send(header(24'h80_0001, 0, 0, 0, random_addr(), 0));
    drain("1LVL");

    // Two levels: fifteen bits
    setup_directory(DDTP_2LVL);
    for (int i = 0; i < 6; i++) begin
      d = {9'd0, 9'(i * 37 + 1), 6'(i)};
      install_dc(d, dc_plain(16'(i + 10)));
      send(header(d, 0, 0, chance(50), random_addr(), 0));
    end
    send(header(24'h00_8000, 0, 0, 0, random_addr(), 0));
    drain("2LVL");

    // Three levels and process directories of each depth, with and without G-stage pointers
    setup_directory(DDTP_3LVL);
    for (int i = 0; i < 6; i++) begin
      d = {9'(i * 61 + 1), 9'(i * 37 + 1), 6'(i)};
      install_dc(d, dc_plain(16'(i + 20)));
      send(header(d, 0, 0, chance(50), random_addr(), 0));
    end
    for (int i = 0; i < 6; i++) begin
      bit [3:0] mode;
      mode = (i % 3 == 0) ? PD8 : (i % 3 == 1) ? PD17 : PD20;
      d = {9'(i + 100), 9'(i * 5), 6'(10 + i)};
      dc = dc_pdt((i < 3) ? 16'd0 : 16'(500 + i), mode, i == 4);
      install_dc(d, dc);
      for (int j = 0; j < 3; j++) begin
        pid = (mode == PD8) ? 20'(j * 70 + i) : (mode == PD17) ? 20'(j * 20000 + i * 3 + 1) : 20'(j * 300000 + i);
        install_pc(dc, pid, (j == 2) ? 4'd0 : SV48);
        send(header(d, 1, pid, chance(50), random_addr(), 0));
        send(header(d, 1, pid, 0, random_addr(), 0));
      end
      if (i == 4) begin
        install_pc(dc, 0, SV39);
      end
      send(header(d, 0, 0, 0, random_addr(), 0));
    end
    d = {9'd7, 9'd7, 6'd7};
    install_dc(d, dc_plain(16'd7));
    send(header(d, 1, 20'd5, 0, random_addr(), 0));
    drain("3LVL and process directories");

    // Headers of one device join its walk and leave in order
    read_latency_min = 100;
    read_latency_max = 150;
    d = {9'd300, 9'd3, 6'd33};
    dc = dc_pdt(16'd77, PD17, 0);
    install_dc(d, dc);
    install_pc(dc, 20'h0_1234, SV39);
    install_pc(dc, 20'h1_0234, SV48);
    for (int i = 0; i < 10; i++) begin
      send(header(d, i % 3 != 2, (i % 2) ? 20'h0_1234 : 20'h1_0234, 0, random_addr(), 0));
    end
    drain("joined walks");
    fill_join_sweep();

    // Walk requests whose keys differ only in kind. The MSI table lies at page
    // 0x1234, so the PTE of file f has address bits 47:4 equal to device ID
    // 0x123400 + f. Nine slow walks ahead keep both requests in the queue,
    // and eleven requests a round move them on by eleven of its 24 places.
    read_latency_min = 10;
    read_latency_max = 80;
    m = new_msi_device({9'h170, 9'd1, 6'd1}, 38'h1f, 38'h2_8000);
    m.table_ppn = 36'h0_1234;
    m.dc.msiptp = {4'd1, 24'd0, m.table_ppn};
    install_dc(m.device, m.dc);
    send(header(m.device, 0, 0, 0, random_addr(), 0));
    drain("MSI device with a low table");
    read_latency_min = 60;
    read_latency_max = 70;
    for (int round = 0; round < 24; round++) begin
      for (int i = 0; i < 9; i++) begin
        d = {9'h171, 9'(round), 6'(i + 8)};
        install_dc(d, dc_plain(16'(i + 30)));
        send(header(d, 0, 0, 0, random_addr(), 0));
      end
      add_flat(m, round);
      send_msi(m, round, 32'h55, 12'h004);
      wait_sent();
      wait_cycles(20);
      a = pte_address(m.table_ppn, 38'(round));
      d = a[27:4];
      install_dc(d, dc_plain(16'd41));
      send(header(d, 0, 0, 0, random_addr(), 0));
      drain($sformatf("walk keys that differ only in kind, round %0d", round));
    end
    read_latency_min = 10;
    read_latency_max = 80;

    // Directory faults
    send(header({9'h1f0, 9'd1, 6'd1}, 0, 0, 0, random_addr(), 0));
    d = {9'h1e0, 9'd1, 6'd1};
    install_dc(d, dc_plain(0));
    model.mem.set_error({root_ppn, 12'd0} + 48'h1e0 * 8, 2'd1);
    send(header(d, 0, 0, 0, random_addr(), 0));
    d = {9'h1d0, 9'd1, 6'd1};
    install_dc(d, dc_plain(0));
    model.mem.set_error({root_ppn, 12'd0} + 48'h1d0 * 8, 2'd2);
    send(header(d, 0, 0, 0, random_addr(), 0));
    model.mem.write({root_ppn, 12'd0} + 48'h1c0 * 8, {18'd0, alloc_page(), 10'd1});
    send(header({9'h1c0, 9'd5, 6'd1}, 0, 0, 0, random_addr(), 0));
    d = {9'h1b0, 9'd1, 6'd2};
    install_dc(d, dc_plain(0));
    model.mem.set_error(dc_address(d) + 32, 2'd1);
    send(header(d, 0, 0, 0, random_addr(), 0));
    d = {9'h1b0, 9'd1, 6'd4};
    install_dc(d, dc_plain(0));
    model.mem.set_error(dc_address(d), 2'd2);
    send(header(d, 0, 0, 0, random_addr(), 0));
    for (int i = 0; i < 9; i++) begin
      d = {9'h1a0, 9'd2, 6'(i)};
      dc = dc_plain(16'd9);
      case (i)
        0: dc.tc[0] = 0;
        1: dc.iohgatp[63:60] = 4'd5;
        2: dc.fsc = {4'd3, 24'd0, alloc_page()};
        3: begin
          dc.tc[5] = 1;
          dc.fsc = {4'd5, 24'd0, alloc_page()};
        end
        4: dc.msiptp = {4'd2, 24'd0, alloc_page()};
        5: dc.iohgatp[40] = 1;
        6: dc.fsc = {SV39, 23'd0, 1'b1, alloc_page()};
        7: dc.msiptp = {4'd1, 20'd0, 4'b1000, alloc_page()};
        default: ;
      endcase
      install_dc(d, dc);
      send(header(d, i == 8, 20'd3, 0, random_addr(), 0));
    end
    drain("directory faults");

    // A faulted context is not cached
    d = {9'h1a0, 9'd2, 6'd0};
    a = dc_address(d);
    model.mem.write(a, model.mem.read(a, 0) | 64'h1);
    send(header(d, 0, 0, 0, random_addr(), 0));
    drain("context after a fault");

    // Process-directory faults
    for (int i = 0; i < 8; i++) begin
      bit [47:0] pc;
      d = {9'h190, 9'(i), 6'(i)};
      dc = dc_pdt((i >= 6) ? 16'(900 + i) : 16'd0, PD17, 0);
      install_dc(d, dc);
      pid = 20'(i * 256 + 1);
      case (i)
        0: pid = 20'h1_f001;
        1: begin
          install_pc(dc, pid, SV39);
          pc = pc_address(dc, pid);
          model.mem.write(pc, 0);
        end
        2: begin
          install_pc(dc, pid, SV39);
          pc = pc_address(dc, pid);
          model.mem.write(pc + 8, {4'd4, 24'd0, 36'd5});
        end
        3: begin
          install_pc(dc, pid, SV39);
          pc = pc_address(dc, pid);
          model.mem.write(pc + 8, {SV39, 22'd0, 2'b10, 36'd5});
        end
        4: begin
          install_pc(dc, pid, SV39);
          model.mem.set_error(table_spa(dc.iohgatp, dc.fsc[35:0]) + 48'(pid[16:8]) * 8, 2'd1);
        end
        5: begin
          install_pc(dc, pid, SV39);
          model.mem.set_error(pc_address(dc, pid), 2'd2);
        end
        6: begin
          install_pc(dc, pid, SV39);
          model.gstage[model.gstage_key(dc.iohgatp, {2'b00, dc.fsc[35:0]})][36] = 1;
        end
        default: begin
          install_pc(dc, pid, SV39);
          v = model.mem.read(table_spa(dc.iohgatp, dc.fsc[35:0]) + 48'(pid[16:8]) * 8, 0);
          model.gstage[model.gstage_key(dc.iohgatp, {2'b00, v[45:10]})][36] = 1;
        end
      endcase
      send(header(d, 1, pid, 0, random_addr(), 0));
    end
    drain("process-directory faults");

    // MSI PTE outcomes: one fault alone, so that the record is exact
    m = new_msi_device({9'h180, 9'd1, 6'd1}, 38'h1f, 38'h3_0000);
    send_msi(m, 1, 32'd77);
    drain("invalid MSI PTE");
    for (int f = 2; f < 13; f++) begin
      if (f == 11) begin
        continue;
      end
      a = pte_address(m.table_ppn, 38'(f));
      case (f)
        2: model.mem.write(a, 64'h5);
        3: begin
          add_flat(m, f);
          model.mem.write(a, model.mem.read(a, 0) | (64'h1 << 50));
        end
        4: begin
          void'(add_mrif(m, f));
          model.mem.write(a, model.mem.read(a, 0) | (64'h1 << 47));
        end
        5, 6: void'(add_mrif(m, f));
        10: begin
          add_flat(m, f);
          model.mem.set_error(a, 2'd1);
        end
        12: begin
          add_flat(m, f);
          model.mem.set_error(a, 2'd2);
        end
        default: add_flat(m, f);
      endcase
      if (f == 5) begin
        send_msi(m, f, 32'd3000);
      end else if (f == 6) begin
        send_msi(m, f, 32'd5, 12'h040);
      end else begin
        send_msi(m, f, 32'(rand64()), 12'(rand_range(0, 1023) * 4));
      end
    end
    wide = new_msi_device({9'h180, 9'd2, 6'd2}, 38'h0f_ffff_ffff, 38'h0, 0);
    install_flat_pte(wide.table_ppn, 38'h1_2345_6789, next_target);
    send(header(wide.device, 0, 0, 1, page_addr(38'h1_2345_6789, 12'h010), 32'hcafe));
    drain("MSI PTE outcomes");

    // Window mask bit 10 alone
    // The walker is idle here, so the context fill comes from walk 0 and every
    // walk's term of the fill mux carries the mask bit.
    narrow = new_msi_device({9'h180, 9'd3, 6'd3}, 38'h400, 38'h0, 0);
    add_flat(narrow, 1);
    send_msi(narrow, 1, 32'h5a5a);
    drain("MSI window mask bit 10");

    // More than 16 faults between two reads of FAULT_COUNT
    for (int i = 0; i < 21; i++) begin
      send_msi(m, 1, 32'(i));
    end
    drain("21 MSIs to an invalid PTE");

    test_reserved_bits();
    test_dc_settings();
  endtask

  // Directed fault cases in flight, so that a miss names its case
  bit [11:0] directed_cause [bit [23:0]];
  string directed_case [bit [23:0]];
  string reserved_msi_case = "";

  always @(posedge clk) begin
    bit [23:0] device;
    device = xlt_ctx_data[29:6];
    if (xlt_ctx_valid && xlt_ctx_ready && directed_case.exists(device)) begin
      if (xlt_ctx_data[148] != (directed_cause[device] != 0) || xlt_ctx_data[160:149] != directed_cause[device]
          || (xlt_ctx_data[148] && xlt_ctx_data[319:161] != 0)) begin
        fail($sformatf("%s: context of device %06h left with fault %0d cause %0d ctx[319:161]=%h, expected cause %0d",
                       directed_case[device], device, xlt_ctx_data[148], xlt_ctx_data[160:149],
                       xlt_ctx_data[319:161], directed_cause[device]));
      end
    end
    if (fab_req_valid && fab_req_data[1:0] != 0 && reserved_msi_case != "") begin
      fail($sformatf("reserved bits, %s: request of opcode %0d left, expected a discard with fault 263",
                     reserved_msi_case, fab_req_data[1:0]));
    end
  end

  function automatic void reserved_send(bit [23:0] device, bit pid_valid, bit [19:0] pid, bit [11:0] cause,
                                        string text);
    directed_cause[device] = cause;
    directed_case[device] = {"reserved bits, ", text};
    send(header(device, pid_valid, pid, 0, random_addr(), 0));
  endfunction

  // Reserved bits of the tables: each entry below is otherwise valid
  task automatic test_reserved_bits();
    int entry_bits [4] = '{1, 9, 54, 63};
    int dc_words [16] = '{0, 0, 2, 2, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6, 7, 7};
    int dc_bits [16] = '{32, 63, 0, 11, 32, 63, 44, 59, 44, 59, 52, 63, 52, 63, 0, 63};
    int pc_bits [6] = '{3, 11, 32, 63, 44, 59};
    int flat_bits [4] = '{3, 9, 54, 62};
    int mrif_bits [8] = '{3, 6, 54, 62, 64 + 54, 64 + 59, 64 + 61, 64 + 63};
    dc_t dc;
    bit [23:0] d;
    bit [47:0] a;
    bit [63:0] entry;
    bit [19:0] pid;
    msi_dev_t m;
    bit [63:0] count;
    bit [63:0] record;
    bit [63:0] expected_count;
    longint start;
    int quiet;
    int b;
    string text;

    // Directory entries, root and second level
    foreach (entry_bits[i]) begin
      for (int level = 2; level > 0; level--) begin
        d = {9'(9'h150 + 9'(i * 2 + level - 1)), 9'd1, 6'd1};
        install_dc(d, dc_plain(0));
        a = {root_ppn, 12'd0} + 48'(d[23:15]) * 8;
        if (level == 1) begin
          entry = model.mem.read(a, 0);
          a = {entry[45:10], 12'd0} + 48'(d[14:6]) * 8;
        end
        model.mem.write(a, model.mem.read(a, 0) | (64'h1 << entry_bits[i]));
        text = (level == 2) ? string'("root") : string'("second-level");
        reserved_send(d, 0, 0, CAUSE_DDT_MISCONFIG,
                      $sformatf("%s device-directory entry bit %0d", text, entry_bits[i]));
      end
    end

    // Device context: DPE without PDTV, then one reserved bit each
    for (int i = 0; i < 29; i++) begin
      d = {9'h158, 9'(i), 6'(i)};
      dc = dc_plain(0);
      if (i == 0) begin
        dc.tc[9] = 1;
      end
      install_dc(d, dc);
      if (i == 0) begin
        reserved_send(d, 0, 0, CAUSE_DDT_MISCONFIG, "tc.DPE 1 with tc.PDTV 0");
      end else begin
        if (i <= 12) begin
          a = dc_address(d);
          b = 11 + i;
        end else begin
          a = dc_address(d) + 48'(dc_words[i - 13] * 8);
          b = dc_bits[i - 13];
        end
        model.mem.write(a, model.mem.read(a, 0) | (64'h1 << b));
        reserved_send(d, 0, 0, CAUSE_DDT_MISCONFIG, $sformatf("device-context doubleword %0d bit %0d",
                                                              a[5:3], b));
      end
    end

    // Custom tc bits and mask and pattern bits 51:38 are not checked
    for (int i = 0; i < 3; i++) begin
      d = {9'h159, 9'(i), 6'(i)};
      dc = dc_plain(0);
      case (i)
        0: dc.tc[24] = 1;
        1: dc.mask[45] = 1;
        default: dc.pattern[51] = 1;
      endcase
      install_dc(d, dc);
      text = (i == 0) ? string'("tc bit 24") : (i == 1) ? string'("mask bit 45") : string'("pattern bit 51");
      reserved_send(d, 0, 0, 0, text);
    end

    // Root process-directory entry and process context
    foreach (entry_bits[i]) begin
      d = {9'h15a, 9'(i), 6'(i)};
      dc = dc_pdt(0, PD17, 0);
      install_dc(d, dc);
      pid = 20'h0_0105;
      install_pc(dc, pid, SV39);
      a = {dc.fsc[35:0], 12'd0} + 48'(pid[16:8]) * 8;
      model.mem.write(a, model.mem.read(a, 0) | (64'h1 << entry_bits[i]));
      reserved_send(d, 1, pid, CAUSE_PDT_MISCONFIG, $sformatf("root process-directory entry bit %0d", entry_bits[i]));
    end
    foreach (pc_bits[i]) begin
      d = {9'h15b, 9'(i), 6'(i)};
      dc = dc_pdt(0, PD8, 0);
      install_dc(d, dc);
      pid = 20'h0_0017;
      install_pc(dc, pid, SV39);
      a = pc_address(dc, pid) + ((i < 4) ? 48'd0 : 48'd8);
      model.mem.write(a, model.mem.read(a, 0) | (64'h1 << pc_bits[i]));
      text = (i < 4) ? string'("ta") : string'("fsc");
      reserved_send(d, 1, pid, CAUSE_PDT_MISCONFIG, $sformatf("PC.%s bit %0d", text, pc_bits[i]));
    end
    drain("reserved bits in directory entries and contexts");
    directed_cause.delete();
    directed_case.delete();

    // MSI PTEs, one at a time so that each fault is counted and recorded alone
    m = new_msi_device({9'h15c, 9'd1, 6'd1}, 38'h1f, 38'h3_4000);
    reg_read_task(REG_FAULT_COUNT, expected_count);
    for (int i = 0; i < 13; i++) begin
      a = pte_address(m.table_ppn, 38'(i + 1));
      if (i < 4) begin
        b = flat_bits[i];
        add_flat(m, i + 1);
        reserved_msi_case = $sformatf("flat MSI PTE bit %0d", b);
      end else if (i < 12) begin
        b = mrif_bits[i - 4];
        void'(add_mrif(m, i + 1));
        reserved_msi_case = $sformatf("MRIF MSI PTE doubleword %0d bit %0d", b / 64, b % 64);
      end else begin
        add_flat(m, i + 1);
        reserved_msi_case = "";
      end
      if (i == 12) begin
        model.mem.write(a + 8, '1);
      end else begin
        a = a + 48'(b / 64 * 8);
        model.mem.write(a, model.mem.read(a, 0) | (64'h1 << (b % 64)));
        expected_count++;
      end
      send_msi(m, i + 1, 32'(rand_range(0, 2047)));
      wait_sent();

      // The fault is recorded a few cycles after the PTE read is answered
      start = cycle;
      quiet = 0;
      while (quiet < 60 && cycle - start < 3000) begin
        wait_cycles(1);
        quiet = (rsp_pending.size() > 0 || last_activity >= cycle - 1) ? 0 : quiet + 1;
      end
      reg_read_task(REG_FAULT_COUNT, count);
      reg_read_task(REG_FAULT_RECORD, record);
      if (i < 12 && (count != expected_count || record != {1'b1, 27'd0, m.device, CAUSE_PTE_MISCONFIG})) begin
        fail($sformatf("reserved bits, %s: FAULT_COUNT %0d, FAULT_RECORD %016h, expected %0d and 263 of %06h",
                       reserved_msi_case, count, record, expected_count, m.device));
      end
      if (i == 12 && count != expected_count) begin
        fail($sformatf("flat MSI PTE with its second doubleword set: FAULT_COUNT %0d, expected %0d", count,
                       expected_count));
      end
    end
    reserved_msi_case = "";
    drain("reserved bits in MSI PTEs");
  endtask

  // Device contexts that are valid but for one forbidden setting each: a
  // translation field without the capability it rests on, or an iohgatp root
  // that is not aligned to 16 KiB. A second header of each walks again.
  task automatic test_dc_settings();
    bit [11:0] tc [6] = '{12'h009, 12'h005, 12'h043, 12'h00b, 12'h001, 12'h001};
    bit [63:0] iohgatp [6] = '{{SV39, 16'd3, 8'd0, 36'h0_1000}, 64'd0, 64'd0, 64'd0, {SV39, 16'd3, 8'd0, 36'h0_1001},
                               {SV48, 16'd3, 8'd0, 36'h0_1002}};
    string text [6] = '{"tc.T2GPA without tc.EN_ATS", "tc.EN_PRI without tc.EN_ATS", "tc.PRPR without tc.EN_PRI",
                        "tc.T2GPA with iohgatp Bare", "iohgatp Sv39x4 root at PPN 0x1001",
                        "iohgatp Sv48x4 root at PPN 0x1002"};
    bit [23:0] devices [6];
    bit [42:0] block;
    int reads [6];
    dc_t dc;
    for (int i = 0; i < 6; i++) begin
      devices[i] = {9'h15d, 9'(i + 1), 6'(i)};
      dc = dc_plain(0);
      dc.tc = {52'd0, tc[i]};
      dc.iohgatp = iohgatp[i];
      install_dc(devices[i], dc);
    end

    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 6; i++) begin
        block = dc_address(devices[i])[47:5];
        reads[i] = block_reads.exists(block) ? block_reads[block] : 0;
        directed_cause[devices[i]] = CAUSE_DDT_MISCONFIG;
        directed_case[devices[i]] = $sformatf("device-context check, %s, header %0d", text[i], round + 1);
        send(header(devices[i], 0, 0, 0, random_addr(), 0));
      end
      drain($sformatf("forbidden device-context settings, header %0d", round + 1));
      for (int i = 0; i < 6 && !stop_request; i++) begin
        block = dc_address(devices[i])[47:5];
        if (!block_reads.exists(block) || block_reads[block] != reads[i] + 1) begin
          fail($sformatf("device-context check, %s, header %0d: %0d reads of the device context, expected 1 because a faulted context is not cached",
                         text[i], round + 1, block_reads.exists(block) ? block_reads[block] - reads[i] : 0));
        end
      end
    end
    directed_cause.delete();
    directed_case.delete();
  endtask

  // MRIF path

  task automatic warm_msis(msi_dev_t m, int first_file, int count);
    int saved_min;
    int saved_max;
    saved_min = atomic_latency_min;
    saved_max = atomic_latency_max;
    atomic_latency_min = 20;
    atomic_latency_max = 40;
    for (int i = 0; i < count; i++) begin
      send_msi(m, first_file + i, 32'(rand_range(0, 2047)));
    end
    drain("PTE warm-up");
    atomic_latency_min = saved_min;
    atomic_latency_max = saved_max;
  endtask

  task automatic test_mrif();
    msi_dev_t m;
    msi_dev_t burst;
    msi_dev_t late;
    bit [47:0] base;
    bit [47:0] a;
    bit [63:0] status;
    int mrifs;
    int accepted;
    max_cycles = 150000;
    read_latency_min = 10;
    read_latency_max = 60;
    setup_directory(DDTP_3LVL);
    m = new_msi_device({9'd1, 9'd1, 6'd1}, 38'h3ff, 38'h2_0000);

    // Full tracker and queue: MSIs at one per cycle until the block stops accepting
    mrifs = 2 * tracker_entries;
    for (int i = 0; i < mrifs; i++) begin
      void'(add_mrif(m, i));
    end
    warm_msis(m, 0, mrifs);
    atomic_latency_min = 395;
    atomic_latency_max = 400;
    for (int i = 0; i < tracker_entries + 90; i++) begin
      send(header(m.device, 0, 0, 1, msi_addr(m, i % mrifs), 32'(((i / mrifs) % 32) * 64 + rand_range(0, 63))),
           0, 0, 5);
    end
    wait_cycles(250);
    accepted = group_count[5];
    reg_read_task(REG_STATUS, status);
    $display("full MRIF queue: %0d MSIs accepted, STATUS %016h", accepted, status);
    if (int'(status[15:11]) != tracker_entries || int'(status[10:4]) != accepted - tracker_entries
        || accepted - tracker_entries < 64 || hdr_q.size() == 0) begin
      fail($sformatf("full MRIF queue: %0d accepted, STATUS shows %0d busy entries and %0d queue words",
                     accepted, status[15:11], status[10:4]));
    end
    drain("full MRIF queue");

    // A burst to one doubleword is merged
    atomic_latency_min = 300;
    atomic_latency_max = 300;
    base = add_mrif(m, 100);
    warm_msis(m, 100, 1);
    atomics_to.delete();
    for (int i = 0; i < 20; i++) begin
      send_msi(m, 100, 32'(i + 1));
    end
    drain("burst to one doubleword");
    if (!atomics_to.exists(base) || atomics_to[base] > 2) begin
      fail($sformatf("burst of 20 MSIs to one doubleword took %0d atomics", atomics_to.exists(base) ? atomics_to[base] : 0));
    end

    // Identities 5, 6, 70, 7 to one MRIF
    base = add_mrif(m, 101);
    warm_msis(m, 101, 1);
    send_msi(m, 101, 32'd5);
    wait_cycles(40);
    send_msi(m, 101, 32'd6);
    send_msi(m, 101, 32'd70);
    send_msi(m, 101, 32'd7);
    drain("order 5 6 70 7");

    // The queue drains while later MSIs to the same MRIF arrive
    for (int i = 0; i < tracker_entries; i++) begin
      void'(add_mrif(m, 200 + i));
    end
    base = add_mrif(m, 300);
    warm_msis(m, 200, tracker_entries);
    warm_msis(m, 300, 1);
    atomic_latency_min = 200;
    atomic_latency_max = 220;
    for (int i = 0; i < tracker_entries; i++) begin
      send_msi(m, 200 + i, 32'(rand_range(0, 63)));
    end
    send_msi(m, 300, 32'd1);
    wait_sent();
    offer_percent = 30;
    for (int i = 0; i < 90; i++) begin
      send_msi(m, 300, 32'((i % 31 + 1) * 64 + 2));
      if (i % 3 == 0) begin
        send_msi(m, 200 + i % tracker_entries, 32'((i % 32) * 64 + 3));
      end
    end
    drain("queue draining with later MSIs");
    offer_percent = 100;

    // Atomics answered with an error status release their successors
    atomic_latency_min = 100;
    atomic_latency_max = 120;
    base = add_mrif(m, 400);
    warm_msis(m, 400, 1);
    model.mem.atomic_error[base[47:3]] = 2'd1;
    send_msi(m, 400, 32'd5);
    send_msi(m, 400, 32'd70);
    send_msi(m, 400, 32'd71);
    drain("atomic access fault");
    model.mem.atomic_error.delete();
    base = add_mrif(m, 401);
    warm_msis(m, 401, 1);
    model.mem.atomic_error[base[47:3] + 2] = 2'd2;
    send_msi(m, 401, 32'd70);
    send_msi(m, 401, 32'd9);
    drain("atomic data corruption");
    model.mem.atomic_error.delete();

    // A queued MSI whose PTE becomes flat, invalid or unreadable while it waits
    // takes the changed PTE, at the head of the queue or, in odd variants,
    // behind a word that stays. The PTEs that fill the tracker are warmed again
    // after each invalidation of all PTEs, and every file has a 32-byte block
    // of its own, so the MSI under test is always in the queue.
    for (int variant = 0; variant < 6; variant++) begin
      int file;
      file = 500 + 2 * variant;
      base = add_mrif(m, file);
      warm_msis(m, 200, tracker_entries);
      warm_msis(m, file, 1);
      atomic_latency_min = 300;
      atomic_latency_max = 300;
      for (int i = 0; i < tracker_entries; i++) begin
        send_msi(m, 200 + i, 32'(i * 64 + 1));
      end
      if (variant % 2) begin
        send_msi(m, 200, 32'd130);
      end
      send_msi(m, file, 32'd33);
      wait_sent();
      wait_cycles(30);
      change_begin();
      a = pte_address(m.table_ppn, 38'(file));
      case (variant % 3)
        0: add_flat(m, file);
        1: model.mem.write(a, 0);
        default: model.mem.set_error(a, 2'd1);
      endcase
      change_finish((variant < 3) ? 4'd4 : 4'd5, 0, 0, a, base);
      for (int i = 0; i < 4; i++) begin
        send_msi(m, 300, 32'(i * 64 + 9));
      end
      drain($sformatf("queued MSI with a changed PTE, variant %0d", variant));
    end

    // Three words wait during an invalidation, with the queue at each position modulo 4
    for (int i = 0; i < 24; i++) begin
      void'(add_mrif(m, 600 + i));
    end
    warm_msis(m, 600, 24);
    for (int round = 0; round < 8; round++) begin
      atomic_latency_min = 300;
      atomic_latency_max = 300;
      for (int i = 0; i < tracker_entries; i++) begin
        send_msi(m, 200 + i, 32'(rand_range(0, 2047)));
      end
      for (int j = 0; j < 3; j++) begin
        send_msi(m, 600 + 3 * round + j, 32'(rand_range(0, 2047)));
      end
      wait_sent();
      wait_cycles(30);
      inval((round % 2) ? 4'd5 : 4'd4, 0, 0, pte_address(m.table_ppn, 38'd700));
      drain($sformatf("invalidation with three words waiting, round %0d", round));

      // Four more words, with no invalidation, pass through every place of the
      // pre-lookup buffer after the one that the invalidation sent back
      for (int i = 0; i < tracker_entries; i++) begin
        send_msi(m, 200 + i, 32'(rand_range(0, 2047)));
      end
      for (int j = 0; j < 4; j++) begin
        send_msi(m, 600 + (3 * round + 3 + j) % 24, 32'(rand_range(0, 2047)));
      end
      drain($sformatf("four words after the invalidation, round %0d", round));
    end

    // MSIs to one uncached MRIF PTE, a few cycles apart, across its fill. Those
    // that miss just before the fill wait for a second walk, and those that hit
    // after it must still leave behind them.
    atomic_latency_min = 20;
    atomic_latency_max = 40;
    burst = new_msi_device({9'd2, 9'd2, 6'd2}, 38'h3ff, 38'h2_4000);
    send(header(burst.device, 0, 0, 0, random_addr(), 0));
    drain("burst device warm-up");
    for (int round = 0; round < 8; round++) begin
      read_latency_min = 8 + 4 * round;
      read_latency_max = 12 + 4 * round;
      void'(add_mrif(burst, round));
      for (int k = 0; k < 16; k++) begin
        send_msi(burst, round, 32'(k * 65));
        wait_sent(3000);
        wait_cycles(2 + round % 4);
      end
      drain($sformatf("MSIs across the fill of their PTE, round %0d", round));
    end

    // A queued word, whose PTE was evicted, is sent back to be looked up by an
    // invalidation of an unused PTE while the held read of another MSI's walk
    // of its PTE is answered, at a different offset in each trial. The word
    // must take the PTE that walk installs, so any later read of it faults.
    // Three words a trial put the word in each place of the pre-lookup buffer.
    atomic_latency_min = 250;
    atomic_latency_max = 250;
    read_latency_min = 10;
    read_latency_max = 20;
    late = new_msi_device({9'd2, 9'd3, 6'd3}, 38'h3ff, 38'h2_c000);
    for (int i = 0; i < tracker_entries; i++) begin
      void'(add_mrif(late, 900 + i));
    end
    warm_msis(late, 900, tracker_entries);
    for (int trial = 0; trial < 12; trial++) begin
      int file;
      bit [42:0] block;
      file = 700 + trial;
      void'(add_mrif(late, file));
      add_flat(late, file + 128);
      add_flat(late, file + 256);
      warm_msis(late, file, 1);
      a = pte_address(late.table_ppn, 38'(file));
      block = a[47:5];
      for (int i = 0; i < tracker_entries; i++) begin
        send_msi(late, 900 + i, 32'(i * 64 + 4));
      end
      send_msi(late, 900, 32'd130);
      send_msi(late, file, 32'd5);
      send_msi(late, file + 128, 32'(trial), 12'h008);
      send_msi(late, file + 256, 32'(trial), 12'h00c);
      wait_sent();
      wait_cycles(60);
      hold_first_read[block] = 1;
      reread_status[block] = 2'd1;
      block_reads.delete(block);
      send_msi(late, file, 32'd70);
      wait_sent();
      for (int wait_count = 0; !block_reads.exists(block); wait_count++) begin
        if (wait_count == 2000) begin
          fail($sformatf("no read of the PTE at %012h after a miss, trial %0d", a, trial));
        end
        wait_cycles(1);
      end
      reg_go_write = 1;
      reg_go_addr = REG_INVAL;
      reg_go_wdata = {16'd0, pte_address(late.table_ppn, 38'd1000)} | 64'd4;
      reg_done = 0;
      reg_go = 1;
      wait (reg_state == 1);
      wait_cycles(10 + trial);
      release_reads(block);
      wait (reg_done || reg_state == 3);
      drain($sformatf("queued word looked up again as its PTE walk ends, trial %0d", trial));
      hold_first_read.delete(block);
      reread_status.delete(block);
    end

    // A queued word whose PTE read fails after an invalidation, in each place
    // of the pre-lookup buffer, when every place has seen walks of its PTE end.
    // Files two apart give each PTE a 32-byte block of its own, because a failed
    // read of a shared block would also fault the next file's PTE and keep its
    // MSI out of the queue.
    for (int position = 0; position < 4; position++) begin
      int file;
      file = 800 + 2 * position;
      base = add_mrif(late, file);
      warm_msis(late, file, 1);
      for (int i = 0; i < tracker_entries; i++) begin
        send_msi(late, 900 + i, 32'(i * 64 + 4));
      end
      send_msi(late, file, 32'd9);
      wait_sent();
      wait_cycles(30);
      change_begin();
      a = pte_address(late.table_ppn, 38'(file));
      model.mem.set_error(a, 2'd1);
      change_finish(4, 0, 0, a, base);
      drain($sformatf("queued word whose PTE read fails, position %0d", position));
    end

    test_shared_mrif();
    test_stray_reads();
    test_stray_atomics();
  endtask

  // Two MSI PTEs name one MRIF with different notices. The second and third
  // MSIs wait behind the first one's atomic on one doubleword, so the block
  // could merge them, and the notice after each atomic must serve every MSI it
  // carries.
  task automatic test_shared_mrif();
    msi_dev_t first;
    msi_dev_t second;
    msi_dev_t order [3];
    bit [47:0] base;
    first = new_msi_device(24'h610001, 38'h3ff, 38'h3_0000);
    second = new_msi_device(24'h610002, 38'h3ff, 38'h3_0000);
    atomic_latency_min = 20;
    atomic_latency_max = 40;
    for (int round = 0; round < 2; round++) begin
      base = next_mrif;
      next_mrif += 512;
      install_mrif_pte(first.table_ppn, 38'(round), base, 36'ha0_0000 + 36'(2 * round), 11'h11);
      install_mrif_pte(second.table_ppn, 38'(round), base, 36'ha0_0001 + 36'(2 * round), 11'h22);
      send_msi(first, round, 32'd64);
      send_msi(second, round, 32'd65);
    end
    drain("shared MRIF warm-up");

    for (int round = 0; round < 2; round++) begin
      order[0] = (round == 0) ? first : second;
      order[1] = (round == 0) ? second : first;
      order[2] = order[0];
      atomic_latency_min = 120;
      atomic_latency_max = 120;
      send_msi(order[0], round, 32'd1);
      wait_sent();
      wait_cycles(40);
      send_msi(order[1], round, 32'd2);
      wait_sent();
      wait_cycles(20);
      send_msi(order[2], round, 32'd3);
      drain($sformatf("one MRIF behind two PTEs with different notices, round %0d", round));
    end
  endtask

  // Device-context walks while stray read responses come, some just before or
  // in the cycle of the next read with the same tag
  task automatic test_stray_reads();
    bit [23:0] devices [$];
    read_latency_min = 10;
    read_latency_max = 40;
    for (int i = 0; i < 24; i++) begin
      devices.push_back({9'h0c3, 9'(i), 6'(i)});
      install_dc(devices[i], dc_plain(0));
    end
    stray_read_percent = 50;
    foreach (devices[i]) begin
      send(header(devices[i], 0, 0, 0, random_addr(), 0));
    end
    drain("device-context walks with stray read responses");
    $display("stray read responses: %0d", strays_sent);
    stray_read_percent = 0;
    stray_pending.delete();
  endtask

  // MRIF updates while stray atomic responses come, some with an error status.
  // The block must drop them: no atomic, notice or fault of its own changes.
  task automatic test_stray_atomics();
    msi_dev_t m;
    m = new_msi_device(24'h620001, 38'h3ff, 38'h3_4000);
    for (int i = 0; i < 8; i++) begin
      void'(add_mrif(m, i));
    end
    warm_msis(m, 0, 8);
    atomic_latency_min = 50;
    atomic_latency_max = 200;
    stray_atomic_percent = 50;
    strays_sent = 0;
    offer_percent = 50;
    for (int i = 0; i < 48; i++) begin
      send_msi(m, rand_range(0, 7), 32'(rand_range(0, 255)));
    end
    drain("MRIF updates with stray atomic responses");
    offer_percent = 100;
    stray_atomic_percent = 0;
    stray_pending.delete();
    $display("stray atomic responses: %0d", strays_sent);
  endtask

  // Replacement and set conflicts
  task automatic expect_no_reads(string label);
    if (fabric_reads != 0) begin
      fail($sformatf("%s: %0d fabric reads, expected none because every entry is cached", label, fabric_reads));
    end
  endtask

  bit [23:0] process_devices [8];
  dc_t process_dcs [8];

  // Device k owns sets 16k to 16k+15, so eight walks run at once
  task automatic touch_every_set(int way, bit hit);
    for (int set = 0; set < 128; set++) begin
      send(header(process_devices[set / 16], 1, 20'(way * 128 + set), 0, random_addr(), 0), hit);
    end
    drain($sformatf("process contexts of way %0d", way));
  endtask

  task automatic test_caches();
    bit [23:0] set_devices [5];
    msi_dev_t m;
    max_cycles = 60000;
    read_latency_min = 10;
    read_latency_max = 40;
    setup_directory(DDTP_3LVL);

    // Device-context set with all four ways in use
    for (int i = 0; i < 5; i++) begin
      set_devices[i] = {9'(i * 3 + 1), 9'(i * 7 + 2), 6'd21};
      install_dc(set_devices[i], dc_plain(16'(i * 100)));
    end
    for (int i = 0; i < 4; i++) begin
      send(header(set_devices[i], 0, 0, 0, random_addr(), 0));
      drain("device-context set fill");
    end
    fabric_reads = 0;
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 4; i++) begin
        send(header(set_devices[i], 0, 0, 0, random_addr(), 0), 1);
      end
    end
    drain("device-context set hits");
    expect_no_reads("four devices in one device-context set");

    // Invalidation operations 6 to 15 are acknowledged and have no effect
    for (int op = 6; op < 16; op++) begin
      inval(4'(op), set_devices[op % 4], 0, 0);
    end
    fabric_reads = 0;
    for (int i = 0; i < 4; i++) begin
      send(header(set_devices[i], 0, 0, 0, random_addr(), 0), 1);
    end
    drain("device-context set after INVAL operations 6 to 15");
    expect_no_reads("device-context set after INVAL operations 6 to 15");

    // A fifth device replaces the least recently used, device 0
    send(header(set_devices[4], 0, 0, 0, random_addr(), 0));
    drain("device-context eviction");
    fabric_reads = 0;
    for (int i = 1; i < 5; i++) begin
      send(header(set_devices[i], 0, 0, 0, random_addr(), 0), 1);
    end
    drain("device-context set after the eviction");
    expect_no_reads("device-context set after the eviction");

    // DDTP Off applies to headers after its acknowledge, even with contexts cached
    reg_write_task(REG_DDTP, {18'd0, root_ppn, 6'd0, DDTP_OFF});
    model.ddtp_mode = DDTP_OFF;
    for (int i = 1; i < 5; i++) begin
      send(header(set_devices[i], 0, 0, i % 2, random_addr(), 32'(i)));
    end
    drain("DDTP Off with cached device contexts");
    program_ddtp(DDTP_3LVL, root_ppn);

    // Least recently used replacement in every process-context set
    for (int k = 0; k < 8; k++) begin
      process_devices[k] = {9'd40, 9'(41 + k), 6'(42 + k)};
      process_dcs[k] = dc_pdt(16'd0, PD17, 0);
      install_dc(process_devices[k], process_dcs[k]);
      for (int set = 16 * k; set < 16 * k + 16; set++) begin
        for (int way = 0; way < 4; way++) begin
          install_pc(process_dcs[k], 20'(way * 128 + set), 0);
        end
      end
    end
    touch_every_set(0, 0);
    touch_every_set(1, 0);
    touch_every_set(0, 1);
    touch_every_set(2, 0);
    fabric_reads = 0;
    touch_every_set(0, 1);
    touch_every_set(2, 1);
    expect_no_reads("process contexts 0 and 2 after 1 was replaced");
    touch_every_set(3, 0);
    fabric_reads = 0;
    touch_every_set(2, 1);
    expect_no_reads("process context 2 after 0 was replaced");

    // MSI PTEs in sets 10 and 74, which differ only in index bit 6
    m = new_msi_device({9'd60, 9'd61, 6'd62}, 38'hff, 38'h5_0000);
    add_flat(m, 10);
    add_flat(m, 74);
    void'(add_mrif(m, 11));
    void'(add_mrif(m, 75));
    for (int i = 0; i < 4; i++) begin
      send_msi(m, 10 + 64 * (i % 2) + i / 2, 32'(i + 1));
      drain("MSI PTE fill");
    end
    fabric_reads = 0;
    for (int i = 0; i < 8; i++) begin
      send_msi(m, 10 + 64 * (i % 2) + (i / 2) % 2, 32'(i * 3 + 2));
    end
    drain("MSI PTE hits in sets 10, 11, 74 and 75");
    expect_no_reads("MSI PTEs in sets 10, 11, 74 and 75");
  endtask

  // Invalidations
  task automatic test_inval();
    key_t keys [$];
    key_t k;
    dc_t dc;
    dc_t dc_new;
    bit [23:0] d;
    msi_dev_t m;
    msi_dev_t c1;
    msi_dev_t c2;
    msi_dev_t filler;
    bit [35:0] table_p;
    bit [35:0] table_q;
    bit [47:0] a;
    bit [63:0] iova;
    max_cycles = 80000;
    read_latency_min = 10;
    read_latency_max = 60;
    setup_directory(DDTP_3LVL);
    for (int i = 0; i < 24; i++) begin
      d = {9'd20, 9'(i), 6'(i)};
      k.device = d;
      k.pid_valid = 0;
      k.pid = 0;
      if (i % 3 == 0) begin
        dc = dc_pdt(16'(40 + i), PD8, 0);
        install_dc(d, dc);
        k.pid_valid = 1;
        k.pid = 20'(i + 1);
        install_pc(dc, k.pid, SV48);
      end else begin
        install_dc(d, dc_plain(16'(i)));
      end
      keys.push_back(k);
      send(header(k.device, k.pid_valid, k.pid, 0, random_addr(), 0));
    end
    drain("invalidation warm-up");

    // Invalidate-all under full hit traffic
    for (int i = 0; i < 2500; i++) begin
      k = keys[rand_range(0, keys.size() - 1)];
      send(header(k.device, k.pid_valid, k.pid, chance(30), random_addr(), 32'(rand64())));
    end
    wait_cycles(100);
    inval(1, 0, 0, 0);
    inval(3, 0, 0, 0);
    wait_cycles(300);
    inval(1, 0, 0, 0);
    inval(5, 0, 0, 0);
    inval(0, keys[1].device, 0, 0);
    inval(2, keys[0].device, keys[0].pid, 0);
    drain("invalidate-all under hit traffic");

    // Invalidations racing walks: the stale walk's result is not used
    read_latency_min = 250;
    read_latency_max = 300;
    d = {9'd21, 9'd1, 6'd40};
    dc = dc_plain(16'd11);
    install_dc(d, dc);
    send(header(d, 0, 0, 0, random_addr(), 0));
    wait_cycles(80);
    change_begin();
    dc_new = dc_plain(16'd12);
    install_dc(d, dc_new);
    change_finish(0, d, 0, 0);
    send(header(d, 0, 0, 0, random_addr(), 0));
    send(header(d, 0, 0, 1, random_addr(), 1));

    d = {9'd21, 9'd2, 6'd41};
    dc = dc_pdt(16'd13, PD8, 0);
    install_dc(d, dc);
    install_pc(dc, 20'd9, SV39);
    install_pc(dc, 20'd10, SV39);
    send(header(d, 1, 20'd9, 0, random_addr(), 0));
    wait_sent();
    while (north_waiting() > 0) begin
      wait_cycles(1);
    end
    send(header(d, 1, 20'd10, 0, random_addr(), 0));
    wait_cycles(80);
    change_begin();
    a = pc_address(dc, 20'd10);
    model.mem.write(a, model.mem.read(a, 0) ^ 64'h0001_2000);
    change_finish(2, d, 20'd10, 0);
    send(header(d, 1, 20'd10, 0, random_addr(), 0));

    m = new_msi_device({9'd21, 9'd3, 6'd42}, 38'h7, 38'h2_4000);
    add_flat(m, 2);
    send(header(m.device, 0, 0, 0, random_addr(), 0));
    wait_sent();
    while (north_waiting() > 0) begin
      wait_cycles(1);
    end
    send_msi(m, 2, 32'd1, 12'h008);
    wait_cycles(80);
    change_begin();
    add_flat(m, 2);
    change_finish(4, 0, 0, pte_address(m.table_ppn, 2));
    send_msi(m, 2, 32'd2, 12'h00c);
    drain("invalidations racing walks");
    read_latency_min = 10;
    read_latency_max = 60;

    // Fills and lookups of one set at the same time
    d = {9'd22, 9'd0, 6'd50};
    dc = dc_pdt(16'd0, PD17, 0);
    install_dc(d, dc);
    install_pc(dc, 20'd5, SV39);
    send(header(d, 1, 20'd5, 0, random_addr(), 0));
    m = new_msi_device({9'd22, 9'd9, 6'd51}, 38'h3ff, 38'h2_8000);
    for (int f = 0; f < 6; f++) begin
      add_flat(m, f * 128 + 3);
    end
    send_msi(m, 3, 32'd0);
    drain("same-set warm-up");
    for (int i = 0; i < 600; i++) begin
      send(header(d, 1, 20'd5, 0, random_addr(), 0));
      if (i % 100 == 50) begin
        bit [23:0] other;
        other = {9'd23, 9'(i), 6'd50};
        install_dc(other, dc_plain(16'(i)));
        send(header(other, 0, 0, 0, random_addr(), 0));
        install_pc(dc, 20'(5 + 128 * (i / 100 + 1)), SV48);
        send(header(d, 1, 20'(5 + 128 * (i / 100 + 1)), 0, random_addr(), 0));
      end
      if (i % 100 == 70) begin
        send_msi(m, 3 + 128 * (i / 100 % 5 + 1), 32'(i));
      end
      if (i % 4 == 1) begin
        send_msi(m, 3, 32'(i));
      end
    end
    drain("fills and lookups of one set");

    // An invalidation while candidates, pipeline MSIs and queue words use the old MSI page table
    table_p = alloc_page();
    table_q = alloc_page();
    c1 = new_msi_device({9'd24, 9'd1, 6'd55}, 38'hff, 38'h4_0000, 1);
    c2 = new_msi_device({9'd24, 9'd2, 6'd56}, 38'hff, 38'h4_0000, 0);
    filler = new_msi_device({9'd24, 9'd3, 6'd57}, 38'hff, 38'h5_0000, 0);
    c1.table_ppn = table_p;
    c1.dc.msiptp = {4'd1, 24'd0, table_p};
    install_dc(c1.device, c1.dc);
    c2.table_ppn = table_p;
    c2.dc.msiptp = {4'd1, 24'd0, table_p};
    install_dc(c2.device, c2.dc);
    for (int f = 0; f < 8; f++) begin
      add_flat(c1, f);
      void'(add_mrif(c1, 8 + f));
    end
    for (int i = 0; i < tracker_entries; i++) begin
      void'(add_mrif(filler, i));
    end
    send(header(c1.device, 0, 0, 0, random_addr(), 0));
    warm_msis(c2, 0, 16);
    warm_msis(filler, 0, tracker_entries);
    atomic_latency_min = 300;
    atomic_latency_max = 300;
    fsr_latency_min = 150;
    fsr_latency_max = 250;
    for (int i = 0; i < tracker_entries; i++) begin
      send_msi(filler, i, 32'(rand_range(0, 2047)));
    end
    for (int f = 8; f < 16; f++) begin
      send_msi(c2, f, 32'(f * 3));
    end
    for (int i = 0; i < 6; i++) begin
      iova = random_addr();
      fs_map[{c1.dc.fsc[35:0], iova[49:12]}] = {1'b0, file_page(c1.mask, c1.pattern, 38'(i))};
      send(header(c1.device, 0, 0, 1, iova, 32'(i)));
    end
    for (int f = 0; f < 4; f++) begin
      send_msi(c2, f, 32'(f), 12'(f * 8));
    end
    wait_sent();
    wait_cycles(20);
    change_begin();
    c1.dc.msiptp = {4'd1, 24'd0, table_q};
    install_dc(c1.device, c1.dc);
    c2.dc.msiptp = {4'd1, 24'd0, table_q};
    install_dc(c2.device, c2.dc);
    c1.table_ppn = table_q;
    c2.table_ppn = table_q;
    for (int f = 0; f < 8; f++) begin
      add_flat(c1, f);
      void'(add_mrif(c1, 8 + f));
    end
    change_commit();
    inval(0, c1.device, 0, 0);
    inval(0, c2.device, 0, 0);
    inval(5, 0, 0, 0);
    model.mem.end_change();

    // Page P now holds other data: any later use of it sends to a poisoned address
    for (int f = 0; f < 16; f++) begin
      if (f % 2 == 0) begin
        install_flat_pte(table_p, 38'(f), 36'h7_f000 + 36'(f));
      end else begin
        install_mrif_pte(table_p, 38'(f), 48'h7f00_0000 + 48'(f * 512), 36'h7_f100, 11'(f));
      end
    end
    fsr_latency_min = 4;
    fsr_latency_max = 30;
    atomic_latency_min = 100;
    atomic_latency_max = 150;
    for (int i = 0; i < 6; i++) begin
      iova = random_addr();
      fs_map[{c1.dc.fsc[35:0], iova[49:12]}] = {1'b0, file_page(c1.mask, c1.pattern, 38'(i))};
      send(header(c1.device, 0, 0, 1, iova, 32'(i)));
      send_msi(c2, 8 + i, 32'(i));
      send_msi(c2, i, 32'(i), 12'h010);
    end
    drain("invalidation with old MSI page table in use");

    test_inval_credits();
  endtask

  // Invalidations behind writes and notices that wait for fabric credits
  task automatic test_inval_credits();
    msi_dev_t m;
    m = new_msi_device({9'd25, 9'd1, 6'd58}, 38'h3, 38'h4_8000);
    add_flat(m, 0);
    add_flat(m, 1);
    add_flat(m, 2);
    void'(add_mrif(m, 3));
    for (int f = 0; f < 4; f++) begin
      send_msi(m, f, 32'(f));
    end
    drain("credit wait warm-up");

    // Interrupt-file writes held in the block
    credit_hold = 1;
    for (int i = 0; i < 24; i++) begin
      send_msi(m, i % 3, 32'(i + 100), 12'(i * 4));
    end
    wait_sent();
    wait_for_credits_spent();
    wait_cycles(10);
    inval_behind_credits(4, pte_address(m.table_ppn, 38'd1), "interrupt-file writes");
    drain("invalidation behind interrupt-file writes");

    // A notice held in the tracker, with every credit spent and no write left
    credit_hold = 1;
    for (int i = 0; i < 15; i++) begin
      send_msi(m, 2 * (i % 2), 32'(i + 200), 12'(i * 4));
    end
    wait_sent();
    while (dut_credits > 1 && !stop_request) begin
      wait_cycles(1);
    end
    send_msi(m, 3, 32'd7);
    wait_sent();
    wait_for_credits_spent();
    while (owed_notices.size() == 0 && !stop_request) begin
      wait_cycles(1);
    end
    wait_cycles(10);
    inval_behind_credits(4, pte_address(m.table_ppn, 38'd3), "a notice");
    drain("invalidation behind a notice");
  endtask

  task automatic wait_for_credits_spent();
    for (int i = 0; dut_credits > 0 && !stop_request; i++) begin
      if (i == 2000) begin
        fail($sformatf("bench: %0d credits still unspent with credits withheld", dut_credits));
      end
      wait_cycles(1);
    end
  endtask

  // Writes the invalidation with credits withheld, then returns the credits.
  // Every write and notice of the block that is older than the invalidation
  // must be on fab_req before the acknowledge.
  task automatic inval_behind_credits(bit [3:0] op, bit [47:0] pte_addr, string label);
    Expect older [$];
    Notice notices [$];
    older = msi_pending;
    notices = owed_notices;
    if (older.size() + notices.size() == 0) begin
      fail($sformatf("bench: nothing waits for credits before the invalidation behind %s", label));
    end
    reg_go_write = 1;
    reg_go_addr = REG_INVAL;
    reg_go_wdata = {16'd0, pte_addr[47:4], op};
    reg_done = 0;
    reg_go = 1;
    for (int i = 0; i < 150 && reg_state != 2 && !reg_done; i++) begin
      wait_cycles(1);
    end
    credit_hold = 0;
    wait (reg_state == 2 || reg_done || reg_state == 3);
    check_behind_credits(older, notices, label);
    wait (reg_done || reg_state == 3);
  endtask

  function automatic void check_behind_credits(Expect older [$], Notice notices [$], string label);
    int writes;
    int notices_left;
    if (!(reg_state == 2 || reg_done)) begin
      return;
    end
    writes = 0;
    foreach (older[i]) begin
      if (!older[i].resolved) begin
        writes++;
      end
    end
    notices_left = 0;
    foreach (notices[i]) begin
      foreach (owed_notices[j]) begin
        if (owed_notices[j] == notices[i]) begin
          notices_left++;
        end
      end
    end
    if (writes + notices_left > 0) begin
      fail($sformatf("INVAL acknowledged while %0d interrupt-file writes and %0d notices older than it wait for fabric credits (behind %s)",
                     writes, notices_left, label));
    end
  endfunction

  // Core reset alone, in mid-traffic

  task automatic test_core_reset();
    key_t keys [$];
    key_t k;
    msi_dev_t m;
    msi_dev_t f;
    dc_t dc;
    bit [23:0] d;
    bit [23:0] g;
    bit [63:0] v;
    bit [63:0] iova;
    longint reset_rise;
    int mrifs;
    max_cycles = 40000;
    read_latency_min = 10;
    read_latency_max = 60;
    setup_directory(DDTP_3LVL);
    for (int i = 0; i < 8; i++) begin
      d = {9'd30, 9'(i), 6'(i)};
      install_dc(d, dc_plain(16'(i)));
      k.device = d;
      k.pid_valid = 0;
      k.pid = 0;
      keys.push_back(k);
      send(header(d, 0, 0, 0, random_addr(), 0));
    end
    m = new_msi_device({9'd31, 9'd1, 6'd20}, 38'h3ff, 38'h2_8000);
    mrifs = 2 * tracker_entries;
    for (int i = 0; i < mrifs; i++) begin
      void'(add_mrif(m, i));
    end
    for (int i = 0; i < 10; i++) begin
      add_flat(m, 100 + i);
    end
    f = new_msi_device({9'd31, 9'd2, 6'd21}, 38'hff, 38'h4_0000, 1);
    for (int i = 0; i < 8; i++) begin
      add_flat(f, i);
    end
    send(header(f.device, 0, 0, 0, random_addr(), 0));
    g = {9'd31, 9'd3, 6'd22};
    dc = dc_pdt(16'd600, PD8, 0);
    install_dc(g, dc);
    for (int i = 1; i < 5; i++) begin
      install_pc(dc, 20'(i), SV39);
    end
    send(header(g, 1, 20'd1, 0, random_addr(), 0));
    warm_msis(m, 0, mrifs);

    // Atomics, walks, first-stage results and G-stage requests outstanding
    read_latency_min = 280;
    read_latency_max = 300;
    atomic_latency_min = 330;
    atomic_latency_max = 350;
    fsr_latency_min = 200;
    fsr_latency_max = 300;
    gst_latency_min = 150;
    gst_latency_max = 250;
    hold_old_credits = 1;
    for (int i = 0; i < tracker_entries + 8; i++) begin
      send_msi(m, i % mrifs, 32'(((i / mrifs) % 32) * 64 + 1));
    end
    for (int i = 0; i < 6; i++) begin
      d = {9'd32, 9'(i), 6'(30 + i)};
      install_dc(d, dc_plain(16'(50 + i)));
      send(header(d, 0, 0, 0, random_addr(), 0));
    end
    for (int i = 0; i < 4; i++) begin
      iova = random_addr();
      fs_map[{f.dc.fsc[35:0], iova[49:12]}] = {1'b0, file_page(f.mask, f.pattern, 38'(i))};
      send(header(f.device, 0, 0, 1, iova, 32'(i)));
    end
    send(header(g, 1, 20'd2, 0, random_addr(), 0));
    send(header(g, 1, 20'd3, 1, random_addr(), 0));
    for (int i = 0; i < 300; i++) begin
      k = keys[rand_range(0, keys.size() - 1)];
      send(header(k.device, 0, 0, chance(30), random_addr(), 32'(rand64())));
    end
    wait_cycles(120);
    reg_go_write = 0;
    reg_go_addr = REG_CAPS;
    reg_go_wdata = 0;
    reg_done = 0;
    reg_go = 1;
    wait (reg_state == 1);
    wait_cycles(3);
    #(period_ns * 0.3);
    rst_n = 0;
    wait_cycles(10);
    #(period_ns * 0.4);
    rst_n = 1;
    wait (reg_done || reg_state == 3);
    if (reg_done_data[7:0] != 8'h10 || int'(reg_done_data[15:8]) != tracker_entries) begin
      fail($sformatf("CAPS read across a core reset returned %016h", reg_done_data));
    end
    reg_read_task(REG_DDTP, v);
    if (v != 0) begin
      fail($sformatf("DDTP reads %016h after a core reset", v));
    end
    reset_rise = core_rise;
    wait_sent();
    while (north_waiting() > 0) begin
      wait_cycles(1);
    end
    $display("core reset: first header accepted %0d cycles after the pin rose", first_accept_after_reset - reset_rise);
    if (first_accept_after_reset - reset_rise > 20) begin
      fail("no header accepted within 20 cycles of the end of a core reset");
    end

    // New walks and MSIs wait for the restart period while old answers arrive
    program_ddtp(DDTP_3LVL, root_ppn);
    read_latency_min = 20;
    read_latency_max = 60;
    atomic_latency_min = 100;
    atomic_latency_max = 150;
    fsr_latency_min = 4;
    fsr_latency_max = 30;
    gst_latency_min = 3;
    gst_latency_max = 40;
    for (int i = 0; i < 4; i++) begin
      d = {9'd33, 9'(i), 6'(40 + i)};
      install_dc(d, dc_plain(16'(60 + i)));
      send(header(d, 0, 0, 0, random_addr(), 0));
    end
    for (int i = 0; i < 8; i++) begin
      send_msi(m, i, 32'(i * 64 + 5));
    end
    iova = random_addr();
    fs_map[{f.dc.fsc[35:0], iova[49:12]}] = {1'b0, file_page(f.mask, f.pattern, 38'd5)};
    send(header(f.device, 0, 0, 1, iova, 32'd5));
    send(header(g, 1, 20'd4, 0, random_addr(), 0));
    while (cycle < reset_rise + 530) begin
      wait_cycles(1);
    end

    // Credits withheld after the restart: no more than 16 requests
    credit_hold = 1;
    for (int i = 0; i < 30; i++) begin
      send_msi(m, 100 + i % 10, 32'(i), 12'(i * 4));
    end
    wait_cycles(200);
    credit_hold = 0;
    drain("after a core reset");
    hold_old_credits = 0;

    // A DDTP write in progress across a core reset takes effect
    reg_go_write = 1;
    reg_go_addr = REG_DDTP;
    reg_go_wdata = {18'd0, root_ppn, 6'd0, DDTP_2LVL};
    reg_done = 0;
    reg_go = 1;
    wait (reg_state == 1);
    wait_cycles(2);
    #(period_ns * 0.3);
    rst_n = 0;
    wait_cycles(8);
    #(period_ns * 0.4);
    rst_n = 1;
    wait (reg_done || reg_state == 3);
    reg_read_task(REG_DDTP, v);
    if (v != {18'd0, root_ppn, 6'd0, DDTP_2LVL}) begin
      fail($sformatf("DDTP reads %016h after a write across a core reset", v));
    end
    program_ddtp(DDTP_3LVL, root_ppn);
    foreach (keys[i]) begin
      send(header(keys[i].device, 0, 0, 0, random_addr(), 0));
    end
    drain("after a second core reset");

    test_core_reset_read();
  endtask

  // DDTP reads cut by a core reset, at several points of the access
  task automatic test_core_reset_read();
    bit [63:0] value;
    bit [63:0] v;
    int starts [9] = '{12, 8, 14, 16, 18, 20, 13, 16, 19};
    int lows [9] = '{40, 40, 40, 40, 40, 40, 4, 4, 4};
    value = 64'h0000_19da_560e_7c04;
    foreach (starts[i]) begin
      reg_write_task(REG_DDTP, value);
      reg_read_task(REG_DDTP, v);
      if (v != value) begin
        fail($sformatf("DDTP reads %016h after writing %016h", v, value));
      end
      read_across_reset(starts[i], lows[i], value);
    end
  endtask

  // Reads DDTP and pulls rst_n low from about start cycles after reg_req rises,
  // for low cycles. The acknowledge may carry the value from before the reset,
  // or the reset value from the read repeated once the core runs again. That
  // read cannot be acknowledged before the core is out of reset (edge R+2) and
  // its acknowledge has passed the two management synchronizer edges.
  task automatic read_across_reset(int start, int low, bit [63:0] held);
    longint pin_fall;
    longint pin_rise;
    longint ack_cycle;
    bit acked;
    bit [63:0] data;
    string where;
    where = $sformatf("a DDTP read cut by a core reset (pin low %0d cycles from %0d cycles after reg_req rose)", low,
                      start);
    reg_go_write = 0;
    reg_go_addr = REG_DDTP;
    reg_go_wdata = 0;
    reg_done = 0;
    reg_go = 1;
    wait (reg_req);
    acked = 0;
    for (int c = 0; (c <= start + low || !reg_done) && reg_state != 3; c++) begin
      @(posedge clk);
      #(period_ns * 0.1);
      if (reg_ack && !acked) begin
        acked = 1;
        ack_cycle = cycle;
        data = reg_rdata;
      end else if (reg_ack && reg_rdata != data) begin
        fail($sformatf("%s: reg_rdata changed from %016h to %016h while reg_ack was high", where, data, reg_rdata));
      end
      if (c == start) begin
        #(period_ns * 0.2);
        rst_n = 0;
        pin_fall = cycle + 1;
      end
      if (c == start + low) begin
        #(period_ns * 0.3);
        rst_n = 1;
        pin_rise = cycle + 1;
      end
    end
    if (!acked) begin
      return;
    end
    if (data != held && data != 0) begin
      fail($sformatf("%s: reg_ack carries %016h, neither DDTP's %016h before the reset nor its reset value", where,
                     data, held));
    end else if (data != held && (ack_cycle < pin_fall || ack_cycle < pin_rise + 2 + longint'(2.0 * 5.0 / period_ns))) begin
      fail($sformatf("%s: reg_ack with the reset value %016h at cycle %0d (pin low at %0d, high at %0d), before a repeated read could end",
                     where, data, ack_cycle, pin_fall, pin_rise));
    end
  endtask

  // Management reset alone, in mid-access
  task automatic test_mgmt_reset();
    key_t keys [$];
    key_t k;
    msi_dev_t m;
    bit [23:0] d;
    bit [63:0] v;
    longint rise_before;
    int accepted_before;
    max_cycles = 40000;
    read_latency_min = 10;
    read_latency_max = 60;
    setup_directory(DDTP_3LVL);
    for (int i = 0; i < 16; i++) begin
      d = {9'd40, 9'(i), 6'(i)};
      install_dc(d, dc_plain(16'(i)));
      k.device = d;
      k.pid_valid = 0;
      k.pid = 0;
      keys.push_back(k);
      send(header(d, 0, 0, 0, random_addr(), 0));
    end
    d = {9'd41, 9'd1, 6'd60};
    install_dc(d, dc_plain(16'd98));
    send(header(d, 0, 0, 0, random_addr(), 0));
    m = new_msi_device({9'd41, 9'd2, 6'd61}, 38'h3ff, 38'h2_8000);
    for (int i = 0; i < tracker_entries; i++) begin
      void'(add_mrif(m, i));
    end
    warm_msis(m, 0, tracker_entries);

    // The tracker is busy, so the invalidation waits, with hit traffic throughout
    atomic_latency_min = 300;
    atomic_latency_max = 300;
    for (int i = 0; i < tracker_entries + 12; i++) begin
      send_msi(m, i % tracker_entries, 32'((i / tracker_entries) * 64 + i));
    end
    wait_sent();
    offer_percent = 60;
    for (int i = 0; i < 2500; i++) begin
      k = keys[rand_range(0, keys.size() - 1)];
      send(header(k.device, 0, 0, chance(30), random_addr(), 32'(rand64())));
    end
    wait_cycles(40);
    change_begin();
    install_dc(d, dc_plain(16'd99));
    change_commit();
    reg_go_write = 1;
    reg_go_addr = REG_INVAL;
    reg_go_wdata = {36'd0, d, 4'd0};
    reg_done = 0;
    reg_go = 1;
    wait (reg_state == 1);
    repeat (6) @(posedge mgmt_clk);
    #1.1;
    accepted_before = headers_accepted;
    mgmt_rst_n = 0;
    repeat (3) @(posedge mgmt_clk);
    if (reg_state != 1) begin
      fail("the invalidation completed before the management reset");
    end
    reg_abort = 1;
    repeat (5) @(posedge mgmt_clk);
    #1.3;
    rise_before = mgmt_rise;
    mgmt_rst_n = 1;
    wait (mgmt_rise != rise_before);
    if (headers_accepted == accepted_before) begin
      fail("no header accepted during the management reset");
    end

    // A read in the first cycle after the reset ends
    reg_go_write = 0;
    reg_go_addr = REG_DDTP;
    reg_done = 0;
    reg_go = 1;
    wait (reg_done || reg_state == 3);
    if (reg_done_data != {18'd0, root_ppn, 6'd0, DDTP_3LVL}) begin
      fail($sformatf("DDTP read after a management reset returned %016h", reg_done_data));
    end
    model.mem.end_change();
    for (int i = 0; i < 3; i++) begin
      send(header(d, 0, 0, 0, random_addr(), 0));
    end

    // An idle management reset, then a write in the first cycle after it
    wait_cycles(200);
    #1.1;
    mgmt_rst_n = 0;
    repeat (6) @(posedge mgmt_clk);
    #1.3;
    rise_before = mgmt_rise;
    mgmt_rst_n = 1;
    wait (mgmt_rise != rise_before);
    reg_go_write = 1;
    reg_go_addr = REG_FAULT_COUNT;
    reg_go_wdata = 0;
    reg_done = 0;
    reg_go = 1;
    wait (reg_done || reg_state == 3);
    reg_read_task(REG_FAULT_COUNT, v);
    if (v != 0) begin
      fail($sformatf("FAULT_COUNT reads %016h", v));
    end
    drain("management reset");
    offer_percent = 100;
  endtask

  // Back-pressure on the north and east edges
  task automatic test_backpressure();
    key_t keys [$];
    key_t k;
    bit [23:0] gstage_devices [12];
    dc_t gstage_dcs [12];
    msi_dev_t f;
    msi_dev_t m;
    bit [23:0] d;
    bit [63:0] iova;
    int accepted_before;
    max_cycles = 40000;
    read_latency_min = 10;
    read_latency_max = 60;
    setup_directory(DDTP_3LVL);
    for (int i = 0; i < 16; i++) begin
      d = {9'd45, 9'(i), 6'(i)};
      install_dc(d, dc_plain(16'(i)));
      k.device = d;
      k.pid_valid = 0;
      k.pid = 0;
      keys.push_back(k);
      send(header(d, 0, 0, 0, random_addr(), 0));
    end
    f = new_msi_device({9'd46, 9'd1, 6'd20}, 38'hf, 38'h3_1000, 1);
    for (int i = 0; i < 16; i++) begin
      add_flat(f, i);
    end
    send(header(f.device, 0, 0, 0, random_addr(), 0));
    m = new_msi_device({9'd46, 9'd2, 6'd21}, 38'h3ff, 38'h2_8000);
    for (int i = 0; i < 8; i++) begin
      add_flat(m, i);
      void'(add_mrif(m, 8 + i));
    end
    warm_msis(m, 0, 16);

    // xlt_ctx_ready low for a long stretch
    ctx_ready_force_low = 1;
    accepted_before = headers_accepted;
    for (int i = 0; i < 300; i++) begin
      k = keys[rand_range(0, keys.size() - 1)];
      send(header(k.device, 0, 0, 0, random_addr(), 0));
    end
    wait_cycles(300);
    if (headers_accepted - accepted_before >= 300) begin
      fail("every header accepted while xlt_ctx_ready was low");
    end
    ctx_ready_force_low = 0;
    wait_sent();

    // xlt_ctx_ready and xlt_gst_req_ready toggling
    ctx_ready_percent = 50;
    gst_req_ready_percent = 50;
    for (int i = 0; i < 1500; i++) begin
      int r;
      r = rand_range(0, 9);
      if (r == 0) begin
        iova = random_addr();
        if (chance(50)) begin
          fs_map[{f.dc.fsc[35:0], iova[49:12]}] = {1'b0, file_page(f.mask, f.pattern, 38'(rand_range(0, 15)))};
        end
        send(header(f.device, 0, 0, 1, iova, 32'(rand64())));
      end else if (r == 1) begin
        send_msi(m, rand_range(0, 7), 32'(rand64()), 12'(rand_range(0, 1023) * 4));
      end else begin
        k = keys[rand_range(0, keys.size() - 1)];
        send(header(k.device, 0, 0, chance(30), random_addr(), 32'(rand64())));
      end
    end
    drain("toggling ready");
    ctx_ready_percent = 100;
    gst_req_ready_percent = 100;

    // First-stage results owed while xlt_ctx_ready is low
    fsr_latency_min = 30;
    fsr_latency_max = 60;
    for (int i = 0; i < 14; i++) begin
      iova = random_addr();
      if (i % 2 == 0) begin
        fs_map[{f.dc.fsc[35:0], iova[49:12]}] = {1'b0, file_page(f.mask, f.pattern, 38'(i))};
      end
      send(header(f.device, 0, 0, 1, iova, 32'(i)));
    end
    wait_sent();
    while (north_waiting() > 0) begin
      wait_cycles(1);
    end
    ctx_ready_force_low = 1;
    for (int i = 0; i < 200; i++) begin
      k = keys[rand_range(0, keys.size() - 1)];
      send(header(k.device, 0, 0, 0, random_addr(), 0));
    end
    wait_cycles(250);
    if (candidates_live() != 0 || fsr_pending.size() != 0 || msi_output_waiting() != 0) begin
      fail($sformatf("first-stage results held up by xlt_ctx_ready: %s", work_text()));
    end
    ctx_ready_force_low = 0;
    drain("results owed with xlt_ctx_ready low");
    fsr_latency_min = 4;
    fsr_latency_max = 30;

    // G-stage requests of eight process-directory walks at once and verdicts,
    // with xlt_gst_req_ready mostly low, so that the walker's beats are held.
    // Each walk has a device of its own, since headers of one device queue
    // behind its first miss.
    for (int i = 0; i < 12; i++) begin
      gstage_devices[i] = {9'd48, 9'(i + 1), 6'(30 + i)};
      gstage_dcs[i] = dc_pdt(16'(321 + i), PD20, 0);
      install_dc(gstage_devices[i], gstage_dcs[i]);
      install_pc(gstage_dcs[i], 20'(i * 70001 + 3), SV39);
      send(header(gstage_devices[i], 0, 0, 0, random_addr(), 0));
    end
    drain("process-directory devices warm-up");
    gst_req_ready_percent = 25;
    for (int i = 0; i < 12; i++) begin
      send(header(gstage_devices[i], 1, 20'(i * 70001 + 3), 0, random_addr(), 0));
      iova = random_addr();
      fs_map[{f.dc.fsc[35:0], iova[49:12]}] = {1'b0, file_page(f.mask, f.pattern, 38'(i))};
      send(header(f.device, 0, 0, 1, iova, 32'(i)));
    end
    drain("G-stage requests with xlt_gst_req_ready low");
    gst_req_ready_percent = 100;

    // Fabric credits withheld
    credit_hold = 1;
    for (int i = 0; i < 40; i++) begin
      send_msi(m, i % 8, 32'(i), 12'(i * 4));
      if (i % 4 == 0) begin
        send_msi(m, 8 + i % 8, 32'(i * 16));
      end
      if (i % 6 == 0) begin
        d = {9'd47, 9'(i), 6'(i)};
        install_dc(d, dc_plain(16'(i)));
        send(header(d, 0, 0, 0, random_addr(), 0));
      end
    end
    wait_cycles(400);
    credit_hold = 0;
    drain("credits withheld");
  endtask

  // First-stage MSI candidates
  task automatic test_fsr();
    msi_dev_t f;
    dc_t dc2;
    dc_t dc3;
    bit [23:0] d2;
    bit [23:0] d3;
    bit [35:0] table2;
    bit [35:0] table3;
    bit [35:0] fs_ppn [bit [19:0]];
    bit [63:0] iova;
    bit [63:0] fsc;
    int identity [int];
    max_cycles = 40000;
    read_latency_min = 10;
    read_latency_max = 60;
    setup_directory(DDTP_3LVL);
    f = new_msi_device({9'd50, 9'd1, 6'd1}, 38'hf, 38'h3_1000, 1);
    for (int i = 0; i < 16; i++) begin
      add_flat(f, i);
    end
    d2 = {9'd50, 9'd2, 6'd2};
    dc2 = dc_pdt(16'd700, PD8, 0);
    table2 = alloc_page();
    dc2.msiptp = {4'd1, 24'd0, table2};
    dc2.mask = 64'h7;
    dc2.pattern = 64'h3_2000;
    install_dc(d2, dc2);
    for (int i = 1; i < 7; i++) begin
      install_pc(dc2, 20'(i), (i == 6) ? 4'd0 : SV48);
      fsc = model.mem.read(pc_address(dc2, 20'(i)) + 8, 0);
      fs_ppn[20'(i)] = (fsc[63:60] == 0) ? 36'd0 : fsc[35:0];
    end
    for (int i = 0; i < 4; i++) begin
      install_flat_pte(table2, 38'(i), next_target);
      next_target++;
      install_mrif_pte(table2, 38'(4 + i), next_mrif, 36'h7_0010, 11'(i + 100));
      next_mrif += 512;
    end
    d3 = {9'd50, 9'd3, 6'd3};
    dc3 = dc_pdt(16'd0, PD8, 1);
    table3 = alloc_page();
    dc3.msiptp = {4'd1, 24'd0, table3};
    dc3.mask = 64'h3;
    dc3.pattern = 64'h3_3000;
    install_dc(d3, dc3);
    install_pc(dc3, 0, SV39);
    fsc = model.mem.read(pc_address(dc3, 0) + 8, 0);
    for (int i = 0; i < 4; i++) begin
      install_flat_pte(table3, 38'(i), next_target);
      next_target++;
    end
    send(header(f.device, 0, 0, 0, random_addr(), 0));
    send(header(d2, 1, 20'd1, 0, random_addr(), 0));
    send(header(d3, 0, 0, 0, random_addr(), 0));
    drain("candidate warm-up");

    fsr_latency_min = 2;
    fsr_latency_max = 60;
    gst_req_ready_percent = 60;
    for (int i = 0; i < 600; i++) begin
      int which;
      int r;
      bit [19:0] pid;
      bit [35:0] root;
      bit [37:0] mask;
      bit [37:0] pattern;
      int files;
      bit [31:0] data;
      bit [11:0] offset;
      which = rand_range(0, 2);
      pid = 20'(rand_range(1, 6));
      root = (which == 0) ? f.dc.fsc[35:0] : (which == 1) ? fs_ppn[pid] : fsc[35:0];
      mask = (which == 0) ? f.mask : (which == 1) ? 38'h7 : 38'h3;
      pattern = (which == 0) ? f.pattern : (which == 1) ? 38'h3_2000 : 38'h3_3000;
      files = (which == 0) ? 16 : (which == 1) ? 8 : 4;
      iova = random_addr();
      r = rand_range(0, 9);
      data = 32'(rand64());
      if (r < 5) begin
        int file;
        file = rand_range(0, files - 1);
        fs_map[{root, iova[49:12]}] = {1'b0, file_page(mask, pattern, 38'(file))};
        if (which == 1 && file >= 4) begin
          identity[file] = identity.exists(file) ? identity[file] + 1 : 0;
          data = 32'((identity[file] * 37) % 2048);
          iova[11:0] = 0;
        end
      end else if (r < 6) begin
        fs_map[{root, iova[49:12]}] = {1'b1, file_page(mask, pattern, 38'd0)};
      end
      if (chance(15)) begin
        send(header((which == 0) ? f.device : (which == 1) ? d2 : d3, which == 1, pid, 0, iova, 0));
      end else begin
        send(header((which == 0) ? f.device : (which == 1) ? d2 : d3, which == 1, pid, 1, iova, data));
      end
    end
    drain("first-stage candidates");
    $display("first-stage candidates: %0d verdicts, %0d taken", verdicts_seen, verdicts_taken);
    if (verdicts_seen < 300 || verdicts_taken < 150) begin
      fail("too few first-stage verdicts");
    end

    fsr_miss_burst();
    pte_order_across_inval();
    fsr_after_bare_order();
    for (int mode = 0; mode < 3; mode++) begin
      held_results_meet_miss(mode);
    end
    replay_order_sweep();
    held_write_order_sweep();
  endtask

  // Fabric requests in the order they leave, for the order checks below
  bit log_requests = 0;
  bit [127:0] request_log [$];
  bit forked_inval_done = 0;

  always @(posedge clk) begin
    if (log_requests && fab_req_valid) begin
      request_log.push_back(fab_req_data);
    end
  end

  function automatic int posted_writes_logged();
    int n;
    n = 0;
    foreach (request_log[i]) begin
      if (request_log[i][1:0] == 2'd2) begin
        n++;
      end
    end
    return n;
  endfunction

  task automatic wait_forked_inval(string label);
    longint start;
    start = cycle;
    while (!forked_inval_done) begin
      @(posedge clk);
      if (cycle - start > 4000) begin
        fail($sformatf("%s: INVAL not acknowledged after %0d cycles", label, cycle - start));
        return;
      end
    end
  endtask

  // Forty first-stage MSIs to four devices whose device contexts and MSI PTEs
  // all miss, offered back to back with the result one cycle after each context
  task automatic fsr_miss_burst();
    msi_dev_t devices [4];
    msi_dev_t m;
    bit [63:0] addr;
    int accepted_before;
    int writes;
    for (int i = 0; i < 4; i++) begin
      devices[i] = new_msi_device(24'h200000 + 24'h000101 * 24'(i), 38'h1, 38'h3_4000 + 38'(i * 4), 1);
      add_flat(devices[i], 0);
      add_flat(devices[i], 1);
    end
    inval(1, 0, 0, 0);
    inval(5, 0, 0, 0);

    read_latency_min = 20;
    read_latency_max = 20;
    credit_delay_min = 1;
    credit_delay_max = 1;
    fsr_latency_min = 1;
    fsr_latency_max = 1;
    fsr_offer_percent = 100;
    gst_req_ready_percent = 100;
    ctx_ready_percent = 100;
    offer_percent = 100;
    request_log.delete();
    log_requests = 1;
    accepted_before = headers_accepted;
    // The first twelve start the walks of devices 1, 2, 3 and 0 in that order,
    // so the thirteenth, for device 0, misses while its walk is in progress,
    // and the four after it hit and take the last candidate entries
    for (int i = 0; i < 40; i++) begin
      m = devices[(i < 12) ? (i + 1) % 4 : (i == 12) ? 0 : (i < 17) ? (i % 3) + 1 : i % 4];
      addr = msi_addr(m, rand_range(0, 1), 12'(rand_range(0, 1023) * 4));
      fs_map[{m.dc.fsc[35:0], addr[49:12]}] = {1'b0, addr[49:12]};
      send(header(m.device, 0, 0, 1, addr, 32'(rand64())));
    end

    // Every result is in its window, so every header ends in an interrupt-file write
    last_activity = cycle;
    while (hdr_q.size() > 0 || agg_valid_q || north_waiting() > 0 || msi_output_waiting() > 0
           || candidates_live() > 0 || verdict_q.size() > 0) begin
      @(posedge clk);
      if (cycle - last_activity > 1000) begin
        fail($sformatf("first-stage miss burst stopped: nothing moved for 1000 cycles with %0d of 40 headers accepted, %0d of 40 interrupt-file writes sent, agg_hdr_ready %0b, xlt_fsr_valid %0b, xlt_fsr_ready %0b (%s)",
                       headers_accepted - accepted_before, posted_writes_logged(), agg_hdr_ready, xlt_fsr_valid,
                       xlt_fsr_ready, work_text()));
        log_requests = 0;
        return;
      end
    end
    writes = posted_writes_logged();
    log_requests = 0;
    if (writes != 40) begin
      fail($sformatf("first-stage miss burst: %0d interrupt-file writes for 40 taken results", writes));
    end
    drain("first-stage miss burst");
    $display("first-stage miss burst: 40 MSIs delivered by cycle %0d", cycle);
  endtask

  // MSIs of one device to four flat MSI PTEs, none cached, one every 5 cycles,
  // while an INVAL of all device contexts lands in the stream. MSIs that hit
  // the device context before it wait for their PTEs and then miss the context
  // on their replay, and those after it miss the context at once. The writes
  // through each PTE must leave in arrival order. Which pairs meet depends on
  // the read delays, so the stream is tried a few times with the INVAL at
  // different places.
  task automatic pte_order_across_inval();
    msi_dev_t m;
    bit [31:0] base;
    int files [14];
    int order [4][$];
    int value;
    longint start;
    string text;
    m = new_msi_device(24'h640000, 38'h3, 38'h3_5000);
    for (int i = 0; i < 4; i++) begin
      add_flat(m, i);
    end
    send(header(m.device, 0, 0, 0, random_addr(), 0));
    drain("PTE order warm-up");
    read_latency_min = 20;
    read_latency_max = 120;
    credit_delay_min = 1;
    credit_delay_max = 6;

    for (int attempt = 0; attempt < 6; attempt++) begin
      base = 32'h1000_0000 + 32'(attempt * 256);
      inval(5, 0, 0, 0);
      request_log.delete();
      log_requests = 1;
      forked_inval_done = 0;
      for (int i = 0; i < 14; i++) begin
        files[i] = (i == 0) ? 3 : rand_range(0, 3);
        send_msi(m, files[i], base + 32'(i));
        if (i == attempt % 4) begin
          fork
            begin
              inval(1, 0, 0, 0);
              forked_inval_done = 1;
            end
          join_none
        end
        wait_cycles(5);
      end
      wait_forked_inval("PTE order");
      start = cycle;
      while (posted_writes_logged() < 14 && !stop_request && cycle - start < 2000) begin
        @(posedge clk);
      end
      log_requests = 0;

      for (int f = 0; f < 4; f++) begin
        order[f].delete();
      end
      foreach (request_log[i]) begin
        value = int'(request_log[i][95:64] - base);
        if (request_log[i][1:0] == 2'd2 && value >= 0 && value < 14) begin
          order[files[value]].push_back(value);
        end
      end
      for (int f = 0; f < 4; f++) begin
        text = "";
        foreach (order[f][i]) begin
          text = {text, $sformatf(" %0d", order[f][i])};
        end
        if (order[f].size() != files.sum() with (int'(item == f))) begin
          fail($sformatf("PTE order, try %0d: PTE %0d has writes of MSIs%s only", attempt, f, text));
          return;
        end
        for (int i = 1; i < order[f].size(); i++) begin
          if (order[f][i] < order[f][i - 1]) begin
            fail($sformatf("MSIs through one MSI PTE left out of arrival order around an INVAL of the device context (try %0d, INVAL after MSI %0d): writes through PTE %0d by MSI number%s",
                           attempt, attempt % 4, f, text));
            return;
          end
        end
      end
    end
    drain("PTE order across an INVAL");
  endtask

  // A Bare MSI and a first-stage MSI of one device to one MRIF PTE. The
  // first-stage write is accepted first, but its MSI arrives only when its
  // result is accepted, 10 cycles after the Bare write, which waits for its
  // device context after an INVAL of it. The Bare write's atomic leaves first.
  task automatic fsr_after_bare_order();
    bit [23:0] device;
    dc_t dc;
    bit [35:0] table_ppn;
    bit [47:0] mrif;
    bit [63:0] pc_fsc;
    bit [63:0] addr;
    int accepted_before;
    int atomic_at;
    longint start;
    device = 24'h650000;
    dc = dc_pdt(16'd0, PD8, 0);
    table_ppn = alloc_page();
    dc.msiptp = {4'd1, 24'd0, table_ppn};
    dc.mask = 64'h1;
    dc.pattern = 64'h3_6000;
    install_dc(device, dc);
    install_pc(dc, 20'd5, SV39);
    pc_fsc = model.mem.read(pc_address(dc, 20'd5) + 8, 0);
    mrif = next_mrif;
    next_mrif += 512;
    install_mrif_pte(table_ppn, 38'd0, mrif, 36'h7_0020, 11'd33);
    addr = page_addr(file_page(38'h1, 38'h3_6000, 38'd0), 0);
    fs_map[{pc_fsc[35:0], addr[49:12]}] = {1'b0, addr[49:12]};

    // Device context, process context and MSI PTE cached
    read_latency_min = 20;
    read_latency_max = 40;
    send(header(device, 1, 20'd5, 0, random_addr(), 0));
    send(header(device, 0, 0, 1, addr, 32'd0));
    drain("first-stage order warm-up");

    read_latency_min = 300;
    read_latency_max = 300;
    fsr_latency_min = 1;
    fsr_latency_max = 1;
    fsr_offer_percent = 100;
    fsr_hold = 1;
    request_log.delete();
    log_requests = 1;
    send(header(device, 1, 20'd5, 1, addr, 32'd2));
    start = cycle;
    while (fsr_pending.size() == 0) begin
      @(posedge clk);
      if (cycle - start > 300) begin
        fail("first-stage order: the first-stage write's context did not leave");
        fsr_hold = 0;
        return;
      end
    end

    forked_inval_done = 0;
    fork
      begin
        inval(0, device, 0, 0);
        forked_inval_done = 1;
      end
    join_none
    wait_cycles(40);
    accepted_before = headers_accepted;
    send(header(device, 0, 0, 1, addr, 32'd1));
    start = cycle;
    while (headers_accepted == accepted_before && cycle - start < 300) begin
      @(posedge clk);
    end
    wait_cycles(8);
    fsr_hold = 0;

    // The first atomic to the MRIF carries the Bare write's bit 1
    atomic_at = -1;
    start = cycle;
    while (atomic_at < 0 && !stop_request && cycle - start < 3000) begin
      @(posedge clk);
      foreach (request_log[i]) begin
        if (request_log[i][1:0] == 2'd1 && {request_log[i][54:16], 9'd0} == mrif) begin
          atomic_at = i;
          break;
        end
      end
    end
    log_requests = 0;
    if (atomic_at < 0) begin
      fail("first-stage order: no atomic to the MRIF after 3000 cycles");
      return;
    end
    if (!request_log[atomic_at][65]) begin
      fail($sformatf("first-stage MSI's MRIF update left before the older Bare MSI of its device: first atomic operand %016h, expected bit 1 set",
                     request_log[atomic_at][127:64]));
      return;
    end
    wait_forked_inval("first-stage order");
    drain("first-stage MSI after a Bare MSI");
    $display("first-stage MSI after a Bare MSI: first atomic operand %016h", request_log[atomic_at][127:64]);
  endtask

  // Fifteen first-stage MSIs of one device whose results the translation block
  // holds. An INVAL of the device's context makes a later write of the device
  // miss on a slow walk, and a candidate of another device takes the last
  // candidate entry before the results are released.
  //   mode 0: the missing write has no process ID and is checked here at once
  //   mode 1: the missing write carries process ID 5, so it is a candidate too
  //   mode 2: a candidate with process ID 5 misses, then a write without one
  // Every MSI of the device uses one flat MSI PTE, so its interrupt-file writes
  // must leave in arrival order, a result's MSI arriving when it is accepted.
  task automatic held_results_meet_miss(int mode);
    string label;
    bit [23:0] device;
    dc_t dc;
    bit [35:0] table_ppn;
    bit [37:0] pattern;
    bit [63:0] pc_fsc;
    bit [63:0] addr;
    msi_dev_t other;
    bit [63:0] other_addr;
    bit [31:0] base;
    longint begin_cycle;
    longint start;
    longint moved_at;
    longint progress;
    longint last_progress;
    int accepted_before;
    int sent;
    bit [108:0] expected [bit [35:0]][$];
    bit [108:0] seen [bit [35:0]][$];
    label = $sformatf("held first-stage results against a context miss, mode %0d", mode);

    // Device with a process context for process ID 5 and one flat MSI PTE
    device = 24'h660000 + 24'(mode);
    pattern = 38'h3_7000 + 38'(mode * 16);
    dc = dc_pdt(16'd0, PD8, 0);
    table_ppn = alloc_page();
    dc.msiptp = {4'd1, 24'd0, table_ppn};
    dc.mask = 64'h1;
    dc.pattern = {26'd0, pattern};
    install_dc(device, dc);
    install_pc(dc, 20'd5, SV39);
    pc_fsc = model.mem.read(pc_address(dc, 20'd5) + 8, 0);
    install_flat_pte(table_ppn, 38'd0, next_target);
    next_target++;
    addr = page_addr(file_page(38'h1, pattern, 38'd0), 0);
    fs_map[{pc_fsc[35:0], addr[49:12]}] = {1'b0, addr[49:12]};

    // Second first-stage device, whose candidate takes the sixteenth entry
    other = new_msi_device(24'h670000 + 24'(mode), 38'h1, 38'h3_7800 + 38'(mode * 16), 1);
    add_flat(other, 0);
    other_addr = msi_addr(other, 0);
    fs_map[{other.dc.fsc[35:0], other_addr[49:12]}] = {1'b0, other_addr[49:12]};

    // Contexts and MSI PTEs of both devices cached
    read_latency_min = 20;
    read_latency_max = 40;
    fsr_latency_min = 1;
    fsr_latency_max = 1;
    fsr_offer_percent = 100;
    credit_delay_min = 1;
    credit_delay_max = 6;
    gst_req_ready_percent = 100;
    ctx_ready_percent = 100;
    offer_percent = 100;
    send(header(device, 1, 20'd5, 0, random_addr(), 0));
    send(header(device, 0, 0, 1, addr, 32'd0));
    send(header(other.device, 0, 0, 1, other_addr, 32'd0));
    drain({label, ", warm-up"});

    begin_cycle = cycle;
    base = 32'h7000_0000 + 32'(mode << 8);
    fsr_hold = 1;
    request_log.delete();
    msi_arrivals.delete();
    log_requests = 1;
    log_arrivals = 1;
    for (int i = 0; i < 15; i++) begin
      send(header(device, 1, 20'd5, 1, addr, base + 32'(i)));
    end
    start = cycle;
    while (candidates_live() < 15) begin
      @(posedge clk);
      if (cycle - start > 300) begin
        fail($sformatf("%s: %0d of 15 candidate contexts left in 300 cycles", label, candidates_live()));
        fsr_hold = 0;
        return;
      end
    end

    forked_inval_done = 0;
    fork
      begin
        inval(0, device, 0, 0);
        forked_inval_done = 1;
      end
    join_none
    wait_cycles(40);
    read_latency_min = 300;
    read_latency_max = 300;

    // Writes that miss the device context
    for (int i = 0; i < ((mode == 2) ? 2 : 1); i++) begin
      accepted_before = headers_accepted;
      if (mode == 0 || i == 1) begin
        send(header(device, 0, 0, 1, addr, base + 32'(15 + i)));
      end else begin
        send(header(device, 1, 20'd5, 1, addr, base + 32'(15 + i)));
      end
      start = cycle;
      while (headers_accepted == accepted_before) begin
        @(posedge clk);
        if (cycle - start > 300) begin
          fail($sformatf("%s: write %0d after the INVAL not accepted in 300 cycles", label, 15 + i));
          fsr_hold = 0;
          return;
        end
      end
    end

    send(header(other.device, 0, 0, 1, other_addr, base + 32'h80));
    start = cycle;
    while (candidates_live() < 16) begin
      @(posedge clk);
      if (cycle - start > 100) begin
        fail($sformatf("%s: the second device's candidate did not go north (%0d candidate entries in use)", label,
                       candidates_live()));
        fsr_hold = 0;
        return;
      end
    end
    fsr_hold = 0;

    // Everything must complete, with something moving at least every 2000 cycles
    last_progress = -1;
    moved_at = cycle;
    while (hdr_q.size() > 0 || agg_valid_q || north_waiting() > 0 || msi_output_waiting() > 0
           || candidates_live() > 0 || verdict_q.size() > 0 || fsr_pending.size() > 0 || !forked_inval_done) begin
      @(posedge clk);
      progress = headers_accepted + contexts_seen + verdicts_seen + request_log.size() + fsr_result_cycle
                 + forked_inval_done;
      if (progress != last_progress) begin
        last_progress = progress;
        moved_at = cycle;
      end
      if (cycle - moved_at > 2000) begin
        fail($sformatf("%s stopped: nothing moved for 2000 cycles with %0d of %0d MSIs delivered, INVAL %s, agg_hdr_ready %0b, xlt_fsr_valid %0b, xlt_fsr_ready %0b (%s)",
                       label, msi_arrivals.size() - msi_pending.size(), msi_arrivals.size(),
                       forked_inval_done ? "acknowledged" : "not acknowledged", agg_hdr_ready, xlt_fsr_valid,
                       xlt_fsr_ready, work_text()));
        log_requests = 0;
        log_arrivals = 0;
        return;
      end
    end
    log_requests = 0;
    log_arrivals = 0;

    // Interrupt-file writes through each MSI PTE against MSI arrival order
    foreach (msi_arrivals[i]) begin
      foreach (msi_arrivals[i].alts[j]) begin
        if (msi_arrivals[i].alts[j].kind == K_FLAT) begin
          expected[msi_arrivals[i].alts[j].addr[47:12]].push_back({msi_arrivals[i].alts[j].addr[47:3],
                                                                  msi_arrivals[i].alts[j].data});
          break;
        end
      end
    end
    sent = 0;
    foreach (request_log[i]) begin
      if (request_log[i][1:0] == 2'd2) begin
        seen[request_log[i][54:19]].push_back({request_log[i][54:10],
                                               request_log[i][127:64] & lane_mask(request_log[i][62:55])});
        sent++;
      end
    end
    if (sent != 17 + (mode == 2)) begin
      fail($sformatf("%s: %0d interrupt-file writes, expected %0d", label, sent, 17 + (mode == 2)));
    end
    foreach (expected[page]) begin
      string want;
      string got;
      bit same;
      want = "";
      got = "";
      same = seen.exists(page) && seen[page].size() == expected[page].size();
      foreach (expected[page][i]) begin
        want = {want, $sformatf(" %0h", expected[page][i][31:0] - base)};
        if (same && seen[page][i] != expected[page][i]) begin
          same = 0;
        end
      end
      if (seen.exists(page)) begin
        foreach (seen[page][i]) begin
          got = {got, $sformatf(" %0h", seen[page][i][31:0] - base)};
        end
      end
      if (!same) begin
        fail($sformatf("%s: interrupt-file writes through the MSI PTE of page %09h left out of arrival order: data offsets%s, arrival order%s",
                       label, page, got, want));
        return;
      end
    end

    drain(label);
    $display("%s: %0d interrupt-file writes in arrival order, %0d cycles", label, sent, cycle - begin_cycle);
  endtask

  // Contexts of one device against the order in which its headers were sent
  bit [23:0] order_device = '0;
  bit [5:0] order_tags [$];
  string order_case = "";

  always @(posedge clk) begin
    if (order_case != "" && xlt_ctx_valid && xlt_ctx_ready && xlt_ctx_data[29:6] == order_device) begin
      if (order_tags.size() == 0 || xlt_ctx_data[5:0] != order_tags[0]) begin
        fail($sformatf("arrival order, %s: context of tag %0d (%s) left, expected tag %0d next", order_case,
                       xlt_ctx_data[5:0], xlt_ctx_data[53] ? string'("write") : string'("read"), order_tags[0]));
      end
      foreach (order_tags[i]) begin
        if (order_tags[i] == xlt_ctx_data[5:0]) begin
          order_tags.delete(i);
          break;
        end
      end
    end
  end

  function automatic void order_send(bit [147:0] h);
    order_tags.push_back(h[5:0]);
    send(h);
  endfunction

  // A read R0 misses its device context right after four hits of another
  // device, so that it waits in miss-buffer entry 4, and a second read R1 of
  // the device follows 6 to 17 cycles after the first read of that context
  // leaves. Reads are answered after exactly 10 cycles, so some R1 miss the
  // context just before its fill and decide after walk_done. R1 must still
  // wait behind R0 and start no walk of its own.
  task automatic fill_join_sweep();
    bit [23:0] hit_device;
    bit [23:0] device;
    bit [47:0] address;
    bit [42:0] block;
    longint start;
    hit_device = {9'h0e8, 9'd1, 6'd1};
    install_dc(hit_device, dc_plain(16'd50));
    read_latency_min = 10;
    read_latency_max = 10;
    offer_percent = 100;
    ctx_ready_percent = 100;
    send(header(hit_device, 0, 0, 0, random_addr(), 0));
    drain("fill join warm-up");

    for (int gap = 6; gap < 18 && !stop_request; gap++) begin
      device = {9'h0e9, 9'(gap), 6'd9};
      install_dc(device, dc_plain(16'd51));
      address = dc_address(device);
      block = address[47:5];
      order_device = device;
      order_case = $sformatf("R0 in entry 4, R1 sent %0d cycles after R0's context read", gap);
      for (int i = 0; i < 4; i++) begin
        send(header(hit_device, 0, 0, 0, random_addr(), 0));
      end
      order_send(header(device, 0, 0, 0, random_addr(), 0));
      start = cycle;
      while (!block_reads.exists(block) && cycle - start < 500) begin
        @(posedge clk);
      end
      wait_cycles(gap);
      order_send(header(device, 0, 0, 0, random_addr(), 0));
      while (order_tags.size() > 0 && !stop_request) begin
        @(posedge clk);
        if (cycle - start > 1000) begin
          fail($sformatf("arrival order, %s: %0d contexts did not leave", order_case, order_tags.size()));
          break;
        end
      end
      if (!block_reads.exists(block) || block_reads[block] != 1) begin
        fail($sformatf("%s: R1 walked again instead of joining R0, device context read %0d times, expected once",
                       order_case, block_reads.exists(block) ? block_reads[block] : 0));
      end
    end
    drain("fill join sweep");
    order_case = "";
    order_tags.delete();
  endtask

  // A read R0 with process ID 0x27 misses its process context, and a write W
  // of its device without process ID, a first-stage candidate through process
  // context 0, waits behind it. A read R follows W by 0 to 47 cycles, so that
  // it meets the replays of R0 and W, and W's return for a candidate entry, at
  // every offset. Reads are answered after exactly 20 cycles.
  task automatic replay_order_sweep();
    bit [23:0] device;
    dc_t dc;
    int accepted_before;
    longint start;
    max_cycles += 30000;
    device = 24'h680000;
    dc = dc_pdt(16'd0, PD8, 1);
    dc.msiptp = {4'd1, 24'd0, alloc_page()};
    dc.mask = 64'h3;
    dc.pattern = 64'h3_8000;
    install_dc(device, dc);
    install_pc(dc, 20'h00, SV39);
    install_pc(dc, 20'h27, SV39);
    read_latency_min = 20;
    read_latency_max = 20;
    fsr_latency_min = 4;
    fsr_latency_max = 30;
    fsr_offer_percent = 60;
    fsr_hold = 0;
    ctx_ready_percent = 100;
    gst_req_ready_percent = 100;
    send(header(device, 0, 0, 0, random_addr(), 0));
    drain("replay order warm-up");

    order_device = device;
    for (int gap = 0; gap < 48 && !stop_request; gap++) begin
      order_case = $sformatf("R0, W, then R sent %0d cycles after W", gap);
      accepted_before = headers_accepted;
      order_send(header(device, 1, 20'h27, 0, random_addr(), 0));
      order_send(header(device, 0, 0, 1, 64'h2098, 32'(rand64())));
      start = cycle;
      while (headers_accepted < accepted_before + 2 && cycle - start < 200) begin
        @(posedge clk);
      end
      wait_cycles(gap);
      order_send(header(device, 0, 0, 0, 64'h3000, 0));
      while (order_tags.size() > 0 && !stop_request) begin
        @(posedge clk);
        if (cycle - start > 1000) begin
          fail($sformatf("arrival order, %s: %0d contexts did not leave", order_case, order_tags.size()));
          break;
        end
      end
      inval(2, device, 20'h27, 0);
    end
    drain("replay order sweep");
    order_case = "";
    order_tags.delete();
  endtask

  // The same miss of R0 on a device without DPE, so that a write without
  // process ID is on the direct path. A first-stage write F0 waits behind R0
  // and goes back marked for a candidate entry. A direct-path MSI H, a
  // first-stage write F1 and three reads follow F0 by 0 to 45 cycles, in
  // steps of 3, so that H is held behind the marked F0 while F1 and the reads
  // reach their decisions.
  task automatic held_write_order_sweep();
    msi_dev_t m;
    dc_t dc;
    int accepted_before;
    longint start;
    max_cycles += 10000;
    dc = dc_pdt(16'd0, PD8, 0);
    m.device = 24'h690000;
    m.table_ppn = alloc_page();
    m.mask = 38'h3;
    m.pattern = 38'h3_9000;
    dc.msiptp = {4'd1, 24'd0, m.table_ppn};
    dc.mask = {26'd0, m.mask};
    dc.pattern = {26'd0, m.pattern};
    m.dc = dc;
    install_dc(m.device, dc);
    install_pc(dc, 20'h05, SV39);
    install_pc(dc, 20'h27, SV39);
    add_flat(m, 1);
    read_latency_min = 20;
    read_latency_max = 20;
    send(header(m.device, 1, 20'h05, 0, random_addr(), 0));
    send_msi(m, 1, 32'(rand64()));
    drain("held write order warm-up");

    order_device = m.device;
    for (int gap = 0; gap < 48 && !stop_request; gap += 3) begin
      order_case = $sformatf("R0, F0, then H, F1 and three reads sent %0d cycles after F0", gap);
      accepted_before = headers_accepted;
      order_send(header(m.device, 1, 20'h27, 0, random_addr(), 0));
      order_send(header(m.device, 1, 20'h05, 1, 64'h4000, 32'(rand64())));
      start = cycle;
      while (headers_accepted < accepted_before + 2 && cycle - start < 200) begin
        @(posedge clk);
      end
      wait_cycles(gap);
      send_msi(m, 1, 32'(rand64()));
      order_send(header(m.device, 1, 20'h05, 1, 64'h5008, 32'(rand64())));
      for (int i = 0; i < 3; i++) begin
        order_send(header(m.device, 1, 20'h05, 0, 64'h6000 + 64'(i * 8), 0));
      end
      while (order_tags.size() > 0 && !stop_request) begin
        @(posedge clk);
        if (cycle - start > 1000) begin
          fail($sformatf("arrival order, %s: %0d contexts did not leave", order_case, order_tags.size()));
          break;
        end
      end
      inval(2, m.device, 20'h27, 0);
    end
    drain("held write order sweep");
    order_case = "";
    order_tags.delete();
  endtask

  // First-stage MSI latency with the translation block answering at its
  // shortest, one cycle after the context, and every table cached
  task automatic test_fsr_latency();
    msi_dev_t f;
    bit [63:0] iova [4];
    int to_context;
    int to_offer;
    int to_result;
    int to_write;
    int total;
    int total_max;
    max_cycles = 20000;
    setup_directory(DDTP_3LVL);
    f = new_msi_device({9'd60, 9'd1, 6'd1}, 38'hf, 38'h3_1000, 1);
    for (int i = 0; i < 4; i++) begin
      add_flat(f, i);
      iova[i] = random_addr();
      fs_map[{f.dc.fsc[35:0], iova[i][49:12]}] = {1'b0, file_page(f.mask, f.pattern, 38'(i))};
    end
    fsr_latency_min = 1;
    fsr_latency_max = 1;
    fsr_offer_percent = 100;

    // Device context and MSI PTEs cached
    for (int i = 0; i < 4; i++) begin
      send(header(f.device, 0, 0, 1, iova[i], 32'(i)));
    end
    drain("first-stage latency warm-up");

    total_max = 0;
    for (int i = 0; i < 4; i++) begin
      fsr_write_cycle = 0;
      send(header(f.device, 0, 0, 1, iova[i], 32'(rand64())), 1);
      drain("first-stage latency");
      if (fsr_write_cycle == 0) begin
        fail($sformatf("first-stage MSI %0d sent no interrupt-file write", i));
        return;
      end
      to_context = int'(fsr_context_cycle - fsr_header_cycle);
      to_offer = int'(fsr_offer_cycle - fsr_context_cycle);
      to_result = int'(fsr_result_cycle - fsr_offer_cycle);
      to_write = int'(fsr_write_cycle - fsr_result_cycle);
      total = int'(fsr_write_cycle - fsr_header_cycle);
      $display("first-stage MSI %0d: header to context %0d, context to result offered %0d, offered to accepted %0d, accepted to interrupt-file write %0d, total %0d cycles",
               i, to_context, to_offer, to_result, to_write, total);
      if (to_offer != 1) begin
        fail($sformatf("first-stage result offered %0d cycles after its context, not 1", to_offer));
      end
      if (total > total_max) begin
        total_max = total;
      end
    end
    $display("first-stage MSI latency with a 1-cycle result: %0d cycles, %0d of them the block's own", total_max,
             total_max - 1);
  endtask

  // Random mixed traffic
  task automatic test_random();
    key_t keys [$];
    key_t k;
    msi_dev_t msi [$];
    msi_dev_t m;
    dc_t dc;
    bit [23:0] d;
    bit [3:0] mode;
    int identity [bit [47:0]];
    max_cycles = 60000;
    mode = chance(50) ? DDTP_2LVL : DDTP_3LVL;
    setup_directory(mode);
    for (int i = 0; i < 24; i++) begin
      d = {(mode == DDTP_3LVL) ? 9'(rand64()) : 9'd0, 9'(rand64()), 6'(i)};
      k.device = d;
      k.pid_valid = 0;
      k.pid = 0;
      k.kind = i % 6;
      case (i % 6)
        0, 1: begin
          dc = dc_pdt(chance(50) ? 16'(rand_range(1, 999)) : 16'd0, (i % 2) ? PD17 : PD8, chance(30));
          install_dc(d, dc);
          for (int j = 0; j < 3; j++) begin
            k.pid_valid = 1;
            k.pid = 20'(rand_range(0, (i % 2) ? 131071 : 255));
            install_pc(dc, k.pid, chance(70) ? SV48 : 4'd0);
            keys.push_back(k);
          end
        end
        2, 3: begin
          m = new_msi_device(d, 38'h3f, 38'h2_8000 + 38'(i * 64), i % 2);
          for (int f = 0; f < 64; f++) begin
            if (i % 2 == 0 && f >= 48) begin
              void'(add_mrif(m, f));
            end else begin
              add_flat(m, f);
            end
          end
          msi.push_back(m);
          k.kind = 10 + msi.size() - 1;
          keys.push_back(k);
        end
        4: begin
          dc = dc_plain(16'(i));
          dc.tc[0] = chance(50);
          install_dc(d, dc);
          keys.push_back(k);
        end
        default: begin
          install_dc(d, dc_plain(chance(50) ? 16'(i) : 16'd0));
          keys.push_back(k);
        end
      endcase
    end
    for (int phase = 0; phase < 3; phase++) begin
      ctx_ready_percent = rand_range(60, 100);
      gst_req_ready_percent = rand_range(60, 100);
      read_latency_min = rand_range(5, 50);
      read_latency_max = read_latency_min + rand_range(0, 200);
      atomic_latency_min = rand_range(50, 150);
      atomic_latency_max = atomic_latency_min + rand_range(0, 100);
      credit_delay_max = rand_range(1, 8);
      offer_percent = rand_range(50, 100);
      for (int i = 0; i < 700; i++) begin
        k = keys[rand_range(0, keys.size() - 1)];
        if (k.kind >= 10 && chance(50)) begin
          int file;
          bit [63:0] iova;
          m = msi[k.kind - 10];
          file = rand_range(0, 63);
          if (m.dc.fsc[63:60] != 0) begin
            iova = random_addr();
            if (chance(60)) begin
              fs_map[{m.dc.fsc[35:0], iova[49:12]}] = {chance(10), file_page(m.mask, m.pattern, 38'(file))};
            end
            send(header(m.device, 0, 0, 1, iova, 32'(rand64())));
          end else if (file >= 48) begin
            bit [47:0] key;
            key = {m.device, 24'(file)};
            identity[key] = identity.exists(key) ? identity[key] + 1 : rand_range(0, 2047);
            send_msi(m, file, 32'((identity[key] * 37) % 2048));
          end else begin
            send_msi(m, file, 32'(rand64()), 12'(rand_range(0, 1023) * 4));
          end
        end else begin
          send(header(k.device, k.pid_valid, k.pid, chance(30), addr_outside(k), 32'(rand64())));
        end
        if (i == 350) begin
          wait_sent();
          inval(4'(rand_range(0, 5)), keys[rand_range(0, keys.size() - 1)].device, 20'(rand64()),
                pte_address(msi[0].table_ppn, 38'(rand_range(0, 63))));
        end
      end
      drain($sformatf("random phase %0d", phase));
    end
    ctx_ready_percent = 100;
    gst_req_ready_percent = 100;
    offer_percent = 100;
  endtask

  // Test processes
  // Each test runs in a process of its own. Verilator compiles a process with every
  // task that it calls into one C++ function, and one function for all tests took
  // the compiler most of an hour at -O1.
  int test_selected = -1;
  bit test_finished = 0;

  initial begin
    wait (test_selected == 0);
    test_workload();
    test_finished = 1;
  end

  initial begin
    wait (test_selected == 1);
    test_walks();
    test_finished = 1;
  end

  initial begin
    wait (test_selected == 2);
    test_mrif();
    test_finished = 1;
  end

  initial begin
    wait (test_selected == 3);
    test_inval();
    test_finished = 1;
  end

  initial begin
    wait (test_selected == 4);
    test_core_reset();
    test_finished = 1;
  end

  initial begin
    wait (test_selected == 5);
    test_mgmt_reset();
    test_finished = 1;
  end

  initial begin
    wait (test_selected == 6);
    test_backpressure();
    test_finished = 1;
  end

  initial begin
    wait (test_selected == 7);
    test_fsr();
    test_finished = 1;
  end

  initial begin
    wait (test_selected == 8);
    test_fsr_latency();
    test_finished = 1;
  end

  initial begin
    wait (test_selected == 9);
    test_caches();
    test_finished = 1;
  end

  initial begin
    wait (test_selected == 10);
    test_random();
    test_finished = 1;
  end

  // Test selection
  initial begin
    bit [63:0] seed;
    model = new();
    for (int i = 0; i < 16; i++) begin
      cand[i] = new();
    end
    for (int i = 0; i < 8; i++) begin
      group_count[i] = 0;
      write_count[i] = 0;
      gst_busy[i] = 0;
    end
    for (int i = 0; i < 16; i++) begin
      read_busy[i] = 0;
    end
    for (int i = 0; i < 24; i++) begin
      atomic_busy[i] = 0;
    end
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_state = rng_state ^ (seed * 64'h9e37_79b9_7f4a_7c15);
    void'(rand64());
    $display("test %s seed %0d", test_name, seed);
    startup();
    case (test_name)
      "workload": test_selected = 0;
      "walks": test_selected = 1;
      "mrif": test_selected = 2;
      "inval": test_selected = 3;
      "core_reset": test_selected = 4;
      "mgmt_reset": test_selected = 5;
      "backpressure": test_selected = 6;
      "fsr": test_selected = 7;
      "fsr_latency": test_selected = 8;
      "caches": test_selected = 9;
      "random": test_selected = 10;
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (test_selected >= 0) begin
      wait (test_finished);
    end
    wait_cycles(10);
    if (errors == 0 && !stop_request) begin
      $display("test %s: %0d cycles, %0d contexts, %0d verdicts (%0d taken), %0d atomics, %0d notices", test_name,
               cycle, contexts_seen, verdicts_seen, verdicts_taken, atomics_seen, notices_seen);
      $display("requests with two allowed outcomes during table changes: %0d used the old tables, %0d the new",
               dual_old, dual_new);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
