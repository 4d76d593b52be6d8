Run 28: the present RTL from an empty build, with the bus stage swaps
=====================================================================

Run 28 lays out the present RTL (423cc8c) again, from synthesis, in a new
clone with an empty build, because run 27's build was no longer on the
machine. Two flow changes came with it. The detailed router runs on 14
threads (``ROUTE_THREADS``, b2fead7), where it was held to 8, and the ECO's
threshold swaps now also mend bus stages that miss with coupling counted
twice (a7b6c7e, e637fbc), which would have failed run 27's release on the
feedthrough.

Synthesis to the routed database
--------------------------------

Every stage up to global route has the inputs of run 27, and it repeated
run 27's figures: placement 29,449 um2 (the stage's last report: setup
+1.3 ps, hold +12.3 ps, ideal clocks), the clock tree -2.5 ps of setup and -0.4 ps of hold at FF
after repair, and global route +0.4 ps of setup with hold +20.5 / +10.0 ps.
The detailed router on 14 threads took 51 minutes (run 27: 2 h 3 min on 8),
with a peak of 29.0 GB, and left the same counts as run 27's::

   [INFO DRT-0199]   Number of violations = 63589.     (iteration 0)
   Detailed route: 0 violations, 0 nets with antenna violations

The routed database timed as run 27's did (setup +1.3 ps at SS, hold -1.3 ps
at SS and +0.1 ps at FF, 12 slew misses, clock-pin slew at TT 48.9 ps), so we
take the router's result not to depend on its thread count here. The ECO
then made the same repair (136 cells, 137 nets and 3,072 neighbours' nets
routed again) and stopped on the same pins as run 27::

   attempt 1: Pin u_ingress.u_miss_buffer.g_payload\[7\].entry_key_addr\[31\]_reg/SE does not have access point
              Pin u_walker.u_queue.g_place\[3\].place_payload\[76\]_reg/SE does not have access point
   attempt 2: Pin u_ingress.u_miss_buffer.g_payload\[3\].entry_data\[106\]_reg/SI does not have access point

The third attempt routed clean. The ECO stage took 1 h 4 min (run 27:
2 h 35 min).

Bus stages with coupling counted twice
--------------------------------------

Run 27's final database put every bus at its stations, but with every
signal net's coupling counted twice the feedthrough's stage from the north
pins to its input registers read -3.2 ps (+6.5 ps once), so the release's
Bus plan step would have failed. The stage's worst path runs from the port
through four hold delay cells and the input buffer::

   xlt_ft_data[111] (in)  ->  port_hold_260_10614 (HB1xp67_R)  ->  hold8449, hold5989 (HB2xp67_R)
     ->  input895 (BUFx2_L)  ->  hold5990 (HB2xp67_R)  ->  u_feedthrough.ft_in_data[111]_reg/D

The delay cells are there for hold at FF. At SS the input registers are
clocked 48 ps ahead of the port budgets' reference register, and at FF
46 ps after it, so the port's window loses about 94 ps to skew, and hold
repair leaves the stage little setup (run 28's global route read +14.4 ps).

The threshold swap stage now runs the Bus plan script on the ECO's database
to trace the bus stages, reads a copy of the extraction with the coupling
doubled at the slow corner, and swaps the cells of the worst stage's path
one threshold faster until every stage holds 2 ps. Hold at FF is read with
coupling once after each round; at the end the slow corner reads the
extraction again. On run 28 one round of 5 swaps did it::

   ECO: worst bus stage with coupling counted twice feedthrough stage 0 at -3.2 ps
   ECO: 5 threshold swaps on bus stages in 1 rounds, worst stage with coupling counted twice dc_read stage 0 at 5.0 ps
   Corner slow after bus swaps: setup wns 5.3 tns 0.0, hold wns 7.3 tns 0.0
   Corner fast after bus swaps: setup wns 140.5 tns 0.0, hold wns 6.8 tns 0.0

A trial of the same step on the routed database, before the ECO, crashed
once, because a path end that the timer had already replaced was read
again. The step now searches the worst stage again before it swaps.

.. list-table::
   :header-rows: 1

   * - Check (flow's figures)
     - Run 27, final
     - Run 28, after the swaps
   * - Setup, slow / fast
     - +5.3 / +140.5 ps
     - +5.3 / +140.5 ps
   * - Hold, slow / fast
     - +7.3 / +6.8 ps
     - +7.3 / +6.8 ps
   * - Feedthrough input stage, coupling twice
     - -3.2 ps
     - +5.2 ps (+11.0 once)
   * - Device-context read, coupling twice
     - +5.0 ps
     - +5.0 ps

The final stage read the same slacks after fill, and ``make targets`` on
the final database::

   TARGET-PASS utilization: 46.67% of the core, bar 45% to 47% (standard cells 19739 um2 in 129824 cells with 8391 taps, macros 10999 um2 in 18, core 65868 um2)
   TARGET-PASS slvt: 8.81% of the cells (10695 of 121433) and 5.10% of their area (995 of 19495 um2), bar 32% for each
   BUS-XTALK feedthrough: coupling 0.164 of the net capacitance, worst stage slack 5.2 ps with coupling counted twice (11.0 ps once)
   BUS-XTALK dc_read: coupling 0.603 of the net capacitance, worst stage slack 5.0 ps with coupling counted twice (150.7 ps once)

Every bus is at its planned stations, and no stage is below zero with
coupling counted twice. Utilization is that of run 27 and still 0.67
points over the specification's 46% (pending list).

Release and sign-off
--------------------

``make signoff`` ran in the same clone once the final stage had ended: the
views of both corners (7 min), the feed-point comparison, then the sign-off
command from 17:40. ``make release RUN=28`` ran beside it from 17:44, at
c7f5fee, and passed every step::

   PASS  handoff RUN=28
   PASS  handoff-check
   PASS  handoff-check-fault
   PASS  handoff-netlist-fault
   PASS  north-pins-check
   PASS  north-pins-check-fault
   PASS  release-bus-plan into doc/bus_plan.rst
   PASS  release-final-picture into runs/img/run28_final.png
   PASS  release-routed-picture into runs/img/run28_routed.png
   bus_plan_table: least stage slack 11.0 ps (feedthrough (xlt_ft_data to fab_ft_data)), 5.0 ps with coupling counted twice (DC read)

Its hand-off manifest named ``e637fbc-dirty``, because the record was being
written in the clone, so ``make handoff RUN=28`` and ``make handoff-check``
were run again at a2048c7 and passed.

The sign-off command's checks that had ended when this was written::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  structure    7 of 7 items passed, 61 s
   PASS  design       14 of 14 items passed, 84 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 174 s
   PASS  coverage     3 of 3 items passed, 272 s
   PASS  equiv        6 of 6 items passed, 439 s
   PASS  placement    4 of 4 items passed, 468 s
   PASS  crossings    6 of 6 items passed, 496 s
   PASS  gatesim      24 of 24 items passed, 574 s
   PASS  mutants      2 of 2 items passed, 629 s
   PASS  grid         7 of 7 items passed, 699 s
   PASS  drc          3 of 3 items passed, 1248 s
   PASS  lvs          7 of 7 items passed, 1299 s
   PASS  rtl          7 of 7 items passed, 1878 s
   PASS  electrical   13 of 13 items passed, 3421 s
   PASS  parasitics   3 of 3 items passed, 3425 s
   PASS  slack        36 of 36 items passed, 3433 s
   PASS  corners      11 of 11 items passed, 3433 s
   PASS  power        4 of 4 items passed, 3895 s
   PASS  exceptions   3 of 3 items passed, 7231 s
   PASS  constrained  19 of 19 items passed, 7232 s
   PASS  clocks       16 of 16 items passed, 7232 s
   PASS  sdc          23 of 23 items passed, 7234 s
   PASS  ir           2 of 2 items passed, 7888 s
   PASS  macros       23 of 23 items passed, 7965 s

From its timing reports: setup +5.3 ps at SS in func mode
(``xlt_gst_req_ready`` to ``u_msi_check.xlt_gst_req_data[4]_reg``) and
+25.9 ps in shift mode; hold +4.4 ps at SS and +6.8 ps at FF, both on
``xlt_fsr_valid`` to ``u_ingress.fsr_seen_reg`` (the flow read +7.3 ps at
SS on it); worst slew 0.302 ns at SS, on ``u_lookup.ctx_walk_device_id[20]_reg/D``.
Static IR drop read 1.54% on VDD and 1.87% on VSS.
The bench's workload run gave the same figures as before: 6 cycles from
header to context, 11 to the interrupt-file write, 3 on the feedthrough,
1.000 headers and writes per cycle, and 20.84 cycles per MRIF update with 8
tracker entries.

The project's scripts were run beside the sign-off command on the same
database, with the commands that ``make signoff`` runs after it (``make -k
x-reset scan-shift scan-shift-fault targets targets-fault
X_RESET_NETLIST=build/flow/1_synth.v``). ``x-reset`` passed on the RTL and
the synthesized netlist (7,414 checks each), ``scan-shift`` shifted all 12
chains (26,737 flops, 289 s) and ``scan-shift-fault`` caught its swap, tie
and lockup faults, and ``targets`` held utilization, outline and SLVT
share with every bus at its stations, and ``targets-fault`` caught its
utilization, outline, SLVT and station damages. The make exited with 0.

Not checked
-----------

The sign-off command's run had not ended when this record was written, and
the landing stops it, so run 28 has no verdict. Its routing, levels, goals
and faults checks did not end (routing was on its tiles after 2 h 15 min), and ``runs/signoff.csv`` was
not rewritten. A run of some of those
checks with ``--only`` and an output folder of its own, started beside it,
did not end either. The clocks check passed, but its figures were not read
before this was written; 48.9 ps of clock-pin slew at TT is the flow's
reading. Run 28's build stays in the clone,
so the next whole run needs only ``make signoff`` there (every stage is up
to date), about 2.5 h at the pace seen here.
