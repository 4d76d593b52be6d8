Run 26: area trials on run 25's databases
=========================================

Run 25 ended at 47.68% utilization against the specification's 46% and the
project's bar of 47% (record "Run 25: make signoff on the mended RTL"). These
trials looked for the area at its cause and tried each change from run 25's
synthesis or placed database up to the clock tree, in scratch builds on 4
threads with run 25's RTL (c80267e). None is a sign-off run, and nothing went
past the clock-tree stage.

Where the area was
------------------

An odb query of every instance's master on run 25's clock-tree database gave
20,154 um2 of standard cells (macros 10,999 um2, core 65,868 um2):

* 9,746 um2 of scan flops (26,737 SDFHx1) and 6,651 um2 of other logic, as
  synthesis left them, with 1,203 um2 of its buffers and inverters.
* The clock tree, 1,040 um2: 1,690 BUFx16f and 1,643 BUFx12 from the tree
  builder and 1,122 BUFx4 from the leaf balance, plus 1,376 dummy loads
  (122 um2).
* Repair buffers, 800 um2, mostly BUFx16f on long wires and heavy loads.
* Hold buffers, 219 um2 (3,004 HB2xp67).

The 1,690 BUFx16f of the tree were not tree buffers. The tree builder
clusters registers only on a clock net of 200 registers or more, and every
smaller gated clock got a plain H-tree whose last level is the root buffer.
For a walk-queue gate of 140 registers that was 16 BUFx16f leaves of about
nine registers each, 4 BUFx12 above them and 13 dummy loads:

.. code-block:: text

   clkbuf_2_2_0_u_walker.u_queue.g_place\[9\].gclk BUFx12_ASAP7_75t_L
     -> clkbuf_4_11__f_u_walker.u_queue.g_place\[9\].gclk BUFx16f_ASAP7_75t_L
        clknet_4_11__leaf_u_walker.u_queue.g_place\[9\].gclk sinks=8 bufs=1
        -> clkload72 INVx2_ASAP7_75t_L

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Placed area (um2, with macros)
     - Area after the tree and its repair
     - Setup after the tree (slow)
     - Hold after the tree (slow / fast)
   * - run 25
     - none
     - 29,584, WNS 0.0 ps
     - 31,153
     - -4.0 ps
     - +19.1 / +6.4 ps
   * - tree buffer
     - ``-tree_buf BUFx12``, clusters of 30 within 50 um
     - run 25's
     - 31,134
     - +0.1 ps
     - +8.4 / +7.3 ps
   * - root buffer
     - root buffer BUFx12
     - run 25's
     - 31,009
     - +4.7 ps
     - +18.6 / +7.6 ps
   * - area mapping
     - ABC's area script in synthesis (logic 6,635 to 6,097 um2)
     - 29,088, WNS -33.9 ps
     - 30,579
     - -0.5 ps
     - +5.4 / +5.5 ps
   * - no large repair buffers
     - area mapping, and BUFx16f, BUFx24 and BUFx12f barred from repair
     - 28,930, WNS -9.9 ps
     - not run
     - not run
     - not run
   * - merged leaves
     - the last, with a BUFx12 root and sibling leaves merged
     - 28,930
     - 30,004
     - -7.6 ps (TNS -97 ps, input ports to registers)
     - +24.8 / +7.9 ps

The tree-buffer option changed nothing that mattered (the H-tree's last
level kept the root buffer), and it was dropped. The merge step joined 724
leaves with their siblings and removed 917 dummy loads. The tree then had
1,731 leaves for 2,441, the leaf balance used 659 buffers, and 3,200 scan
chain links crossed leaves for 3,948. Against run 25 the last trial's
standard cells after the tree came to 19,005 um2 for 20,154: logic -534
um2, tree buffers -355, dummy loads -91, repair buffers -137, hold buffers
-34. Run 25 added 251 um2 after the tree, which would put the trial at
45.9%.

The worst setup paths after the last trial's repair run from input ports
(``agg_hdr_data``, ``xlt_ctx_ready``, ``xlt_gst_req_ready``) into their
registers, which global-route repair works on next.

Fix
---

All four changes went into the flow (synthesis, block settings, clock-tree
stage) for the layout of the present RTL, run 27.

Not checked
-----------

No trial was routed. Slack after global route and on the routed database,
skew at sign-off, and the clock-pin slew limit were not read for the merged
leaves.
