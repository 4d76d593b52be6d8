Runs
====

One row per run that decided something. Timing is at the slow corner (SS,
0.63 V, 100 C) with 5% OCV, 10% on the SRAMs and 30 ps setup uncertainty;
before clock tree synthesis the clocks are ideal. Figures that rest on the
SRAMs' typical-only timing are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells (logic / all)
     - Utilization
   * - 1, first placement
     - 54ae6b5
     - global and detailed placement
     - -578
     - -1,681
     - +12 (ideal clocks)
     - not routed
     - not routed
     - 97,176 / 110,346
     - 61%
   * - 2, timing fixes, resized core
     - addf16f
     - global and detailed placement
     - -186
     - -52.7
     - +13 (ideal clocks)
     - not routed
     - not routed
     - 92,881 / 104,957
     - 43.3%
   * - 3, second RTL round, setup repair at placement
     - e3bf4bd
     - global and detailed placement, setup repair
     - -0.1
     - -0.0001
     - +13 (ideal clocks)
     - not routed
     - not routed
     - 92,693 / 104,597
     - 43.3%
   * - 4, clock tree and global route on run 3
     - e3bf4bd
     - clock tree, repair, global route
     - -91 slow, at global route before repair
     - -1.3
     - -30 fast, at global route before repair
     - 0
     - not routed in detail
     - 
     - 
   * - 5, ordering and reset-gating fixes
     - e5b5aa9
     - global and detailed placement, setup repair
     - -50.7
     - -0.05
     - +13 (ideal clocks)
     - not routed
     - not routed
     - 
     - 44%
   * - 6, test command on a clean checkout
     - 43701ec
     - global and detailed placement, setup repair
     - -1.2
     - -0.001
     - +13 (ideal clocks)
     - not routed
     - not routed
     - 94,690 / 106,954
     - 44%
   * - 7, scan order by leaf, port registers at pins, SRAM useful skew
     - 43701ec (netlist equal at 52979dc)
     - clock tree (three passes), global route and repair; detailed route lost when the machine was replaced
     - -20.3 slow, after global-route repair
     - -0.11
     - -6.3 fast, after global-route repair
     - 0
     - see record
     - 94,690 / 125,859 after the tree
     - 46%
   * - 8, trial: tree balanced leaf by leaf
     - 43701ec
     - clock tree and repair, not routed
     - -10.0 slow, after repair
     - -0.07
     - +6.8 fast, after repair
     - not routed
     - not routed
     - 
     - 46%
   * - 9, clean rebuild, balanced tree, routed to GDS
     - 52979dc, flow at 2b1cc73
     - detailed route, fill, GDS, hand-off views, full sign-off run (20 checks pass, 9 fail); ECO not applied
     - -83.7 slow, routed and extracted
     - -2.99
     - -29.3 slow, -24.7 fast, routed and extracted
     - 0
     - 5 M4 markers in the routing check, 2 from the deck in sampled windows
     - 94,690 / 126,675
     - 46.4%
   * - 10, trial: synthesis keeps every flop
     - 52979dc, flow at 5ebd528
     - placement, clock tree, global route; stopped at the -30 ps floor
     - -41.0 slow, after global-route repair
     - -0.35
     - -3.0 fast, after global-route repair
     - 0
     - not routed in detail
     - 104,802 after synthesis
     - 47% after the tree
   * - 11, one make signoff from a clean checkout
     - 52979dc, flow at 37d3819
     - detailed route, ECO with repair, fill, GDS, views; the sign-off run was stopped in its shift-mode timing, and some of its remaining checks ran on the same database from 6583cdc
     - -34.8 slow, after the ECO (flow's own extraction)
     - -0.17
     - -4.9 fast, after the ECO
     - 0
     - 0 markers from the router
     - 104,802 / 120,972 at global route
     - 47%
   * - 12, trial: leaf buffers moved, global-route margin, denser grid
     - 52979dc, flow at a01a641
     - floorplan to global route from run 11's synthesis, not routed in detail
     - -12.2 slow, after global-route repair
     - -0.07
     - -1.0 fast, after global-route repair
     - 0
     - not routed in detail
     - 
     - 47% after the tree
   * - 13, make signoff on the denser grid
     - 52979dc, flow at 8caa36f, ECO from 97942b8
     - detailed route on the new grid; the ECO route stopped on pins without access point (DRT-1231) three times, resumed with the scan-enable nets cleared
     - -59.2 slow, routed and extracted before the ECO
     - -1.06
     - -11.9 fast, routed and extracted before the ECO
     - 0
     - 0 markers from the router
     - 104,802 / 121,124 at global route
     - 47% after the tree
   * - 14, make signoff without the ECO's repair
     - 52979dc, flow at 0ddc4ca, signed off at 1b8ddbe
     - the ECO route stopped three times on flops' D pins without access point; final stage, GDS, views and the sign-off command on the routed database with ECO_REPAIR=0
     - -54.4 slow, routed and extracted
     - -0.92
     - -12.3 fast, routed and extracted
     - 0
     - 0 markers from the router
     - 104,802 / 121,124 at global route
     - 47% (30,981 um2)
   * - 16, make signoff from a clone beside the project
     - 52979dc (assertions changed at d4ff975, same netlist), flow at f1828dc, signed off at d247b64
     - flow to GDS with the ECO's full reroute, views, hand-off, the sign-off command
     - -28.8 slow, final and extracted (-3.2 routed before the ECO, +8.8 after its repair)
     - -0.41
     - +6.5 fast, final and extracted
     - 0
     - 0 markers from the router and the ECO's route
     - 104,802 / 130,956 with taps, final
     - 47.38% (31,209 um2)
   * - 17, make signoff from a clone beside the project
     - 52979dc (assertions changed at d4ff975, same netlist), stages to detailed route from run 16, ECO at c15e1e0, swaps and sign-off at 74b01eb
     - ECO with scan_en free and its full reroute, threshold swaps on the rerouted extraction, GDS, views, hand-off, the sign-off command (SIGNOFF OPEN, faults only)
     - +5.6 sign-off, +6.0 slow final (-29.5 rerouted before the swaps)
     - 0
     - +8.6 fast, final and sign-off
     - 0
     - 0 markers from the router and the ECO's route
     - 104,802 / 130,967 with taps, final
     - 47.38% (31,210 um2)
   * - 18 trial, scan order by clock tree, global-route scale 1.10
     - 52979dc, flow at 8e09b29, from run 16's placement
     - clock tree and global route only
     - -13.1 slow, global route after repair
     - -0.05
     - -3.3 fast, global route after repair
     - 0
     - not routed
     - 127,157 at global route
     - 46.82% at global route
   * - 18, make signoff from a fresh clone beside the project
     - 52979dc (assertions changed at d4ff975, same netlist), flow at 8bfc6b2, swaps and sign-off at 5472087
     - every stage from synthesis in the clone, the ECO's full reroute, threshold swaps for setup and hold, GDS, views, hand-off, the sign-off command (SIGNOFF FAIL, electrical only)
     - +5.2 sign-off and slow final (-33.8 routed, -72.8 rerouted before the swaps)
     - 0
     - +7.4 fast, final and sign-off
     - 0
     - 0 markers from the router and the ECO's route
     - 104,802 / 127,500 with taps, final
     - 46.87% (30,869 um2)
   * - 19, make signoff from a fresh clone beside the project (closing run)
     - 52979dc (assertions changed at d4ff975, same netlist), flow and sign-off at 222919e
     - every stage from synthesis in the clone at one commit, the ECO's full reroute, threshold swaps for setup, hold and slew, GDS, views, the sign-off command (SIGNOFF PASS), the project's scripts
     - +5.6 sign-off and slow final (-37.1 routed, -67.9 rerouted before the swaps)
     - 0
     - +7.4 fast, sign-off (+5.8 flow final)
     - 0
     - 0 markers from the router and the ECO's route
     - 104,802 / 127,493 with taps, final
     - 46.86% (30,869 um2)
   * - 20, the flow twice from the same inputs, clones repA and repeat_b (record "Run 20: the flow run twice from the same inputs")
     - 52979dc, flow at bb9f65a, then b096345
     - synthesis to global route in each clone; databases compared byte for byte
     - the same in both clones at b096345 (placement, clock tree and global route byte-identical)
     - the same in both clones
     - the same in both clones
     - 0 in both clones
     - not routed
     - identical in both clones
     - not measured
   * - 21, closure before the ECO, clone detA (record "Run 21: closure before the ECO")
     - 52979dc, global route at the first version of the closure change, ECO at 99fe2a4
     - global route, detailed route, ECO with an incremental route of 32 nets and threshold swaps; no fill, GDS, views or sign-off
     - -40.1 global route, -18.6 first routed, +5.1 after the swaps
     - -0.220 first routed, 0 after the swaps
     - +4.2 fast first routed, +9.8 fast after the swaps
     - 0
     - 0 violations from the router and the ECO's route
     - not counted
     - 47.2% at global route (2,758 hold buffers at 15 ps)
   * - 22, global-route margins at 99fe2a4, clones detC and determinism_b (record "Run 22: global-route margins at 99fe2a4, run twice")
     - 52979dc, flow at 99fe2a4
     - global route only, from run 20's clock-tree database
     - -13.1 slow, global route after repair
     - -0.066
     - +10.0 fast, global route after repair
     - 0
     - not routed
     - not counted
     - not measured
   * - 23, make signoff from a fresh clone beside the project (record "Run 23: make signoff from a fresh clone at 421fd00")
     - 52979dc (assertions changed at d4ff975, same netlist), flow at 421fd00
     - every stage from synthesis in the clone, the ECO's repair with an incremental route of 144 nets, threshold swaps, GDS, views; the sign-off command's timing group only, and make targets; not the whole sign-off run
     - +5.1 sign-off timing group and slow final (-27.8 first routed)
     - 0
     - +10.0 fast, sign-off timing group and flow final (-4.5 first routed)
     - 0
     - 0 violations from the router and the ECO's route
     - 119,792 logic cells, 128,183 with taps, final
     - 46.98% (30,947 um2)
   * - 24, global route of the first mended RTL, clone trial (record "Runs 24 and 25: the flow on the mended RTL")
     - 8747c15 (four of the six RTL changes)
     - synthesis to global route
     - -11.2 slow, global route after repair
     - -0.101
     - +10.0 fast, global route after repair
     - 0
     - not routed
     - 106,913 at synthesis / 130,196 with taps at global route
     - 47.42% at global route (31,234 um2)
   * - 25, make signoff from a fresh clone at c80267e, clone rel14 (records "Runs 24 and 25: the flow on the mended RTL" and "Run 25: make signoff on the mended RTL")
     - c80267e (the mended RTL); testbench of c1d72f4
     - every stage from synthesis in the clone, the ECO's repair with an incremental route of 161 nets in three attempts, 234 threshold swaps, GDS, views, the whole sign-off command (its last nine checks run again after the landing: SIGNOFF FAIL on clock-pin slew at TT, 67.3 ps against 60, and on the utilization fault), the project's scripts and make release
     - +5.1 slow, flow final (-18.2 first routed)
     - 0
     - +8.6 fast and +4.9 slow, flow final (-8.5 fast and -10.1 slow first routed)
     - 0
     - 0 violations from the router (67,559 after its first pass) and from the ECO's route
     - 123,654 logic cells, 132,045 with taps, final
     - 47.68% (31,404 um2), over the bar
   * - 26, area trials on run 25's databases, clones trs, trs2, trc and trc2 (record "Run 26: area trials on run 25's databases")
     - c80267e
     - synthesis, placement or the clock tree from run 25's databases, on 4 threads
     - -7.6 slow after the tree's repair (merged leaves; run 25 -4.0)
     - -0.097
     - +24.8 slow, +7.9 fast after the tree's repair
     - not routed
     - not routed
     - 19,005 um2 of standard cells after the tree (run 25 20,154)
     - 45.6% after the tree (30,004 um2)
   * - 27, the present RTL to global route, clone r26 (record "Run 27: the flow on the present RTL, to global route"), first pass
     - 423cc8c (the present RTL); flow of 524c485
     - synthesis to global route, stopped there on its slack limit
     - -81.5 slow, global route after repair (-30.1 after its setup repair)
     - -0.968
     - +23.9 slow, +10.0 fast, global route after repair
     - 0
     - not routed
     - 103,070 at synthesis
     - 45.6% after the tree (30,042 um2)
   * - 27, second pass (same record)
     - 423cc8c; flow of 67db587
     - synthesis to global route
     - +0.4 slow, global route after repair
     - 0
     - +20.5 slow, +10.0 fast, global route after repair
     - 0
     - not routed
     - 107,940 at synthesis
     - 46.65% at global route (30,728 um2)
   * - 27, detailed route, ECO and final (same record)
     - 423cc8c; flow of 67db587 (clone at 19f7ca7)
     - detailed route, the ECO's repair with an incremental route of 137 nets and 3,072 neighbours' nets in three attempts, 20 threshold swaps, final database, GDS and views; no sign-off run
     - +5.3 slow, flow final (+1.3 first routed)
     - 0
     - +7.3 slow, +6.8 fast, flow final (-1.3 slow first routed)
     - 0
     - 0 violations from the router (63,589 after its first pass) and from the ECO's route
     - 121,433 logic cells, 129,824 with taps, final
     - 46.67% (30,738 um2), within the bar

   * - 28, present RTL from an empty build (run 28 record)
     - 423cc8c; flow of e637fbc
     - synthesis to the final database, GDS and views, with the router on 14 threads and 5 bus stage swaps; make release passed; sign-off command run not ended when recorded
     - +5.3 slow, sign-off slack check (+1.3 first routed)
     - 0
     - +4.4 slow, +6.8 fast, sign-off slack check (-1.3 slow first routed)
     - 0
     - 0 violations from the router (63,589 after its first pass) and from the ECO's route
     - 121,433 logic cells, 129,824 with taps, final
     - 46.67% (30,738 um2), within the bar
