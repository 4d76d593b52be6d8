Run 9: clean rebuild with the balanced tree, routed to GDS
===========================================================

The machine was replaced while run 7's detailed route ran, and ``build/`` was
lost with it. Run 9 rebuilt everything in ``build/flow`` from the committed
files on 8 threads: RTL at 52979dc (the bench changes since then touch no
RTL), the clock-tree stage with the leaf balance step of 2b1cc73, and the
route split of 8d01c1f. Synthesis gave the same 102,798 cells as run 6, and
placement the same figures (44%, slow setup -1.2 ps with ideal clocks).

Clock tree
----------

The first attempt stopped in the balance step (``invalid command name
"NULL"``), because a register looked up by its timing name was not found in
the database. The step now takes the database pin from the timer
(``sta::sta_to_db_pin``). The second attempt repeated run 8's trial::

   Clock balance: clk round 0, 2317 leaves, mean arrival 478.8 ps, 5573 registers more than 20 ps early and 4871 late, 580 early leaves
   Clock balance: clk round 5, 2317 leaves, mean arrival 486.7 ps, 105 registers more than 20 ps early and 2222 late, 9 early leaves
   Port registers: 467 on clk, 0 more than 20 ps early and 0 late against the mean of 486.7 ps
   Corner slow after repair: setup wns -9.8 tns -52.3, hold wns 14.6 tns 0.0
   Corner fast after repair: setup wns 122.1 tns 0.0, hold wns 6.8 tns 0.0
   Design area 30511 um^2 46% utilization.

950 BUFx4 went into the tree, and hold repair used 5,118 HB2xp67 (run 7:
5,433).

Global route
------------

::

   Total         11256973       2153092           19.13%             0 /  0 /  0
   Corner slow at global route: setup wns -46.7 tns -1757.3, hold wns -4.5 tns -4.5
   Corner fast at global route: setup wns 129.5 tns 0.0, hold wns -6.8 tns -76.7
   Corner slow after global-route repair: setup wns -25.9 tns -129.4, hold wns -3.7 tns -3.7
   Corner fast after global-route repair: setup wns 126.9 tns 0.0, hold wns -3.9 tns -16.0

The worst path is the first-stage result input ``xlt_fsr_data[0]`` into its
port register, which carries three HB2xp67 from hold repair (170 ps at the
slow corner). Its register's clock arrives at 426.6 ps (early, slow corner)
against 519.6 ps (late) at the reference register, so on global-route
parasitics the register sits about 40 ps ahead of the mean, where the tree
stage had measured all port registers within 20 ps on placement estimates.
The stage went on to detailed routing, which starts at a floor of -30 ps.

Detailed route
--------------

Detailed routing took 71 minutes on 8 threads, with a peak of about 19 GB.
The first iteration left 57,780 violations, the second 8,184, and the router
ended after its 64 iterations with three it could not clear::

   Detailed route: 3 violations, 0 nets with antenna violations

All three are M4 spacing between a read-data pin (``rdata[0]``) of one SRAM
and the edge of its neighbour in the macro row (``u_pc_cache.u_data1`` beside
``u_data0``, ``u_data3`` beside ``u_data2``, ``u_msi_pte_cache.u_tag1`` beside
``u_tag0``). The lowest pin of those macros lies too close to the next macro
for a wire to leave it. The macro row needs a wider gap at those three pairs.

Timing on extracted wires
-------------------------

The ECO stage extracts the routed database in a session of its own and times
it at both corners::

   Corner slow routed: setup wns -83.7 tns -2992.7, hold wns -29.3 tns -77.4
   Corner fast routed: setup wns 129.3 tns 0.0, hold wns -24.7 tns -433.8

Setup came out 58 ps worse than at global route, where earlier runs had
gained 20 to 45 ps. The 143 failing endpoints are almost all the enables of
the miss buffer's clock gates (``g_payload[*].u_state_gate.u_icg/ENA``). The
gates sit high in the tree, so their clock arrives about 145 ps before the
walker registers that launch the enable (355.9 against 500.2 ps), and the
enable logic starts with a BUFx2 that drives 43 fF with a 247 ps slew on the
extracted wire. The hold misses are scan-shift paths between neighbouring
leaves (``u_ingress.fsr_port_data[15]_reg`` into
``u_lookup.descriptor[0][706]_reg/SI``, -29.3 ps slow) and port inputs at the
fast corner.

The first ECO attempt stopped in setup repair::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_098862_/Y' and net '_047359_' at grid (124545, 86925): found route to 1 pins, expected 3

Buffering needs a global-route tree, which a routed database does not give
back. The stage now repairs setup by sizing and threshold swaps only. Run on
a copy of the routed database, that repair reached +0.3 ps on its own
estimate (414 cells resized, 232 of them to a faster threshold) and hold
repair +2.0 ps with 108 HB2xp67. Its incremental detailed route needs
about 25 GB, and with the sign-off run sharing the machine it was killed once
by the kernel for lack of memory and stopped by hand the second time, before
it ended. The ECO stage is therefore untried to its end, and the database
signed off below has no ECO.

That try also printed ``ECO: 133 cells added, 0 nets to route again``: the
stage found no wire to remove on the nets of the resized cells and the new
hold buffers, although the routed database has wires on its nets. Whether the
incremental global route had already removed them is not known, and the
stage's wire removal is unproven until an ECO route completes.

Final stage, views and the project's scripts
--------------------------------------------

``make final ECO_REPAIR=0`` filled the rows, wrote the database, DEF, netlist
and SPEF and streamed the GDS (9 minutes). ``make views`` wrote the LEF
abstract, the SDC and one Liberty model per corner, after two fixes: the
Liberty writer takes ``-scene``, and the constraints without
``set_driving_cell`` are now read alone. The project's scripts on the final
database and netlist::

   TARGET-PASS utilization: 46.37% of the core, bar 45% to 47% (standard cells 19545 um2 in 126675 cells with 8370 taps, macros 10999 um2 in 18, core 65868 um2)
   TARGET-PASS outline core: 405.918 x 162.270 um, 2.501:1 with the long side west to east, +0.06% from 5:2 (bar 2%)
   TARGET-PASS slvt: 8.55% of the cells (10111 of 118305) and 4.75% of their area (917 of 19301 um2), bar 32% for each
   bus_plan: every bus has its planned stations
   scan-shift: 369 s, 0 of 2 runs failed
   X-RESET PASS: no control output unknown after reset            (RTL and synthesized netlist)

``make targets-fault`` and ``make scan-shift-fault`` caught every planted
fault (utilization, outline, SLVT, a bus station; swapped and tied scan inputs
and a bypassed lockup latch).

Sign-off
--------

``signoff run signoff/iommu_ctx_msi.toml -D build=build/flow`` ran every check
on the final database in 2 hours 15 minutes (``patience = 4``), next to the
ECO trial and another simulation run, so its times are not those of a quiet machine::

   SIGNOFF FAIL iommu_ctx_msi (not signed off): 20 passed; failed: gatesim, rtl, routing, ir, drc, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Run 9
   * - bench, coverage, mutants, goals
     - pass; 99.6% lines, 99.4% branches; 26 of 30 and 18 of 20 mutants
   * - size, equiv, structure, crossings
     - pass
   * - rtl
     - 39 outputs and 3,609 registers differ (synthesis merges registers, run 10 below)
   * - gatesim
     - the synthesized netlist passes 11 of 11; the final fails from two of three random starts
   * - placement, macros, grid, lvs, power, corners, parasitics, sdc, constrained, exceptions
     - pass; power 94.8 mW on the workload (SRAMs 74.0 mW, estimate)
   * - routing, drc
     - 5 M4 markers; 2 M4.S.1 markers in 143 of 714 windows
   * - ir
     - 14.1% on VDD, 14.9% on VSS (limit 2%)
   * - slack
     - setup -83.7 ps SS; hold -29.3 ps SS, -24.7 ps FF, -181.7 ps in shift mode
   * - clocks
     - clock-pin slew 84 ps at TT (limit 60); port registers within 35.1 ps of the mean
   * - electrical
     - 430 slew misses at SS, worst 14.0 ns on one tie cell's net
   * - record
     - no ``runs/signoff.csv``

The function checks of this run read the testbench while new directed cases
were being added to it. The committed testbench (78c3104) passed the bench
check on its own afterwards (15 of 15), and its mutant figures were not
measured again.

In ``gatesim`` the final netlist fails every test from two of its three random
start states, in cycle 2, during reset (``unexpected posted write addr
021fe2eef8c0``), while the synthesized netlist passes from all of them and
``equiv`` proves the two equal from matching states. The cause has not been
found. The leaf-balance buffers ahead of clock-gate pins are new in this run
and are the first thing to rule out.

The shift-mode hold misses are on the register port's synchronizer D pins
(``u_reg_port.mgmt_running_reg`` into ``u_mgmt_running_sync.stage1_reg``,
-181.7 ps). The shift constraints time ``mgmt_clk`` against ``clk`` with no
crossing exception, while in shift the flops take SI and not D.

Run 10, trial: synthesis that keeps every flop
----------------------------------------------

Run 9's sign-off ``rtl`` check failed (39 outputs and 3,609 registers differ,
1,072 RTL registers unpaired). On a synthesized netlist alone it failed the
same way, so the cause lies in synthesis. Equal registers without reset were
merged (``fab_req_data[7]`` is driven from the flop of ``fab_req_data[6]``
through a buffer, and one flop stood for ``u_pc_cache.s1_tag[13]`` and
``u_dc_cache.s1_index[0]``), and arrays written element by element became
memories whose words were renamed (``u_lookup.descriptor[0][389]`` for
``descriptor[2][35]``). With memories mapped to flops first and every flop
kept until it is mapped (5ebd528), the check passed on the synthesized
netlist: all 696 outputs and 27,238 of 27,307 registers proved, the other 69
equal over 64 random runs of 20,000 cycles, in 981 s.

That netlist has 104,802 cells (run 9: 102,798) and 26,546 flops (25,793). A
copy of the tree at 5ebd528 took it in ``/var/cache`` through placement and the
clock tree on 4 and 8 threads::

   Design area 29196 um^2 44% utilization.            (placement, slow setup wns -4.36)
   Corner slow after repair: setup wns -15.8 tns -103.4, hold wns 6.9 tns 0.0
   Corner fast after repair: setup wns 113.2 tns 0.0, hold wns -1.2 tns -1.2
   Corner slow after global-route repair: setup wns -41.0 tns -354.9, hold wns 5.7 tns 0.0
   FLOW-ERROR timing at global route is -41.0 ps setup and -3.0 ps hold, below -30.0 ps

The placement checks of the test command (``signoff run --early``, the
floorplan and scan check and its faults) and the four-state reset simulation
of the netlist passed on it. The worst paths at global route are again the
first-stage result inputs into their port registers, as in run 9: each input
carries three HB2xp67 from hold repair (about 210 ps at the slow corner),
while its register's clock arrives at 425.8 ps (early, slow corner) against
514.4 ps (late) at the reference register, about 40 ps ahead of the mean once
the 5% derates on both sides are taken out. An early register should need
no hold padding at its input, so hold repair at the fast corner must have seen
these registers late against the reference. The balance step holds the leaf
average to the mean at the slow corner only. The fast-corner arrivals of these
registers have not been read yet, and they decide the next change to the tree:
balancing at both corners, or a leaf of their own near the reference.
