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

Final database
--------------

The final extraction of the rerouted database lost 37.6 ps of setup against
the ECO's figure before its route::

   Corner slow final: setup wns -28.8 tns -405.6, hold wns 19.6 tns 0.0
   Corner fast final: setup wns 138.9 tns 0.0, hold wns 6.5 tns 0.0

Every failing endpoint is fed by the input port ``xlt_gst_req_ready`` (350 ps
budget inside the block) and reaches ``u_msi_check.xlt_gst_req_data`` through
a hold buffer (``hold13032``, 78 ps) on the port's fanout, into registers
whose clock arrives 58 ps before the mean. The ECO stage sized for setup and
padded hold on the routed parasitics, then routed every signal net again,
and nothing timed the new wires before the final stage. Hold, the clock-pin
slew at TT (51.7 ps, run 14: 66.5 ps) and shift mode (run 14: -15.6 ps at the
register port's crossing) were met.

Sign-off run
------------

The sign-off command ran from 00:35 to 02:45 at d247b64, with the pending
list of that commit. Its verdict::

   SIGNOFF OPEN iommu_ctx_msi (not signed off): 26 passed; open: slack, electrical, faults; not applicable: frozen, antenna, rebuilt, levels, record

   OPEN  slack        fail setup/func/SS: -0.029655 ns (at least 0), xlt_gst_req_ready to u_msi_check.xlt_gst_req_data[3]_reg/D; 33 of 55018 endpoints miss, by 0.4332 ns in all
   OPEN  electrical   fail slew/func/SS: 29 pins over; worst u_ingress.fsr_port_data[1]_reg/SE 0.3468 ns (at most 0.32)
   OPEN  faults       10 of 11 items passed
   PASS  lock         2 of 2 items passed
   PASS  gatesim      24 of 24 items passed

.. list-table::
   :header-rows: 1

   * - Check
     - Run 14
     - Run 16
     - Limit
   * - slack, setup at SS
     - -54.4 ps func (86 endpoints), -15.6 ps shift
     - -29.7 ps func (33 endpoints, 0.43 ns in all), shift met
     - 0
   * - slack, hold at FF
     - -12.3 ps (19 endpoints)
     - met
     - 0
   * - electrical, slew
     - 363 pins at SS (worst 0.440 ns)
     - 29 scan-enable pins at SS and TT, 33 at FF (worst 0.367 ns)
     - 0.32 ns
   * - clocks, clock-pin slew at TT
     - 66.5 ps
     - 51.7 ps
     - 60 ps
   * - ir
     - 1.871%
     - 1.87% (13.1 mV)
     - 2%
   * - power on the workload
     - 95.5 mW
     - 95.4 mW
     -
   * - gatesim
     - 11 of 22 items failed
     - 24 of 24 passed
     -
   * - lock
     - not applicable
     - passed
     -
   * - utilization (``make targets``)
     - 47.03%
     - 47.38%
     - 45% to 47%

``faults`` confirmed ten of the eleven planted faults. The utilization fault
cannot be confirmed, because the clean database misses utilization itself.
The project's own scripts then ran on the same clone: ``x-reset`` passed on
the RTL and the synthesized netlist, ``scan-shift`` shifted all 12 chains and
caught its three faults, ``targets`` missed only utilization, and
``targets-fault`` caught its damages. ``runs/signoff.csv`` holds the 21
figures that this run recorded.

Hand-off
--------

``make handoff RUN=16`` built the views from the final database. Its check
passed on the pins and sides and failed on every output arc of the Liberty
models, by 8.4 to 12.0 ps at SS and 4.6 to 5.5 ps at FF, because the models
counted the ports' 4 fF load on top of the level above's. The views are now
written without ``set_load`` (d84e7ce); see the last section for the check
on the views built again.

Not run
-------

The Requirements' figures that rest on the SRAMs' typical-only timing are
estimates. A global-route scale below 1.30, the ECO's timing of its own
reroute, and the scan-enable slew repair are the next changes and have not
run.

Views built again
-----------------

At 9603445 (d84e7ce's views, the clone's only local change being the
``runs/signoff.csv`` that the sign-off recorded, hence the manifest's
``-dirty``), ``make views``, ``make handoff RUN=16`` and ``make
handoff-check`` on run 16's final database gave::

   HANDOFF-PASS pins: the LEF's 1529 signal pins are the netlist's ports, with their directions, and it has supply pins
   HANDOFF-PASS sides: every signal pin on its planned side and layer of the 410.238 x 166.59 um outline
   HANDOFF-PASS arcs slow: 44 arcs of the model within 2.0 ps of the block
   HANDOFF-PASS arcs fast: 44 arcs of the model within 2.0 ps of the block

``make handoff-check-fault`` caught the LEF without ``xlt_ctx_data[100]`` and
the arcs of ``agg_hdr_data[53]`` scaled by 1.2 (on the views of d247b64).
