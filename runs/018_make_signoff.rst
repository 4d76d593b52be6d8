Run 18: closure run from a clean clone, scan chains in the clock tree's order
=============================================================================

Run 18 is ``make signoff NUM_THREADS=8`` in a fresh clone of the project
beside its own folder, with an empty build folder (a link to a new folder
under /var/cache), started at 8bfc6b2. Every stage from synthesis ran in this
clone. It is the first run to sign-off with the scan chains walked in the
clock tree's depth-first order after leaf balancing and the global-route
repair at 1.10 times the platform's capacitance (8e09b29), which the run 18
trial had judged at global route only.

The first pass stopped after the views, when the sign-off command had just
started, because the final database missed hold at FF by 0.1 ps (below). The
hold step was added to the ECO's swaps (5472087), the clone was brought to
that commit with ``git pull``, and ``make signoff`` went on from the swaps:
the flow's content digests kept every stage up to the ECO's rerouted
database, whose inputs had not changed.

Flow, first pass at 8bfc6b2
---------------------------

The stages to global route gave the trial's figures exactly (same inputs,
8 threads instead of 4)::

   Scan: chains stitched again by clock leaf, 3986 leaf changes in 12 chains (1750 between leaves of one driver), 18 buffers left without loads removed
   Corner slow after repair: setup wns 3.0 tns 0.0, hold wns 13.1 tns 0.0
   Corner fast after repair: setup wns 115.1 tns 0.0, hold wns 0.6 tns 0.0
   Corner slow at global route: setup wns -61.3 tns -9221.5, hold wns -4.9 tns -4.9
   [INFO RSZ-0038] Inserted 677 buffers in 371 nets.
   Corner slow after global-route repair: setup wns -13.1 tns -48.0, hold wns 20.9 tns 0.0
   Corner fast after global-route repair: setup wns 126.3 tns 0.0, hold wns -3.3 tns -3.3

Detailed route took 46 minutes on 8 threads (router peak 27.1 GB) and left
no violation. The ECO::

   Corner slow routed: setup wns -33.8 tns -597.6, hold wns -8.3 tns -8.3
   Corner fast routed: setup wns 146.1 tns 0.0, hold wns -7.9 tns -73.9
   ECO: 105 slew and capacitance violations on extracted wires
   [INFO RSZ-0038] Inserted 148 buffers in 104 nets.
   [INFO RSZ-0051] Resized 211 instances: 86 up, 0 up match, 0 down, 125 VT
   [INFO RSZ-0032] Inserted 4 hold buffers.
   ECO: 343 cells added, 759 nets to route again
   ECO: detailed route left 0 violations
   Corner slow rerouted: setup wns -72.8 tns -1212.4, hold wns 20.2 tns 0.0
   Corner fast rerouted: setup wns 118.0 tns 0.0, hold wns -0.1 tns -0.1
   ECO: 207 threshold swaps in 51 rounds
   Corner slow after threshold swaps: setup wns 5.2 tns 0.0, hold wns 20.2 tns 0.0
   Corner fast after threshold swaps: setup wns 141.4 tns 0.0, hold wns -0.1 tns -0.1

The ECO's full reroute took 47 minutes (router peak 26.8 GB). Against run
17, the routed database read -33.8 ps against -3.2 (global route -13.1 in
both), and the rerouted one -72.8 ps against -29.5. The worst rerouted paths
are again port paths: from ``xlt_ctx_ready`` into the context store's valid
bits, through two hold buffers from the tree stage (``hold9682`` drives
6.8 fF with a 119 ps slew, 119 ps of delay), and from ``xlt_gst_req_ready``
into the MSI check's second-stage request registers. The swaps took setup to
+5.2 ps.

Hold at FF was -0.1 ps on one path, already in the rerouted database before
any swap::

   u_mrif_tracker.b_device_id[1]_reg/CLK (SDFHx1_ASAP7_75t_L)   clock 236.5
   _143478_/Y (INVx1_ASAP7_75t_R)
   u_mrif_tracker.g_entry[3].device_id_q[1]_reg/D               clock 316.9
   -0.1   slack (VIOLATED)

A flop-to-flop path through one inverter with 80 ps of clock skew between
its flops. The swaps' hold pass only took back its own swaps, and its
search for a path's cells by name missed every instance whose name holds
brackets, so it could not touch the launching flop.

Change (5472087)
----------------

After the setup swaps, the worst hold path takes a threshold one step slower
on one cell, the data path's cells first and then the launching flop, kept
only if the path's hold slack improves and setup at every corner stays at
least at the smaller of the 5 ps swap margin and its figure before; to
1 ps. The path's cells are now found by the database's own instance of each
timer cell. Tried first on a copy of the rerouted database: the same 207
setup swaps, then the launching flop LVT to RVT, hold at FF -0.1 to +7.4 ps,
setup at SS unchanged.

Flow, second pass at 5472087
----------------------------

``make signoff`` went on at 13:14 from the swaps' extraction::

   Corner slow rerouted: setup wns -72.8 tns -1212.4, hold wns 20.2 tns 0.0
   Corner fast rerouted: setup wns 118.0 tns 0.0, hold wns -0.1 tns -0.1
   ECO: 207 threshold swaps in 51 rounds
   ECO: hold u_mrif_tracker.b_device_id\[1\]_reg from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, endpoint hold -0.1 to 11.0 ps, setup floor 5.2 ps
   ECO: 1 threshold swaps for hold
   Corner slow final: setup wns 5.2 tns 0.0, hold wns 20.2 tns 0.0
   Corner fast final: setup wns 141.4 tns 0.0, hold wns 7.4 tns 0.0

Sign-off run
------------

The sign-off command ran from 13:29 to 15:29 at 5472087, with the pending
list of that commit (faults and utilization rows removed, since ``make
targets`` by hand on the first pass's final database read 46.87%). Its
verdict::

   SIGNOFF FAIL iommu_ctx_msi (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, record

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 4 pins over; worst u_ingress.u_miss_buffer.g_payload[13].entry_data[25]_reg/SI 0.3266 ns (at most 0.32), _120799_/A 0.3222 ns (at most 0.32)
         fail slew/shift/SS: 4 pins over (the same pins)
   PASS  slack        36 of 36 items passed
         setup/func/SS 0.005193 ns, u_walker.out_key[43]_reg/QN to u_ingress.u_miss_buffer.g_payload[7].u_state_gate.u_icg/ENA
         hold/func/FF 0.007361 ns, u_mrif_tracker.pick_onehot[5]_reg/QN to u_mrif_tracker.g_entry[5].operand_q[14]_reg/SI
   PASS  faults       11 of 11 items passed

``faults`` now confirms all eleven planted faults, the utilization fault
among them, since the clean database meets utilization. The project's own
scripts then ran on the same clone: ``x-reset`` passed on the RTL and the
synthesized netlist, ``scan-shift`` shifted all 12 chains in the new order
and caught its three faults, ``targets`` held utilization (46.87%), outline
and SLVT share and found every bus at its planned stations, and
``targets-fault`` caught its four damages.

Cause of the slew miss
----------------------

A probe on the final database with its SPEF at both corners, ``scan_en``
free, read the four pins on two nets::

   _020302_  driver u_ingress.u_miss_buffer.g_payload[13].entry_data[136]_reg/QN (SDFHx1_ASAP7_75t_L), wire 23.95 fF
             loads _137244_/A (INVx1) and u_ingress.u_miss_buffer.g_payload[13].entry_data[25]_reg/SI, about 97 um away
   _014963_  driver u_msi_check.p5_wdata[3]_reg/QN (SDFHx1_ASAP7_75t_L), wire 23.34 fF
             loads _120799_/A (INVx1), about 105 um away, and u_msi_check.p5_wdata[10]_reg/SI

Each is an x1 flop driving about 100 um of wire. The ECO's slew repair with
its 10% margin ran on the first route's wires and found these nets within
the limit; its full reroute made them longer, and the swaps after it read no
slew. The ECO's swaps now take slew too (a454aec): the driver of a pin over
the limit takes the next faster threshold, kept only if pins leave the
violators, hold stays at least at 1 ps or its figure before and setup at
least at 5 ps or its figure before.

Check of the change
-------------------

The changed swap step ran on a copy of run 18's build (from the rerouted
database on), followed by the final stage and the views, and then
``signoff run --only electrical,slack`` on that build, in a folder of its
own::

   ECO: 4 slew and capacitance violations on the rerouted wires
   ECO: slew u_ingress.u_miss_buffer.g_payload\[13\].entry_data\[136\]_reg from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, 4 to 1 pins over, hold floor 7.4 ps, setup floor 5.2 ps
   ECO: slew u_msi_check.p5_wdata\[3\]_reg from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, 1 to 0 pins over, hold floor 7.4 ps, setup floor 5.2 ps
   ECO: 2 threshold swaps for slew, 0 pins over the slew limit and 0 over the capacitance limit left
   Corner slow final: setup wns 5.2 tns 0.0, hold wns 20.2 tns 0.0
   Corner fast final: setup wns 141.4 tns 0.0, hold wns 7.4 tns 0.0

The sign-off's electrical and slack checks on that build (``signoff run
--only electrical,slack``, 29 minutes)::

   PASS  electrical   13 of 13 items passed
         slew/func/SS 0 pins over; worst _153745_/B2 0.3115 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   SIGNOFF PARTIAL iommu_ctx_msi (not signed off): 2 passed; not run: lock, design, ...

Setup at SS 0.005193 ns and hold at FF 0.007361 ns, as in the whole run.
No other check ran on that build.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Run 17
     - Run 18
     - Limit
   * - slack, setup at SS
     - +5.6 ps func, +100.2 ps shift
     - +5.2 ps func, +66.2 ps shift
     - 0
   * - slack, hold at FF
     - +8.6 ps
     - +7.4 ps
     - 0
   * - electrical, slew at SS
     - none over (worst 0.286 ns)
     - 4 pins over (worst 0.327 ns)
     - 0.32 ns
   * - clocks, clock-pin slew at TT
     - 51.9 ps
     - 48.5 ps
     - 60 ps
   * - clocks, port register skew at SS
     - 27.3 ps
     - 29.8 ps
     - 50 ps
   * - ir
     - 1.87% (13.1 mV)
     - 1.87% (13.1 mV)
     - 2%
   * - power on the workload
     - 95.4 mW
     - 95.3 mW
     -
   * - gatesim
     - 24 of 24
     - 24 of 24
     -
   * - faults
     - 10 of 11
     - 11 of 11
     -
   * - utilization (``make targets``)
     - 47.38%
     - 46.87%
     - 45% to 47%
   * - cells in the final database
     - 130,967 with 8,391 taps
     - 127,500 with 8,391 taps
     -
   * - ECO hold buffers
     - 252
     - 4
     -
   * - threshold swaps after the reroute
     - 57
     - 207 for setup, 1 for hold
     -

Hand-off
--------

``make handoff RUN=18`` built the views from the final database, and
``make handoff-check`` passed (pins, sides, 44 arcs per corner within
2 ps). The Bus plan document was generated again from this database: every
bus at its planned stations, least stage slack 12.6 ps (first-stage
results) and 7.7 ps with coupling counted twice (an estimate).

Not run
-------

The whole ``make signoff`` was not run with the slew swaps (a454aec); only
the swap step, the final stage, the views and the sign-off's electrical and
slack checks ran on a copy of this run's build. The first pass's sign-off command was stopped a few minutes after it
started; no figure of it is used. ``make signoff`` took 2 h 33 min from the
resume at the swaps to the end of the scripts (peak resident set 21.7 GB in
that part), and exited with 2 because the sign-off failed. The ECO's peak memory was not measured as a
whole (the router's own figure is 26.8 GB).
