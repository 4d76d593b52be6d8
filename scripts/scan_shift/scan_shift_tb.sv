// Scan shift through every chain of the gate netlist at 100 MHz
`timescale 1ns/10ps

module scan_shift_tb;

  `include "chains.svh"

  // Every flop starts unknown, so the first known bit at scan_out gives the
  // chain length in cycles. The pattern is longer than the longest chain and
  // is followed by enough zeros to read all of it back.
  localparam int PATTERN = LONGEST + 16;
  localparam int CYCLES = PATTERN + LONGEST;
  parameter int LONGEST_RUN = 32;
  localparam int CHECK_INTERVAL = 32;

  logic clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] stimulus [CYCLES];
  logic [CHAINS-1:0] observed [CYCLES];
  logic [31:0] random_state [CHAINS];
  logic run_value [CHAINS];
  int run_left [CHAINS];
  int failures = 0;
  int run_chains = 0;
  int order_errors [CHAINS];
  string order_first [CHAINS];

  // Functional inputs are left open, because a scan flop ignores D while
  // scan_en is high. The resets are held asserted to show that shift does not
  // depend on them.
  iommu_ctx_msi dut (
    .clk(clk),
    .mgmt_clk(mgmt_clk),
    .rst_n(1'b0),
    .mgmt_rst_n(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Stage order
  // Every CHECK_INTERVAL cycles each flop is compared against the bit that its
  // position in the chain file must hold, so a file that lists the right
  // flops in the wrong order fails too.
  task automatic stage_check(input int cycle, input int chain, input int position, input string name, input logic value);
    logic expected;

    expected = stimulus[cycle - position][chain] ^ position[0];
    if (value !== expected) begin
      if (order_errors[chain] == 0) begin
        order_first[chain] = $sformatf("%s, stage %0d, holds %b in cycle %0d, expected %b", name, position, value, cycle, expected);
      end
      order_errors[chain]++;
    end
  endtask

  task automatic chain_fail(input int chain, input string reason, input string detail);
    $display("SCAN-FAIL chain %0d %s: %s", chain, reason, detail);
    failures++;
  endtask

  initial begin
    // Stimulus
    // The pattern is made of runs of equal bits with random lengths of 1 to
    // LONGEST_RUN. Each stage inverts, so a run leaves its flops steady and only
    // the run edges make the functional logic switch, where a bit-wise random
    // pattern would switch half of every chain in every cycle.
    for (int chain = 0; chain < CHAINS; chain++) begin
      order_errors[chain] = 0;
      random_state[chain] = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
      run_value[chain] = 1'b0;
      run_left[chain] = 0;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= PATTERN) begin
          stimulus[cycle][chain] = 1'b0;
        end else begin
          if (run_left[chain] == 0) begin
            random_state[chain] ^= random_state[chain] << 13;
            random_state[chain] ^= random_state[chain] >> 17;
            random_state[chain] ^= random_state[chain] << 5;
            run_value[chain] = !run_value[chain];
            run_left[chain] = 1 + random_state[chain] % LONGEST_RUN;
          end
          stimulus[cycle][chain] = run_value[chain];
          run_left[chain]--;
        end
      end
    end

    // Shift
    // scan_out is sampled before the rising edges, so a bit driven in cycle k
    // must appear in cycle k + LENGTH. mgmt_clk rises 2 ns ahead of clk, as
    // if its tree were that much shorter. The core flop after the lockup latch
    // then takes the new value of the last mgmt_clk flop unless the latch is
    // in between, and the chain measures one flop short.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1 scan_in = stimulus[cycle];
      #1 observed[cycle] = scan_out;
      if (cycle >= LONGEST && (cycle - LONGEST) % CHECK_INTERVAL == 0) begin
        check_stages(cycle);
      end
      #1 mgmt_clk = 1'b1;
      #2 clk = 1'b1;
      #3 mgmt_clk = 1'b0;
      #2 clk = 1'b0;
    end

    // Checks by chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      logic parity;
      int measured;
      int ones;
      int errors;
      int first_error;

      length = file_length(chain);
      if (length == 0) begin
        continue;
      end
      run_chains++;
      parity = length[0];
      measured = -1;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (observed[cycle][chain] === 1'b0 || observed[cycle][chain] === 1'b1) begin
          measured = cycle;
          break;
        end
      end

      errors = 0;
      ones = 0;
      first_error = -1;
      for (int cycle = length; cycle < CYCLES; cycle++) begin
        if (observed[cycle][chain] === 1'b1) begin
          ones++;
        end
        if (observed[cycle][chain] !== (stimulus[cycle - length][chain] ^ parity)) begin
          if (errors == 0) begin
            first_error = cycle;
          end
          errors++;
        end
      end

      if (measured < 0) begin
        chain_fail(chain, "unknown", $sformatf("scan_out[%0d] never leaves X in %0d cycles", chain, CYCLES));
      end else if (ones == 0 || ones == CYCLES - length) begin
        chain_fail(chain, "stuck", $sformatf("scan_out[%0d] stays at %b from cycle %0d on", chain, observed[CYCLES - 1][chain], length));
      end else if (measured != length) begin
        chain_fail(chain, "length", $sformatf("scan_out[%0d] shows its first known bit after %0d cycles, the chain file gives %0d", chain, measured, length));
      end else if (errors == CYCLES - length) begin
        chain_fail(chain, "parity", $sformatf("every bit at scan_out[%0d] is inverted against %0d inverting stages", chain, length));
      end else if (errors > 0) begin
        chain_fail(chain, "pattern", $sformatf("%0d of %0d bits read back wrong, first in cycle %0d (scan_out %b, expected %b)", errors, CYCLES - length, first_error, observed[first_error][chain], stimulus[first_error - length][chain] ^ parity));
      end else if (order_errors[chain] > 0) begin
        chain_fail(chain, "order", $sformatf("%0d flop values differ from the chain file's order, first %0s", order_errors[chain], order_first[chain]));
      end else begin
        $display("SCAN-PASS chain %0d: %0d flops, %0d cycles measured, %0d bits read back, %0s, flop order as listed", chain, length, measured, CYCLES - length, parity ? "inverted" : "true");
      end
    end

    if (run_chains == 0) begin
      $display("SCAN-FAIL no chain in the run");
    end else if (failures == 0) begin
      $display("SCAN-PASS all %0d chains of the run, %0d shift cycles", run_chains, CYCLES);
    end else begin
      $display("SCAN-FAIL %0d of %0d chains of the run", failures, run_chains);
    end
    $finish;
  end

endmodule
