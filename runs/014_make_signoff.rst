Run 14: make signoff without the ECO's repair
==============================================

Run 14 is a fresh clone at 0ddc4ca, taken through the flow with
``make final views power-sources-check NUM_THREADS=8``. Its ECO stage stopped
three times in its detailed route on pins without an access point, so the ECO
stage was run again with ``ECO_REPAIR=0`` (timing reported, database
unchanged), the final stage, GDS and views were built from the routed
database, and the sign-off ran as ``make signoff ECO_REPAIR=0 NUM_THREADS=8``
on the same clone, moved to 1b8ddbe (0ddc4ca with the pending list of this
run; no flow file differs, so no stage was built again).

Flow
----

Stage times on 8 threads: synthesis and floorplan 4 minutes, placement 4,
clock tree 8, global route 8, detailed route 60 (54 in the router, peak 27.2
GB), the ECO's repair and three route attempts 67, the ECO stage with
``ECO_REPAIR=0`` 3, final stage and GDS 9, views 3. The stages up to detailed
route gave the same figures as run 13 (the same flow files), but for the
slow corner's total after global-route repair (-72.8 ns against -74.8).

::

   Port registers: 467 on clk, 0 more than 20 ps early and 0 late against the mean of 487.9 ps
   Corner slow after repair: setup wns -15.4 tns -68.7, hold wns 7.9 tns 0.0     (clock tree)
   Corner slow after global-route repair: setup wns -12.2 tns -72.8, hold wns 10.9 tns 0.0
   Corner fast after global-route repair: setup wns 134.2 tns 0.0, hold wns -1.0 tns -1.3
   Detailed route: 0 violations, 0 nets with antenna violations
   Corner slow routed: setup wns -54.4 tns -923.6, hold wns 6.5 tns 0.0
   Corner fast routed: setup wns 136.3 tns 0.0, hold wns -12.3 tns -139.2

The worst setup path on extracted wires runs from
``u_walker.request_ctx_key[1]_reg`` to ``u_walker.staged_ctx_duplicate_reg``
(-54.4 ps); the ingress's relookup grant into its slot data (-42.6 ps) and the
walker's key into the miss buffer's clock-gate enables (-40.4 ps) follow. The
hold misses at FF are the write-data pins of the MRIF store's SRAM
(``u_mrif_queue.u_store.u_ram/wdata_in``) from
``u_msi_pte_cache.mrif_msi_pte_addr`` (-12.3 ps worst).

ECO route
---------

The ECO's repair (0ddc4ca: every scan-enable net and the SI nets of the 2,010
scan flops within 1 um of a changed cell cleared, hold margin 10 ps) buffered
100 nets for slew (136 buffers), resized 189 cells for setup and inserted 182
hold buffers: 318 cells added and 680 nets to route again, with 2,424 scan
nets cleared besides. Its detailed route then stopped three times on a flop's
D pin without an access point, each pin on a net that the repair had not
touched::

   [ERROR DRT-1231] Pin u_ingress.u_miss_buffer.g_payload\[15\].entry_data\[40\]_reg/D does not have access point   (iteration 0, 4 minutes in)
   [ERROR DRT-1231] Pin u_msi_check.g_entry\[11\].mask_q\[3\]_reg/D does not have access point                     (iteration 2)
   [ERROR DRT-1231] Pin u_walker.u_queue.g_place\[10\].place_payload\[56\]_reg/D does not have access point          (iteration 2)

Pin access itself had found an access point for every pin
(``#stdCellPinNoAp = 0``); the errors come from the routing iterations, which
started with 15,722 violations where the new wires met the old ones. Clearing
the named pins one at a time did not converge (eight stops over runs 13 and
14, on SE, SI and D pins), so the stage now removes every signal net's wires
before the ECO's route and routes them again from their guides, keeping the
clock nets' wires (f4ca573). That change is run 15's, below.

Sign-off run
------------

The sign-off command ran from 15:53 to 18:05 on the database without the
ECO's repair, with the pending list of 1b8ddbe. Its verdict::

   SIGNOFF FAIL iommu_ctx_msi (not signed off): 23 passed; failed: gatesim; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The slack, electrical and clocks rows had been written before the run from
the flow's figures and an OpenSTA probe of the final database, and the
command's figures matched them. The IR row had been removed on the grid
model's figures, and the check passed with the model's numbers. ``gatesim``
was not on the list and failed (next section), so the verdict is FAIL, not
OPEN. ``lock`` was not applicable because the clone lay outside the
project's usual folder, with no lock beside it.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 14
     - Limit
   * - slack, setup at SS
     - -54.4 ps func (86 of 55,017 endpoints, 0.93 ns in all), -15.6 ps shift
     - 0
   * - slack, hold at FF
     - -12.3 ps in both modes (19 endpoints, 0.14 ns)
     - 0
   * - electrical, slew
     - 363 pins over at SS (worst 0.440 ns), 1 at TT (0.322 ns)
     - 0.32 ns
   * - clocks, clock-pin slew at TT
     - 66.5 ps on 15 of 26,547 pins (all in ``u_msi_check``)
     - 60 ps
   * - clocks, skew and port registers
     - passed (recorded skew 98 ps)
     -
   * - ir
     - 1.546% on VDD, 1.871% on VSS (13.1 mV, at ``u_dc_cache.u_tag0.u_ram``)
     - 2%
   * - power on the workload
     - 95.5 mW, of which 74.0 mW the SRAMs (from the limits) and 6.7 mW the clock
     -
   * - drc
     - 0 markers in the 143 of 714 windows drawn (258 rules)
     - 0
   * - routing, lvs
     - 0 opens, shorts or router markers; every pin on its net
     - 0
   * - coverage, mutants
     - 99.6% of lines, 99.4% of branches; 86.7% and 95% of mutants
     - 90%; 85% and 70%

The project's own scripts then ran. ``x-reset`` passed on the RTL and the
synthesized netlist, ``scan-shift`` shifted all 12 chains of the final
netlist and caught its three planted faults, and ``targets`` missed only
utilization (47.03% against the bar of 45% to 47%; SLVT 8.09% of the cells,
core 2.501:1, die 2.463:1). ``runs/signoff.csv`` holds the 21 figures that
this run recorded.

Gate-level simulation at power-on
---------------------------------

The ``gatesim`` check failed 11 of its 22 items: every test on the final
netlist from random start 2, each at cycle 3::

   BENCH FAIL cycle 3: fabric request bf4e766b2242e77a61929acd2ee0c802 during the reset or its restart period
   BENCH FAIL cycle 3: unexpected posted write addr 25359a5dc190 be c3 data bf4e766b2242e77a

The design meets the Interface specification (section Reset), and the
testbench was wrong. The reset pin is low from time 0, so the first edge that
samples it low (E) is cycle 1, but the bench kept the power-on fall at cycle
0. It then scored cycle 3, which shows the state after edge E+1, while the
specification leaves the core's outputs unknown until just after edge E+2
(two synchronizer stages and the unit's reset register). A probe linked to
the sign-off's own compiled final model printed, for that start:

.. list-table::
   :header-rows: 1

   * - After edge
     - Synchronizer stage 1, 2
     - Fabric port reset register
     - ``request_valid``
     - ``fab_req_valid``
   * - 1
     - 0, 1
     - 1
     - 1
     - 1
   * - 2
     - 0, 0
     - 1
     - 1
     - 1 (read at cycle 3)
   * - 3
     - 0, 0
     - 0
     - 1
     - 0

Over random starts 1 to 2,000 (first 40 ns), 120 failed on the final netlist,
120 on the synthesized netlist and 136 on the RTL model, all at cycle 3, so
the window is the bench's, not the layout's. Which starts fail differs only
because Verilator seeds each flop from its name. The bench now takes cycle 1
as the power-on fall (``core_fall`` in the testbench), which moves its
power-on windows by one edge and leaves resets during a run unchanged. The
check is listed in the pending list with this run's figure until a sign-off
run passes it. A side finding of the same probe: from a random start, the
MRIF queue's overflow assertion fires at 1 ns in the RTL, because its
``disable iff`` uses the unit's reset register, which holds its start value
until the reset arrives. The sign-off's RTL bench starts from zeros, so it
does not see this.

Run 15: the ECO stage with every signal net routed again
--------------------------------------------------------

Run 15 is a copy of run 14's clone and build, moved to aebe8c1 (the tree of
f4ca573 but for the pending list), from the ECO stage on. Its first try ran
beside run 14's sign-off run, and the kernel's out-of-memory killer stopped its
detailed route five minutes in (27.5 GB, with the sign-off's simulators and
provers at 13 GB). Started again on 4 threads and marked as the first process
to kill, it was killed again in its first routing iteration (21.6 GB) while
the sign-off ran its rule deck and simulations. The full reroute therefore has
not run. It needs the machine to itself: about an hour on 8 threads and 27 GB.
