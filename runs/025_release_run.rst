Run 25: make signoff on the mended RTL
=======================================

Run 25 is ``make signoff NUM_THREADS=8`` in a fresh clone of the project
(``rel14``, beside the project's own folder) with an empty build folder (a
link to a new folder under /var/cache) and an empty HOME. It lays out the
mended RTL of c80267e. Record "Runs 24 and 25: the flow on the mended RTL"
holds its synthesis, clock tree and global route.

How it ran
----------

The clone was made at c80267e and ``make signoff`` started at 06:32.
Synthesis to global route ran from the empty build (06:32 to 07:53), and
detailed routing was stopped in its second pass.
The clone was then moved to 0fe3c9c, which adds a testbench case and
documents only, and ``make signoff NUM_THREADS=8`` was started again at
10:45 in the same build. By their digests synthesis to global route were up
to date, and detailed routing started from its beginning, since the flow
deletes a stage's database when the stage starts. During detailed routing
the clone was moved on to c1d72f4 (the testbench's per-test processes,
below) and then to ab229ee (documents). None of these commits changes an
input of a flow stage, so every stage ran on the inputs of c80267e, and the
sign-off command read the testbench of c1d72f4.

Detailed routing
----------------

The router took 2 h 35 min (peak 28.1 GB), against 1 h 12 min in run 21.
Pin access took 12 minutes and the first pass 48, and the first three
passes left::

   [INFO DRT-0199]   Number of violations = 67559.
   [INFO DRT-0199]   Number of violations = 13424.
   [INFO DRT-0199]   Number of violations = 10379.

The third pass's violations were spread over M2 to M4 (eolKeepOut 2,757 on
M2, metal spacing 1,439 on M3, shorts 644 on M2 and 388 on M3). The later
passes went to 545, 114, 107, 35 and then to 0, with no antenna violation.
The first pass alone took about as long as the whole route of run 21. The
mended RTL fills the same core to 47.66% at global route, against 46.9% in
runs 21 and 23; where the router spent its time was not studied.

ECO
---

The first routed database, with the port budgets of a session of one
corner::

   Corner slow routed: setup wns -18.2 tns -36.0, hold wns -10.1 tns -14.6
   Corner fast routed: setup wns 140.5 tns 0.0, hold wns -8.5 tns -32.6
   ECO: 12 slew and capacitance violations on extracted wires
   [INFO RSZ-0038] Inserted 28 buffers in 28 nets.
   [INFO RSZ-0046] Found 132 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 129 hold buffers.
   ECO: 157 cells added, 161 nets to route again

The worst hold path at both corners ends at a scan input
(``u_ingress.slot_data[54]_reg/SI``), which the flow times in func mode
with the scan enable free, so that shift paths get their hold repair.

The incremental route stopped twice on a pin without access point beside
the new cells (DRT-1231), and each time that pin's net lost its wires and
the route ran again. The three attempts took 1 h 41 min (13:32 to 15:13,
the third 50 minutes at 28 GB), against four attempts in 1 h 28 min in run
23. Then,
on a new extraction::

   ECO: detailed route left 0 violations
   Corner slow before swaps: setup wns -18.4 tns -86.9, hold wns 4.9 tns 0.0
   Corner fast before swaps: setup wns 136.5 tns 0.0, hold wns 8.6 tns 0.0
   ECO: 0 slew and capacitance violations before the swaps
   ECO: 234 threshold swaps in 59 rounds, 0 given back at the hold guard of 3.0 ps
   Corner slow after slew swaps: setup wns 5.1 tns 0.0, hold wns 4.9 tns 0.0
   Corner fast after slew swaps: setup wns 136.5 tns 0.0, hold wns 8.6 tns 0.0

The final stage (fill, DEF, netlist, SPEF, GDS) and the views followed, and
the sign-off command started at 15:49.

Utilization
-----------

On the final database (``make targets``' utilization step, run by hand in
the clone before the sign-off command ended)::

   TARGET-FAIL utilization: 47.68% of the core, bar 45% to 47% (standard cells 20405 um2 in 132045 cells with 8391 taps, macros 10999 um2 in 18, core 65868 um2)

The outline is the limits' die area, fixed at RTL freeze, so the mends' area
shows as utilization. Synthesis of the RTL of run 23 (421fd00) and of
c80267e, summed by cell type from the netlists' Liberty areas:

.. list-table::
   :header-rows: 1

   * - Standard cells at synthesis
     - RTL of run 23
     - Mended RTL
   * - Flops
     - 7,740.8 um2
     - 7,796.5 um2
   * - Logic
     - 6,333.4 um2
     - 6,635.1 um2
   * - Buffers and inverters
     - 1,129.0 um2
     - 1,185.3 um2
   * - All (cells)
     - 15,203.2 um2 (104,784)
     - 15,616.9 um2 (107,938)

The final database holds 457 um2 more standard cells than run 23's (19,948
um2), and 447 um2 would have to go to meet the bar. On run 25's global-route
database, 20,394 um2 of cells were 9,746 of scan flops, 7,798 of synthesized
logic after sizing, 1,162 of clock tree (1,688 BUFx16f, 1,122 balance
buffers, 1,376 dummy loads), 987 of repair buffers for long wires and slew
(mostly BUFx16f and BUFx12f), 256 of hold cells, 245 of taps and 200 of
others. Two attempts were measured on run 25's databases in trial sessions,
and neither went into the flow:

- ``repair_timing -recover_power 100`` on the global-route database, with
  the stage's setup margin: 310 um2 given back, and setup at SS went from
  -11.8 to -31.4 ps (TNS -0.65 ns).
- ``remove_buffers`` after reading the synthesized netlist, which takes out
  synthesis's 8,617 BUFx2: 638 um2 less at the floorplan, but placement's
  repair put back more. After placement the design area read 29,982 um2
  against 29,584 in run 25, with setup at -4.4 ps against +0.2 ps. The trial
  was stopped at the clock tree.

Utilization is listed in the pending list with these figures.

Sign-off command
----------------

The sign-off command started at 15:49. When this record was written
(about 18:10) it had passed 21 checks, among them::

   PASS  bench        16 of 16 items passed, 268 s
   PASS  gatesim      24 of 24 items passed, 771 s
   PASS  lvs          7 of 7 items passed, 1410 s
   PASS  drc          3 of 3 items passed, 2017 s
   PASS  electrical   13 of 13 items passed, 5205 s
   PASS  slack        36 of 36 items passed, 5218 s
   PASS  power        4 of 4 items passed, 5507 s

and lock, size, structure, design, coverage, equiv, grid, mutants,
placement, crossings, rtl, macros, parasitics and corners (frozen, rebuilt
and antenna N/A). Its slack reports read setup +5.1 ps at SS in func mode
(+96.7 ps in shift mode), and hold +4.9 ps at SS and +8.6 ps at FF in both
modes, the flow's final figures. The worst slew is 0.306 ns at SS. The ir,
routing, clocks, sdc, constrained, exceptions, goals, faults and levels
checks had not ended, so this run has no verdict in this record, and
``runs/signoff.csv`` was not rewritten.

The landing stopped that run. The nine checks were run again on the same
database in the next session, with ``--only`` and an output folder of their
own (2 h 57 min)::

   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 67.273 ps (at most 60), u_fabric_port.tracker_rsp_valid_reg/CLK; 17 of 26738 pins over
   PASS  sdc          23 of 23 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      5 of 5 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   ERROR goals        0 of 8 items passed
   ERROR faults       10 of 11 items passed
   SIGNOFF FAIL iommu_ctx_msi (not signed off): 5 passed; failed: clocks, goals, faults

So run 25 would not have signed off. Clock-pin slew at TT is 67.3 ps on 17
registers of one leaf (``clknet_leaf_213_clk_regs``, 20 registers over 40 x
27 um), against 60 ps; the flow reads only SS and FF and never saw it. Port
skew at SS is 48.2 ps against 50 on a register of the same leaf. The faults
check cannot confirm the planted utilization fault, because the targets
script already fails without it (utilization). The goals check had no bench
figures in a run of only these checks; the bench check of the first run
had passed with them. IR drop is 1.55% on VDD and 1.87% on VSS, at the DC
tag 0 macro, and the routing check found no open, short or rule violation.
The ECO stage now splits slow clock leaves (run 27 record).

Project scripts
---------------

The scripts of ``make signoff`` were also started by hand in the clone at
17:02, beside the sign-off command, with the same make line::

   X-RESET PASS: no control output unknown after reset                      (RTL and synthesized netlist, 7,414 checks each)
   SCAN-PASS chain 11: 2229 flops, 2229 cycles measured, 2245 bits read back, inverted, flop order as listed
   scan-shift-fault: swap caught / tie caught / lockup caught
   TARGET-FAIL utilization: 47.68% of the core, bar 45% to 47%
   TARGET-PASS slvt: 9.54% of the cells (11801 of 123654) and 5.44% of their area (1097 of 20161 um2), bar 32% for each
   bus_plan: every bus has its planned stations

All twelve chains shift, in the clock tree's order. ``make targets`` fails
on utilization alone.

Release
-------

``make release RUN=25`` ran in the clone from 15:52, beside the sign-off
command::

   PASS  handoff RUN=25
   PASS  handoff-check
   PASS  handoff-check-fault
   PASS  handoff-netlist-fault
   PASS  north-pins-check
   PASS  north-pins-check-fault
   FAIL  release-bus-plan into doc/bus_plan.rst
   PASS  release-final-picture into runs/img/run25_final.png
   PASS  release-routed-picture into runs/img/run25_routed.png

The hand-off netlist holds 123,672 logic instances and none of the 1,126,062
physical-only ones. The Bus plan step wrote its document and then failed::

   bus_plan_table: least stage slack 5.1 ps (first-stage result (xlt_fsr_data)), -30.2 ps with coupling counted twice (DC read)
   BUS-FAIL crosstalk: header (agg_hdr_data) at -7.0 ps with coupling counted twice
   BUS-FAIL crosstalk: DC read at -30.2 ps with coupling counted twice

In run 23 the same estimate read +3.9 ps on the DC read, against 181.3 ps
with coupling counted once (run 23 record). In run 25 the stage has 119.6 ps
with coupling counted once, and doubling every signal net's coupling costs
it about 150 ps, with the same coupling share (0.596). Why the stage lost 62
ps of slack with coupling counted once, and which nets of its paths take
the loss, was not studied. The remedy that the release
calls for (wider spacing on those buses by a non-default rule, or another
layer) changes routing and was not tried in this run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23 (RTL before the mends)
     - Run 25 (mended RTL)
   * - Cells at synthesis
     - 104,802
     - 107,956
   * - Global route after repair, setup at SS / hold at FF
     - -13.1 / +10.0 ps
     - -13.6 / +6.6 ps
   * - Detailed route
     - 1 h 17 min
     - 2 h 35 min
   * - First routed database, setup at SS
     - -27.8 ps
     - -18.2 ps
   * - First routed database, hold
     - +6.9 ps SS, -4.5 ps FF
     - -10.1 ps SS, -8.5 ps FF
   * - Slew and capacitance misses, first routed database
     - 5
     - 12
   * - Cells added by the ECO, nets routed again
     - 143, 144
     - 157, 161
   * - Threshold swaps
     - 143
     - 234
   * - Flow final: setup SS, hold SS / FF
     - +5.1, +21.4 / +10.0 ps
     - +5.1, +4.9 / +8.6 ps
   * - Utilization
     - 46.98%
     - 47.68%
