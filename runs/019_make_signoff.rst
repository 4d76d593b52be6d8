Run 19: closing run from a fresh clone, SIGNOFF PASS
====================================================

Run 19 is ``make signoff NUM_THREADS=8`` in a fresh clone of the project at
222919e, beside the project's own folder, with an empty build folder (a link
to a new folder under /var/cache). Every stage from synthesis ran in this
clone, at one commit, with no resume: the first whole run with the ECO
swaps' hold step (5472087) and slew step (a454aec). It started at 18:13 and
the sign-off command ended at 23:55.

Flow
----

Synthesis, floorplan, placement and the clock tree gave run 18's figures.
Global route after repair read the same worst slack, with a total 0.3 ps
apart (-47.7 against -48.0 ps), so the placed databases are not identical
byte for byte; that was not looked into::

   Scan: chains stitched again by clock leaf, 3986 leaf changes in 12 chains (1750 between leaves of one driver), 18 buffers left without loads removed
   Corner slow after repair: setup wns 3.0 tns 0.0, hold wns 13.1 tns 0.0
   Corner fast after repair: setup wns 115.1 tns 0.0, hold wns 0.6 tns 0.0
   [INFO RSZ-0038] Inserted 677 buffers in 371 nets.
   Corner slow after global-route repair: setup wns -13.1 tns -47.7, hold wns 20.9 tns 0.0
   Corner fast after global-route repair: setup wns 126.3 tns 0.0, hold wns -3.3 tns -3.3

Detailed route took 59 minutes on 8 threads (router peak 27.3 GB; for the
first 45 minutes of the run a CI check and, later, a 3-thread probe ran
beside it) and left no violation. The ECO::

   Corner slow routed: setup wns -37.1 tns -673.7, hold wns -8.6 tns -8.6
   Corner fast routed: setup wns 144.3 tns 0.0, hold wns -8.3 tns -83.0
   ECO: 104 slew and capacitance violations on extracted wires
   [INFO RSZ-0038] Inserted 150 buffers in 104 nets.
   [INFO RSZ-0051] Resized 235 instances: 92 up, 0 up match, 0 down, 143 VT
   [INFO RSZ-0032] Inserted 2 hold buffers.
   ECO: 337 cells added, 769 nets to route again
   ECO: detailed route left 0 violations
   Corner slow rerouted: setup wns -67.9 tns -1230.0, hold wns 17.9 tns 0.0
   Corner fast rerouted: setup wns 120.5 tns 0.0, hold wns -0.6 tns -0.6
   ECO: 4 slew and capacitance violations on the rerouted wires
   ECO: 205 threshold swaps in 49 rounds
   ECO: hold u_mrif_tracker.b_device_id\[1\]_reg from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, endpoint hold -0.6 to 10.5 ps, setup floor 5.6 ps
   ECO: 1 threshold swaps for hold
   ECO: slew u_ingress.u_miss_buffer.g_payload\[13\].entry_data\[136\]_reg from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, 4 to 1 pins over, hold floor 5.8 ps, setup floor 5.6 ps
   ECO: slew _139140_ from OA21x2_ASAP7_75t_R to OA21x2_ASAP7_75t_L, 1 to 0 pins over, hold floor 5.8 ps, setup floor 5.6 ps
   ECO: 2 threshold swaps for slew, 0 pins over the slew limit and 0 over the capacitance limit left
   Corner slow final: setup wns 5.6 tns 0.0, hold wns 17.9 tns 0.0
   Corner fast final: setup wns 140.4 tns 0.0, hold wns 5.8 tns 0.0

The ECO's full reroute took 61 minutes (router peak 27.3 GB). The hold step
took the same MRIF tracker flop as in run 18, and the slew step found the
same miss-buffer scan flop; the second slew swap differs from run 18's trial,
since the rerouted wires differ.

Sign-off run
------------

The sign-off command ran from 21:37 to 23:55 at 222919e, with the pending
list of that commit (the first-stage MSI latency row only, a project key).
Its verdict::

   SIGNOFF PASS iommu_ctx_msi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   PASS  slack        36 of 36 items passed
         setup/func/SS 0.005563 ns, u_ingress.u_miss_buffer.valid[8]_reg/QN to u_ingress.grant_relookup_reg/D
         setup/shift/SS 0.056537 ns, u_reg_port.u_mgmt.mgmt_addr[2]_reg/QN to u_reg_port.u_core.ddtp_ppn[34]_reg/D
         hold/func/FF 0.007397 ns, u_mrif_tracker.pick_onehot[5]_reg/QN to u_mrif_tracker.g_entry[5].operand_q[14]_reg/SI
   PASS  electrical   13 of 13 items passed
         slew/func/SS 0 pins over; worst _139537_/C 0.3181 ns (at most 0.32)
   PASS  clocks       16 of 16 items passed
         slew/func/TT 49.206 ps (at most 60); port_skew/func/SS/clk 0.028944 ns (at most 0.05)
   PASS  faults       11 of 11 items passed

The project's own scripts then ran on the same clone: ``x-reset`` passed on
the RTL and the synthesized netlist, ``scan-shift`` shifted all 12 chains
and caught its three faults (swap, tie, lockup), ``targets`` held
utilization (46.86%), outline and SLVT share (8.09% of the cells, 4.51% of
their area) and found every bus at its planned stations (least stage slack
14.4 ps on the first-stage results; 4.9 ps on the device-context read with
coupling counted twice, an estimate), and
``targets-fault`` caught its four damages (utilization, outline, SLVT
share, a feedthrough station). ``make signoff`` exited with 0 after 5 h
55 min (peak resident set 28.0 GB, from ``/usr/bin/time -v``). The figures the command recorded are in
``runs/signoff.csv``, copied from the clone.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Run 18
     - Run 19
     - Limit
   * - verdict
     - SIGNOFF FAIL (electrical)
     - SIGNOFF PASS
     -
   * - slack, setup at SS
     - +5.2 ps func, +66.2 ps shift
     - +5.6 ps func, +56.5 ps shift
     - 0
   * - slack, hold at FF
     - +7.4 ps
     - +7.4 ps
     - 0
   * - electrical, slew at SS
     - 4 pins over (worst 0.327 ns)
     - none over (worst 0.318 ns)
     - 0.32 ns
   * - clocks, clock-pin slew at TT
     - 48.5 ps
     - 49.2 ps
     - 60 ps
   * - clocks, port register skew at SS
     - 29.8 ps
     - 28.9 ps
     - 50 ps
   * - ir
     - 1.87% (13.1 mV)
     - 1.87% (13.1 mV)
     - 2%
   * - power on the workload
     - 95.3 mW
     - 95.3 mW
     -
   * - gatesim
     - 24 of 24
     - 24 of 24
     -
   * - faults
     - 11 of 11
     - 11 of 11
     -
   * - utilization (``make targets``)
     - 46.87%
     - 46.86%
     - 45% to 47%
   * - cells in the final database
     - 127,500 with 8,391 taps
     - 127,493 with 8,391 taps
     -
   * - threshold swaps after the reroute
     - 207 setup, 1 hold (slew step not yet in the flow)
     - 205 setup, 1 hold, 2 slew
     -

Margins
-------

The run passes with little to spare: setup +5.6 ps at SS, hold +7.4 ps at
FF and the worst slew 0.318 ns against 0.32 ns. The swaps' guards (setup 5 ps,
hold 1 ps) set those floors. Setup still rests on 205 threshold swaps after
the full reroute, which read -67.9 ps; the cause of the routed loss against
global route is in the record "Run 18: global route against the extracted
database, again".

Not run
-------

``make handoff RUN=19`` and ``make handoff-check`` were not run on this
build, and the Bus plan document was not generated again from it (it is
still run 18's).
No layout picture of this run was drawn; the README's picture is run 18's.
