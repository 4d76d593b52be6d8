Run 16: closure run, make signoff from a clone beside the project
=================================================================

Run 16 is a clone of the project beside its own folder, so that the sign-off
command finds the lock. It was taken through the flow on 8 threads as the
commits came in: synthesis at f7311ab, floorplan to the clock tree at
99df021, global route, detailed route and the ECO stage at f1828dc (where
synthesis ran again for the assertions' new disable conditions and wrote the
same netlist, so nothing after it was rebuilt), the final stage and the views
at 6211a5b. No flow file differs between f1828dc and the sign-off commit,
so ``make signoff`` there rebuilds nothing. Run 15, the ECO with the full
reroute on run 14's database, was cut off when its machine was shut down and
left no figures.

Changes against run 14
----------------------

* North pins placed by the floorplan script, one every seven M5 tracks, by
  port name and bit 0 at the west end (f3d2683).
* Repair at global route on M2 to M7 at 1.30 times the platform's
  capacitance, with a 10 ps setup margin (30 before), a 10% slew and
  capacitance margin, and a second hold pass on global-route parasitics with
  15 ps more hold at the SRAM clock pins (99df021, b2925f5).
* Detailed route starts within 60 ps of setup at global route (f1828dc).
* The ECO stage routes every signal net again after its repair (f4ca573,
  first run here).

Flow
----

Stage times on 8 threads: synthesis 4 minutes, floorplan and placement 9,
clock tree 10, global route 22 (two hold passes), detailed route 62 (52 in
the router, peak 27.4 GB), ECO 62 (its route 49 minutes, peak 28.0 GB,
0 markers).

::

   Corner slow at global route: setup wns -160.2 tns -51671.9, hold wns 0.4 tns 0.0
   [INFO RSZ-0034] Found 701 slew violations.
   [INFO RSZ-0038] Inserted 1323 buffers in 688 nets.
   [INFO RSZ-0051] Resized 1815 instances: 867 up, 0 up match, 0 down, 948 VT
   Corner slow after global-route repair: setup wns -52.1 tns -922.8, hold wns 17.9 tns 0.0
   Corner fast after global-route repair: setup wns 109.5 tns 0.0, hold wns 0.7 tns 0.0
   Detailed route: 0 violations, 0 nets with antenna violations
   Corner slow routed: setup wns -3.2 tns -3.4, hold wns 1.6 tns 0.0
   Corner fast routed: setup wns 138.2 tns 0.0, hold wns -10.3 tns -41.4
   ECO: 241 cells added, 242 nets to route again
   ECO: wires of 118651 routed signal nets removed
   ECO: detailed route left 0 violations

Global route used 20.96% of its resources with no overflow. The routed and
extracted database read 49 ps better than global route on the scaled
capacitance. The comparison of the two is in the record of the global-route
correlation. The ECO sized two cells for setup (+8.8 ps after) and met hold
with the 10 ps margin.
