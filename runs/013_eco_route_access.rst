Run 13: make signoff on the denser grid, stopped in the ECO route
=================================================================

Run 13 is ``make signoff NUM_THREADS=8`` on a fresh clone at 8caa36f. It is
the first run with the leaf-buffer moves of the tree stage, the +30 ps
global-route margin, the ECO stage's slew repair and the power grid of
a01a641 (M8 and M9 straps of 1.77 um at 5.556 um). It reached the ECO stage's
detailed route and stopped there, so no sign-off check ran on its database.

Flow
----

Stage times on 8 threads: synthesis and floorplan 5 minutes, placement 5,
clock tree 11, global route 10, detailed route 72 (64 in the router, peak 27.4
GB, against 58 minutes on run 11's grid). Global route used 21.2% of the
resources with no overflow, and the router left no marker on the new grid.

::

   Port registers: 467 on clk, 0 more than 20 ps early and 0 late against the mean of 487.9 ps
   Corner slow after repair: setup wns -15.4 tns -68.7, hold wns 7.9 tns 0.0     (clock tree)
   Corner slow after global-route repair: setup wns -12.2 tns -74.8, hold wns 11.2 tns 0.0
   Corner fast after global-route repair: setup wns 134.2 tns 0.0, hold wns -1.0 tns -1.4
   Detailed route: 0 violations, 0 nets with antenna violations
   Corner slow routed: setup wns -59.2 tns -1056.1, hold wns 8.8 tns 0.0
   Corner fast routed: setup wns 134.9 tns 0.0, hold wns -11.9 tns -142.1
   [INFO RSZ-0038] Inserted 142 buffers in 101 nets.
   ECO: 166 cells added, 601 nets to route again

The ECO's slew repair buffered 101 nets, and its setup and hold repair
reached +0.2 ps and +2.2 ps before the route. The worst path at global route
was no longer the miss buffer's clock-gate enable but the G-stage request
ready (``xlt_gst_req_ready``, 650 ps of input delay) into
``u_msi_check.xlt_gst_req_data[*]_reg``, whose registers are clocked 77 ps
ahead of the mean and carry a hold buffer.

ECO route
---------

The ECO's detailed route stopped four minutes in::

   [ERROR DRT-1231] Pin u_lookup.s4_dc\[231\]_reg/SE does not have access point
   [ERROR DRT-1231] Pin u_walker.u_queue.g_place\[8\].place_key\[6\]_reg/SE does not have access point

Both pins sit on scan-enable nets that the repair had not touched, and their
nets kept their wires. The route now runs in an OpenROAD session of its own
(9a5236e), and each pin that it names loses its net's wires before the next
attempt. The second and third attempts each stopped on one more SE pin
(``g_place[14].place_payload[25]_reg/SE``, then
``response_entry_ppn_all[109]_reg/SE``, the third 7 minutes in), so the stage
failed after three attempts. Since every pin named was a scan flop's SE pin,
the stage now removes the wires of all 493 scan-enable nets before the first
attempt (97942b8), and the run was resumed from the ECO stage on the same
clone at that commit. Its earlier stages were not rebuilt, since their inputs
were unchanged. The resumed route's first attempt got further, through its
second iteration (20,713 then 2,148 violations), and stopped 25 minutes in on
a scan-in pin::

   [ERROR DRT-1231] Pin u_walker.u_queue.g_place\[8\].place_payload\[86\]_reg/SI does not have access point

Its net was cleared. The second attempt stopped on one more pin, and the third
routed with no marker. The flow then finished::

   ECO: detailed route left 0 violations
   Design area 30996 um^2 47% utilization.
   Corner slow final: setup wns -8.1 tns -19.9, hold wns 9.1 tns 0.0
   Corner fast final: setup wns 134.1 tns 0.0, hold wns -14.1 tns -65.0

These are the flow's own figures on its extraction. The sign-off command then
started on this database and, when this record was last written, had passed
size, structure, design, equiv, crossings, placement, bench, coverage,
mutants, rtl, grid, gatesim and power; its timing, clocks, electrical, IR,
routing and rule checks had not reported, and it had reached no verdict. Every pin named so far is a scan flop's SE or SI pin, so the
scan-in nets (the stitched chain wires) are the next candidates for clearing
with the scan-enable nets, at the cost of a longer route.

Not run
-------

The sign-off checks named above as not reported, the project's scan-shift,
x-reset and targets scripts on this database, and the record. An OpenROAD model of the sign-off's IR analysis (the
one that reproduced run 9's sign-off figures to 0.02 points, with run 9's
instance powers of 94.8 mW) reads 1.54% on VDD and 1.87% on VSS on run 13's
routed database, against 13.0% for the same model on run 11's database.
