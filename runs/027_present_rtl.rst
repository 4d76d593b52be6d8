Run 27: the flow on the present RTL
===================================

Run 27 lays out the present RTL: the seven mends of c80267e and two more,
replays of one device that left out of arrival order, and five device-context
settings that now fault with cause 259. It also carries the area changes of
the run 26 trials. It ran in the clone r26 with an empty build on 8 threads,
from synthesis to global route, twice. The first pass stopped at global route
on its slack limit. The second pass went on later, in the
same build, through detailed route, the ECO and the final stage to the GDS
and the views. The whole sign-off run has not been made on it.

First pass: the area mapping
----------------------------

The flow of 524c485: ABC's area script, no BUFx16f, BUFx24 or BUFx12f in
repair, a BUFx12 clock root, sibling leaves merged, and ten rounds of leaf
balance.

.. list-table::
   :header-rows: 1

   * - Stage
     - Area (um2, with macros)
     - Setup (slow)
     - Hold (slow / fast)
   * - synthesis
     - 25,728 (103,070 cells)
     - not timed
     - not timed
   * - placement
     - 28,888
     - -0.2 ps
     - +12.2 ps (ideal clocks)
   * - clock tree and repair
     - 30,042
     - -15.4 ps (TNS -112 ps)
     - +11.3 / +6.5 ps
   * - global route, setup repair
     - 30,042 and repair
     - -30.1 ps
     - not read
   * - global route, hold repair and port delay cells
     - not read
     - -81.5 ps (TNS -968 ps)
     - +23.9 / +10.0 ps

The stage stopped on its limit of -60 ps::

   FLOW-ERROR timing at global route is -81.5 ps setup and 0.0 ps hold, below -60.0 ps

Two causes showed in its reports. Setup repair on global-route wires reached
-30.1 ps, where run 25's reached +11.0 ps with the speed script, and the
worst paths are long control paths into the miss buffer. The hold passes then
put an HB2xp67 of 130 ps on one of them::

   u_msi_pte_cache.s7_addr[43]_reg/QN  ->  _097248_ (BUFx2)  ->  hold10331 (HB2xp67, 130.7 ps)
     ->  ... 20 cells ...  ->  u_ingress.u_miss_buffer.valid[2]_reg/D    slack -81.5 ps

The hold repair keeps 5 ps of setup, and its first pass times on placement
estimates, which read long paths tens of ps faster than global route does.
The port step also put 217 delay cells on 231 input paths, against 74 in run
25.

The clock-tree stage's first form (five rounds of leaf balance) left 79
leaves, 1,239 registers, more than 20 ps before the mean, and input-port paths
into early registers read -29.1 ps after repair. Ten rounds left 17 leaves
(429 registers) and -15.4 ps.

The make that followed took the database that the failed stage had written
as up to date and began detailed routing on it. That was stopped by hand.

Fixes
-----

* Synthesis went back to the speed script (67db587).
* Both hold passes at global route keep the size margin of 30 ps on every
  setup path through a new cell (67db587).
* A failed stage renames the database it wrote to ``NAME.odb.failed``
  (18d6993).

Second pass
-----------

The flow of 67db587, from synthesis.

.. list-table::
   :header-rows: 1

   * - Stage
     - Area (um2, with macros)
     - Setup (slow)
     - Hold (slow / fast)
   * - synthesis
     - 26,270 (107,940 cells)
     - not timed
     - not timed
   * - placement
     - 29,449 (run 25: 29,584)
     - 0.0 ps
     - +12.3 ps (ideal clocks)
   * - clock tree and repair
     - 30,520 (run 25: 31,153)
     - -2.5 ps (run 25: -4.0)
     - +13.2 / -0.4 ps
   * - global route and repair
     - 30,728 (46.65%; run 25 at its final database: 31,404)
     - +0.4 ps, TNS 0 (run 25: -13.6 ps)
     - +20.5 / +10.0 ps

At global route, setup repair reached +6.8 ps (-116.6 ps before it). The
hold passes, which now keep 30 ps of setup, left some endpoints short of
their margin (``RSZ-0064``), and the port step put 215 delay cells on 239
input paths, 96 of them still short of its 20 ps margin, so the stage ends at
+0.4 ps of setup with hold met at both corners. Standard cells came to
19,729 um2 (odb query), of which the tree buffers 698, repair buffers 773,
hold cells 228 and dummy loads 42.

.. image:: img/run27_grt.png
   :alt: Run 27's global-route database: the macro row along the south edge, standard cells above it

The picture of the global-route database was drawn by
``scripts/layout_boxes.tcl`` and ``scripts/layout_picture.py``, as ``make
release`` draws a final one.

The tree builder's H-trees of small gated clocks lost 765 leaves to their
siblings and 1,031 dummy loads. Ten rounds of leaf balance left one leaf
(101 registers) more than 20 ps before the mean of 464.8 ps, with 1,114
balance buffers, and the scan chains cross leaves 3,171 times.

Clock-pin slew at TT
--------------------

Run 25's sign-off clocks check, run after its landing on its final database,
failed on clock-pin slew at TT: 67.3 ps on 17 registers of one leaf of 20
registers over 40 x 27 um, against 60. The flow times only the slow and fast
corners. A typical-corner session on run 25's routed database and its SPEF
(``flow/lib/eco_clock.tcl``) read the same 67.3 ps and listed 30 pins over 55
ps on 3 leaves. On the clock-tree databases, with placement estimates, the
same session read 55.3 ps at worst for run 25 and 78.9 ps for run 27's first
pass (6 pins over 60 ps on one merged walk-queue leaf, whose buffer sits at
the edge of its 36 x 37 um box).

The ECO stage now splits every leaf over 55 ps in two before its hold repair.
The whole ECO stage of 67db587 was run by hand on run 25's routed database
(6 threads, beside run 27's global route, with a time-out of 2 h). It split
the 3 leaves, added 168 cells in all, and cleared 169 nets and 3,566 nets of
neighbouring cells. Its first route attempt still stopped after about 20
minutes, on the same pin as run 25's second attempt::

   [ERROR DRT-1231] Pin u_ingress.u_miss_buffer.g_payload\[5\].entry_key_addr\[42\]_reg/SE does not have access point

and the second attempt had not ended when the time-out stopped it. So the
routing of the split leaves, their slew and the timing after the ECO were
not seen.

Detailed route
--------------

``make route`` ran on 8 threads in a new clone of 19f7ca7 on the same
build folder. The stage inputs of 19f7ca7 up to the final stage are those
of 67db587, so the stage digests of synthesis to global route were
unchanged and only the detailed route ran. It took 2 h 3 min, with a peak
resident set of 28.2 GB, and ended clean::

   [INFO DRT-0199]   Number of violations = 63589.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 0.         (iteration 14)
   Detailed route: 0 violations, 0 nets with antenna violations

The routed database holds 46.65% of the core (``scripts/targets/targets.tcl``
on ``5_route.odb``: standard cells 19,729 um2 in 129,688 cells with 8,391
taps), and 8.79% of its cells are SLVT.

ECO
---

The ECO stage timed the routed database on its own extraction:

.. list-table::
   :header-rows: 1

   * - Check
     - Routed database
   * - Setup, slow / fast
     - +1.3 / +141.1 ps, TNS 0
   * - Hold, slow / fast
     - -1.3 / +0.1 ps (one endpoint under 0)
   * - Slew, scan enable free
     - 12 pins over 320 ps, worst 381.6 ps at ``u_lookup.s4_dc[39]_reg/D``
   * - Clock-pin slew at TT
     - 48.9 ps at worst, no leaf over 55 ps

So no clock leaf was split. The hold miss is a port path, ``xlt_fsr_valid``
through its SLVT input buffer and 21 fF of wire to ``u_ingress.fsr_seen_reg/D``,
with 132.7 ps of setup slack. Slew repair put 25 buffers on 22 nets, which
took hold at FF to -11.4 ps, and hold repair then put in 111 buffers
(``RSZ-0064``: the port path stayed at -1.3 ps). With 136 new cells, the
stage cleared 137 nets and 3,072 nets of neighbouring cells and routed them
again.

The route stopped twice on ``DRT-1231``::

   attempt 1, after 17 min, in iteration 0:
   [ERROR DRT-1231] Pin u_ingress.u_miss_buffer.g_payload\[7\].entry_key_addr\[31\]_reg/SE does not have access point
   [ERROR DRT-1231] Pin u_walker.u_queue.g_place\[3\].place_payload\[76\]_reg/SE does not have access point
   attempt 2, after 52 min, in iteration 2 (iteration 0 left 13,261 violations, iteration 1 1,162):
   [ERROR DRT-1231] Pin u_ingress.u_miss_buffer.g_payload\[3\].entry_data\[106\]_reg/SI does not have access point

The third attempt routed clean in 1 h 5 min (pin access 11 min, iteration
0 left 13,263 violations, iteration 7 none). The ECO stage took 2 h 35 min
from extraction to its routed database, most of it in the three route
attempts.

The threshold swaps then ran on the extraction of the ECO's database. It
read setup +1.8 ps and hold -1.0 ps at SS on the same port path, and no
slew or capacitance miss. Nineteen cells took a faster threshold for setup,
and the port path's input buffer one slower for hold::

   ECO: hold input881 from BUFx2_ASAP7_75t_SL to BUFx2_ASAP7_75t_L, endpoint hold -1.0 to 6.8 ps, setup floor 5.3 ps

.. list-table::
   :header-rows: 1

   * - Check
     - Routed
     - After the ECO's route
     - After the swaps
   * - Setup, slow
     - +1.3 ps
     - +1.8 ps
     - +5.3 ps
   * - Hold, slow / fast
     - -1.3 / +0.1 ps
     - -1.0 / +4.3 ps
     - +7.3 / +6.8 ps
   * - Slew and capacitance misses
     - 12
     - 0
     - 0
   * - Clock-pin slew at TT, worst
     - 48.9 ps
     - not read
     - 48.9 ps (``5_eco.odb`` with the ECO's extraction)

The final stage read the same slacks after fill (setup +5.3 ps at SS, hold
+7.3 ps at SS and +6.8 ps at FF), and the GDS and the views of both
corners were written. ``make targets`` on the final database::

   TARGET-PASS utilization: 46.67% of the core, bar 45% to 47% (standard cells 19739 um2 in 129824 cells with 8391 taps, macros 10999 um2 in 18, core 65868 um2)
   TARGET-PASS slvt: 8.81% of the cells (10694 of 121433) and 5.10% of their area (994 of 19495 um2), bar 32% for each

Utilization is within the project's bar and 0.67 points over the
specification's 46% (run 25: 47.68%).

Its bus plan step put every bus at its planned stations. The least stage
slack is 6.5 ps, on the feedthrough from the north pins to its first
station, and with every coupling capacitor counted twice the crosstalk
estimate reads:

.. list-table::
   :header-rows: 1

   * - Bus
     - Worst stage slack (ps)
     - With coupling counted twice (ps)
     - Run 25, counted twice (ps)
   * - header
     - 131.9
     - 50.0
     - -7.0
   * - dc_read
     - 150.7
     - 5.0
     - -30.2
   * - first_stage_result
     - 17.5
     - 15.7
     - 3.2
   * - feedthrough
     - 6.5
     - -3.2
     - 21.1

So the release's Bus plan step, which fails on a negative estimate, would
now fail on the feedthrough instead of the device-context read.

``make scan-shift`` on the final netlist passed: all 12 chains (26,737
flops) shifted in the clock tree's order (269 s).

.. image:: img/run27_final.png
   :alt: Run 27's final database: the macro row along the south edge, standard cells above it

The final picture was drawn by ``make release-final-picture RUN=27`` and the
picture of the GDS up to M7, ``img/run27_routed.png``, by ``make
release-routed-picture RUN=27``.


Cause of the DRT-1231 stops
---------------------------

The scan-enable pins of attempt 1, and the two of run 25's ECO, cross a
multiple of 3.99 um in x, which is 7 global-route cells of 0.57 um from the
die's origin. The scan-input pin of attempt 2, which stopped in iteration
2, crosses the same grid moved by 5 cells (x = 128.712 to 128.840 um
against a line at 128.820 um). We read these lines as the edges of the
router's work boxes in those iterations, whose size and offset the router's
log does not print. Each of the three pins of run 27 has one stored access
point, on the other side of the line. The scan-enable pin of SDFHx1 is
1.04 um long. For ``g_payload[7].entry_key_addr[31]_reg`` (flipped about x,
at x = 202.284 um) the pin runs from 202.495 to 203.534 um and its access
point is at 202.509 um, in the box that ends at 203.490 um, so the next box
holds 44 nm of the pin and none of its access points. We take the router's
error to come from that next box, when it routes the pin's net again and
finds no access point inside the box. In the routed database, 15,438 of
406,337 signal pins cross a line of the first iteration's grid in x, 7,002 of them scan-enable pins, on 498 of the 499
scan-enable nets. Which of them stop a route depends on the nets that the
router rips up, so the stops cannot be listed ahead. Clearing every net
with a crossing pin in a box that holds a net to be routed would have
cleared 11,806 nets in one pass and 18,377 in four (a query on
``5_eco_grt.odb``), which is most of a full route. The 3,072 neighbours'
nets, cleared against the stops of run 25, raised the violations of the
first iteration to 13,261 (run 25's ECO without them: 900), and with them
the nets that the router rips up.

Seven checks of the sign-off command were run on the final database, in
three partial runs, first ``signoff run ... -D build=build/flow --only
placement,grid,macros`` (8.5 minutes)::

   PASS  placement    4 of 4 items passed, 310 s
   PASS  grid         7 of 7 items passed, 453 s
   PASS  macros       23 of 23 items passed, 508 s
   SIGNOFF PARTIAL iommu_ctx_msi (not signed off)

and then ``--only size,structure,equiv`` (2 minutes)::

   PASS  size         2 of 2 items passed, 63 s
   PASS  structure    7 of 7 items passed, 69 s
   PASS  equiv        6 of 6 items passed, 126 s
           note: compared only with scan_en = 0

and ``--only crossings`` (3 minutes)::

   PASS  crossings    6 of 6 items passed, 200 s

The command's function, routing, antenna, power, IR, DRC, LVS and timing
checks were not run on run 27.

Not checked
-----------

The whole sign-off command run, ``make release`` and the scan-shift faults
have not been run on run 27, so every timing figure above is the flow's
own, from its extraction, and none is signed off. Clock-pin slew at TT was read by a typical-corner
session like the ECO's, not by the sign-off's clocks check. The ECO's clock
split did not run, since no leaf was over 55 ps.
