Run 11: one make signoff from a clean checkout
==============================================

Run 11 is the first ``make signoff NUM_THREADS=8`` on a fresh clone, at
37d3819, into the clone's own ``build/``. It rebuilt the synthesis that keeps
every flop (5ebd528) and took it through the flow to GDS, the ECO stage with
repair, the hand-off views, the sign-off command with ``--record`` and the
project's own scripts. Three changes were new against run 9: one tie cell for
each load, two rows between stacked macros, and a false path in the shift
constraints for the register port's crossings.

Flow
----

Stage times on 8 threads: synthesis 4 minutes, floorplan 1, placement 5,
clock tree 10, global route 8, detailed route 58 (peak 23.8 GB), extraction
and ECO 41 (the ECO's detailed route 25 minutes at 27.7 GB), final stage and
GDS 9, views 5. The sign-off command started 2 hours 25 minutes after the
clone.

::

   Design area 29200 um^2 44% utilization.                                   (placement)
   Clock balance: clk round 5, 2431 leaves, mean arrival 487.7 ps, 12 registers more than 20 ps early and 2342 late, 0 early leaves
   Port registers: 467 on clk, 0 more than 20 ps early and 0 late against the mean of 487.7 ps
   Corner slow after repair: setup wns -15.6 tns -70.8, hold wns 7.9 tns 0.0   (clock tree)
   Corner slow after global-route repair: setup wns -11.6 tns -46.1, hold wns 8.8 tns 0.0
   Corner fast after global-route repair: setup wns 130.9 tns 0.0, hold wns -1.5 tns -3.2
   Detailed route: 0 violations, 0 nets with antenna violations
   Corner slow routed: setup wns -84.5 tns -2541.7, hold wns 4.4 tns 0.0
   Corner fast routed: setup wns 133.0 tns 0.0, hold wns -5.9 tns -68.5
   ECO: 23 cells added, 0 nets to route again
   ECO: detailed route left 0 violations
   Corner slow final: setup wns -34.8 tns -173.6, hold wns 9.4 tns 0.0
   Corner fast final: setup wns 133.1 tns 0.0, hold wns -4.9 tns -8.7

Global route had no overflow (19.6% of the resources used). The router left
no marker, so the gap between stacked macros cleared run 9's three markers at
the SRAM read-data pins. The tie change gave 333 tie cells in place of two.

The worst path after extraction is again the miss buffer's clock-gate enable
from the walker's key (``u_walker.out_key[26]_reg`` into
``g_payload[1].u_state_gate.u_icg/ENA``). At global route it had +9.7 ps, and
on extracted wires its data path was 46 ps slower: the key fans out through
four levels of buffers with ten loads each, and the gate's clock arrives 137
ps ahead of the launching register. The ECO's sizing took the block from
-84.5 to -34.8 ps, and its incremental route again reported no net to route
again while it routed the 23 new cells without a marker.

Sign-off run
------------

The sign-off command ran from 01:10 and passed size, design, structure,
equiv, bench, coverage and mutants. Its ``rtl`` check proved the RTL against
the synthesized netlist, and failed only because run 9's pending row for it
was still listed. ``gatesim`` passed every final-netlist run and failed the
synthesized netlist from its first random start (``fabric request with
reserved bit 63 set`` at cycle 1), the power-on case that the bench now leaves
unscored until the first core reset has taken hold.

The run then stalled in its shift-mode timing at TT: after 94 minutes of one
thread the timer was still reading clock arrivals. The shift constraints of
37d3819 named every scan flop's D pin (25,793) with ``-through`` in two
exceptions from each clock, which multiplied the path tags. The remaining
corners, IR, DRC and routing checks had not started, and the session had no
room for the two more hours they needed, so the run was stopped and no
verdict was reached. The exceptions now name the 299 D pins of the register
port's crossing registers with ``-to`` (6583cdc), and the shift-mode timing of
this database then takes seconds.

Run 12 trial: changes after run 11
----------------------------------

Three flow changes came from run 11's reports and were taken from the
floorplan to global route on run 11's synthesis (4 threads):

- The clock tree had left some leaf buffers up to 60 um from their
  registers, which put up to 81 ps of slew on 140 clock pins at TT (placement
  estimate, limit 60). The tree stage now moves every leaf buffer that lies
  more than 15 um from its registers' centroid onto it (143 buffers), which
  left none over 60 ps (worst 51 ps) at the same slack after repair.
- Global-route repair aims at +30 ps of setup, since the clock-gate enable
  path lost 46 ps between global route and extraction. That path then read
  +77.7 ps at global route (+9.7 ps in run 11).
- The power grid was rebuilt for IR drop (M8 and M9 straps of 1.77 um at
  5.556 um with every bump on a crossing of its own net, M7 straps every
  2.688 um, core M5 at 5.4 um, wider M5 straps over the SRAMs). An OpenROAD
  model of the grid that reproduces run 9's sign-off figures (14.06% and
  14.91% against 14.08% and 14.92%) reads 1.55% on VDD and 1.87% on VSS on
  this floorplan, against 12.85% and 11.83% with the old grid. The margin on
  VSS is thin: its bumps at y = 50 um sit on the top edge of the SRAM row.

::

   Total         10422203       2208246           21.19%             0 /  0 /  0
   Corner slow after global-route repair: setup wns -12.2 tns -72.8, hold wns 10.9 tns 0.0
   Corner fast after global-route repair: setup wns 134.2 tns 0.0, hold wns -1.0 tns -1.3

Global route has no overflow with the denser grid. Detailed routing, the rule
deck and the sign-off IR check have not been run on it, so the wider M8 and M9
straps, the wider M5 straps and their vias are untried against the rules.

Checks run on run 11's database after the stop
----------------------------------------------

The timing, clock, electrical, layout and rule checks then ran on run 11's
database from 6583cdc, whose shift constraints differ from 37d3819's only in
the crossing exceptions (``signoff run --only ... -D build=...``), and the
gate-level check ran with the corrected bench. The project's own scripts ran
on the same database and netlists. IR, power, grid, macros and record were not
run on this database.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - gatesim (bench of 6fbcb02)
     - pass, 22 of 22 items
   * - crossings, corners, parasitics
     - pass
   * - drc
     - no marker in the 143 of 714 windows drawn (fails only for run 9's pending row)
   * - slack
     - setup -34.8 ps at SS (16 endpoints, -0.17 ns), hold -4.9 ps at FF (2 endpoints), in both modes
   * - electrical
     - 312 pins over the slew limit at SS, worst 0.409 ns against 0.32
   * - clocks
     - not finished: the command's constraint audits and routing tiles ran one at a time after the timing corners, and the session ended first
   * - routing
     - not finished, as above; the router and the ECO's route reported no marker
   * - constrained, sdc, exceptions
     - not finished on this database, as above; the early run on the run 12 trial's placement passed all three with these constraints
   * - ``make targets``
     - utilization 47.02% (bar 45% to 47%, missed), outline 2.501:1, SLVT 7.92%, every bus at its planned stations (least slack 53.1 ps)
   * - ``make scan-shift``, ``make x-reset``
     - all 12 chains shift; no control output unknown after reset

Against run 9, setup improved from -83.7 to -34.8 ps and hold from -29.3 to
-4.9 ps, the shift-mode hold misses at the synchronizers are gone, the worst
slew fell from 14 ns to 0.41 ns, and the M4 markers at the SRAM read-data pins
are gone.

Later checks on this database
-----------------------------

Two more checks were run on run 11's database with ``signoff run --only``.
``routing`` passed every item but the stale pending row (899 s): no open,
short or router marker. ``clocks`` (from 6583cdc, 4041 s) passed port-register
skew at every corner and failed clock-pin slew at TT in both modes, 70.0 ps
against 60 on 51 of 26,547 register clock pins, the worst at
``u_msi_check.g_entry[0].pattern_q[20]_reg/CLK``. An OpenROAD report of the
same database at TT gave the same 51 pins and 70.0 ps, and one at SS gave the
electrical check's 312 slew pins and 0.409 ns.
