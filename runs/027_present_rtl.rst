Run 27: the flow on the present RTL, to global route
====================================================

Run 27 lays out the present RTL: the seven mends of c80267e and two more,
replays of one device that left out of arrival order, and five device-context
settings that now fault with cause 259. It also carries the area changes of
the run 26 trials. It ran in the clone r26 with an empty build on 8 threads,
from synthesis to global route, twice. The first pass stopped at global route
on its slack limit, and the second pass is recorded below as far as it went
before this record was written. No stage after global route ran.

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

Not checked
-----------

Nothing of run 27 is routed. The ECO's clock split has not been through a
detailed route or sign-off, and clearing the neighbours' nets did not remove
every DRT-1231 stop.
