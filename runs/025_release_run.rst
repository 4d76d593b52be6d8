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
