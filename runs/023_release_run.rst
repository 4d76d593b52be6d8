Run 23: make signoff from a fresh clone at 421fd00
=================================================

Run 23 is ``make signoff NUM_THREADS=8`` in a fresh clone of the project
(``rel13``, beside the project's own folder) with an empty build folder (a
link to a new folder under /var/cache) and an empty HOME.

How it ran
----------

The clone was made at e7bb9ba and ``make signoff`` started at 14:46.
Synthesis to global route ran in it from the empty build (14:46 to 15:44).
While detailed routing ran, the port-budget study below found that the
flow's sessions with both corners loaded time input and output ports a few
ps away from the sign-off command, which loads one corner at a time. Its fix
(421fd00) changes only the ECO and final stages' scripts and their make
lists. The run was stopped 28 minutes into detailed routing, the clone was
moved to 421fd00, and ``make signoff NUM_THREADS=8`` was started again at
16:12: by their digests, synthesis to global route were up to date, and
detailed routing started from its beginning (the flow deletes a stage's
database when the stage starts). Every stage's inputs are therefore those of
421fd00. Between the two starts, a dry run (``make -n signoff``) ran the
sign-off command on the unfinished build, since the target's recipe lines
call make; it ended in SIGNOFF FAIL on the missing layout and wrote
``runs/signoff.csv`` in the clone, which was restored from the commit
before the second start.

Synthesis to global route repeat
--------------------------------

``1_synth.v``, ``3_place.odb``, ``4_cts.odb`` and ``5_grt.odb`` of this
clone are byte-identical (md5) to those of clone detC in run 22, a third
clone with another folder name::

   4ea6383e8b3d9199e68945b3130607fb  1_synth.v   (rel13 and detC)
   26f68b4fccddcdad96fed0f1d95d9437  3_place.odb (rel13, detC and determinism_b)
   147ea7ec86294dba38eef8a82caa9456  4_cts.odb   (rel13 and detC)
   10580dd17f765359d5b8f340837b0d1e  5_grt.odb   (rel13 and detC)

Global route after repair read run 22's figures::

   Corner slow after global-route repair: setup wns -13.1 tns -66.0, hold wns 22.2 tns 0.0
   Corner fast after global-route repair: setup wns 130.0 tns 0.0, hold wns 10.0 tns 0.0

Port budgets with one corner and with two
-----------------------------------------

The constraints give each port its delay against the register clock pin
nearest the mean clock arrival (``at_mean_arrival``). With one corner loaded
that is the pin nearest that corner's mean; with both loaded, the pin whose
larger distance from the two means is least. On run 21's final database
(clone detA, 6_final.odb and its SPEF), three sessions read::

   slow and fast: chosen clk, u_lookup.s4_data[107]_reg/CLK
                  Corner slow: setup wns 5.12 hold wns 26.40
                  Corner fast: setup wns 142.44 hold wns 9.79
   slow alone:    chosen clk, u_msi_check.g_entry[7].pattern_q[4]_reg/CLK
                  Corner slow: setup wns -0.41 hold wns 20.84
   fast alone:    Corner fast: setup wns 140.10 hold wns 7.41

The worst slow-corner path alone is the feedthrough's input stage (the
Bus plan document's check read -0.4 ps there, on one corner). So the flow's
ECO and final report, which load both corners, read setup 5.5 ps and hold
2.4 ps better on port paths than the sign-off command does. This is the
kind of miss that the release check of 1.2 showed at FF hold (-0.9 ps at
sign-off, -0.4 ps in the ECO's log).

The fix (``flow/lib/budgets.tcl``, sourced before the constraints in the ECO,
the threshold swaps and the final stage) wraps the timer's port-delay
commands: a delay set against a reference pin is moved by the difference
between that pin's arrival and that of the pin that a session of one corner
would choose, a ``-max`` delay by the slow corner's difference and a
``-min`` delay by the fast corner's. On the same database::

   Port budgets: clock clk, max delays against u_lookup.s4_data[107]_reg/CLK, which a session of corner slow alone replaces by u_msi_check.g_entry[7].pattern_q[4]_reg/CLK, -5.53 ps
   Port budgets: clock clk, min delays against u_lookup.s4_data[107]_reg/CLK, which a session of corner fast alone replaces by u_walker.u_queue.g_place[0].place_payload[23]_reg/CLK, +2.42 ps
   Corner slow: setup wns -0.41 hold wns 23.98
   Corner fast: setup wns 136.91 hold wns 7.41

Setup at SS and hold at FF now equal the sessions of one corner. Hold at SS
reads 23.98 ps against 20.84 ps alone, off by the difference of the two
shifts; the slow corner's hold has that much room in every run so far. With
one corner loaded the wrapper chooses the same pin as the constraints
(checked on the same database: shifts of 0.00 ps) and changes nothing.

Not changed: the clock-tree and global-route stages still time ports with
both corners' pin, so their port delay cells and setup repair are judged
5.5 ps (setup) and 2.4 ps (hold) off on port paths. Changing them would
have made the run start again from the clock tree.

ECO
---

The first routed database (detailed route 16:12 to 17:29 on 8 threads, no
violation) and the ECO's repair::

   Corner slow routed: setup wns -27.8 tns -121.6, hold wns 6.9 tns 0.0
   Corner fast routed: setup wns 142.7 tns 0.0, hold wns -4.5 tns -15.7
   ECO: 5 slew and capacitance violations on extracted wires
   [INFO RSZ-0038] Inserted 25 buffers in 25 nets.
   [INFO RSZ-0046] Found 140 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 118 hold buffers.
   ECO: 143 cells added, 144 nets to route again

In this database the two sessions' reference pins nearly agree (shifts of
0.00 ps at SS and -0.10 ps at FF). The hold misses are west-edge header
bits (``agg_hdr_data[57..66]``) into ``u_ingress.slot_data`` registers whose
capture clock arrives 39 ps after the reference pin; global route had read
+10.0 ps at FF. The incremental route stopped three times on a scan-enable
pin without access point (DRT-1231), each time another one beside the new
cells (``u_ingress.u_miss_buffer.g_payload[12].entry_data[32]_reg/SE``,
``u_walker.request_ctx_key[12]_reg/SE``, ``u_lookup.s4_dc[139]_reg/SE``);
each attempt clears that net's wires and runs the router again, about 20
minutes an attempt.

The fourth attempt routed with no violation (the ECO session 17:29 to
18:57, 1 h 28 min, three quarters of it in the four route attempts). The
threshold swaps, on a new extraction::

   Corner slow before swaps: setup wns -27.8 tns -107.8, hold wns 21.4 tns 0.0
   Corner fast before swaps: setup wns 142.7 tns 0.0, hold wns 10.0 tns 0.0
   ECO: 0 slew and capacitance violations before the swaps
   ECO: 143 threshold swaps in 24 rounds, 0 given back at the hold guard of 3.0 ps
   ECO: 0 threshold swaps for hold
   ECO: 0 threshold swaps for slew, 0 pins over the slew limit and 0 over the capacitance limit left
   Corner slow after slew swaps: setup wns 5.1 tns 0.0, hold wns 21.4 tns 0.0
   Corner fast after slew swaps: setup wns 142.7 tns 0.0, hold wns 10.0 tns 0.0

Final stage (fill, DEF, netlist, SPEF, GDS) and the views followed, and the
IR feed points matched the grid.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19 (release 1.2)
     - Run 21
     - Run 23
   * - Global route after repair, setup at SS / hold at FF
     - -13.1 / -3.3 ps
     - -40.1 / +14.7 ps
     - -13.1 / +10.0 ps
   * - First routed database, setup at SS
     - -37.1 ps, TNS -673.7 ps
     - -18.6 ps, TNS -220.0 ps
     - -27.8 ps, TNS -121.6 ps
   * - First routed database, hold
     - -8.6 ps SS, -8.3 ps FF
     - +15.4 ps SS, +4.2 ps FF
     - +6.9 ps SS, -4.5 ps FF (140 endpoints)
   * - Slew and capacitance violations, first routed database
     - 104
     - 6
     - 5
   * - Cells added by the ECO
     - 150 buffers, 2 hold buffers, 235 resized
     - 33
     - 25 buffers, 118 hold buffers, 1 resized
   * - Nets routed again by the ECO
     - every signal net
     - 32, and 2 cleared for pin access
     - 144, and 3 cleared for pin access
   * - Threshold swaps
     - 205 setup, 1 hold, 2 slew
     - 433 setup
     - 143 setup
   * - ECO result (flow, port budgets as with one corner from run 23)
     - setup +5.6 ps, hold +5.8 ps FF
     - setup +5.1 ps, hold +9.8 ps FF (two-corner budgets)
     - setup +5.1 ps, hold +10.0 ps FF, +21.4 ps SS, no slew miss

Project scripts on the final database
-------------------------------------

``make targets`` (run in the clone at 421fd00 on the final database)::

   TARGET-PASS utilization: 46.98% of the core, bar 45% to 47% (standard cells 19948 um2 in 128183 cells with 8391 taps, macros 10999 um2 in 18, core 65868 um2)
   TARGET-PASS slvt: 8.08% of the cells (9677 of 119792) and 4.52% of their area (890 of 19703 um2), bar 32% for each
   bus_plan: every bus has its planned stations
   BUS-XTALK first_stage_result: coupling 0.282 of the net capacitance, worst stage slack 5.0 ps with coupling counted twice (5.3 ps once)
   BUS-XTALK dc_read: coupling 0.596 of the net capacitance, worst stage slack 3.9 ps with coupling counted twice (181.3 ps once)
   BUS-XTALK feedthrough: coupling 0.159 of the net capacitance, worst stage slack 1.6 ps with coupling counted twice (5.4 ps once)

No bus goes negative with coupling counted twice, so no bus spacing was
changed. The least stage slack is 5.3 ps (first-stage results); the
feedthrough's input stage is at 5.4 ps. Utilization is 11 um2 under the
bar.

Sign-off command
----------------

The whole sign-off run would have taken about 2 h 20 min (run 19: 21:37 to
23:55) and ended after this work had to land, so ``make signoff`` was
stopped when its sign-off step began (19:18), and the timing group alone was
run on the same build::

   signoff run signoff/iommu_ctx_msi.toml -D build=build/flow --only timing --out build/signoff/run23_timing

   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed

From its reports: setup at SS +5.1 ps in both modes
(``u_ingress.u_miss_buffer.pending[11]_reg`` to
``u_ingress.result_ready_reg``; the first port path,
``xlt_fsr_data[2]`` into ``u_ingress.fsr_port_data[2]_reg``, +5.3 ps), and
hold at FF +10.0 ps (``u_lookup.u_context_store.data_a[113]_reg`` to
``data_a[124]_reg``). These equal the flow's final figures (+5.1 and
+10.0 ps), which the release check of 1.2 did not (port budgets, above).

The group's other checks (clocks, sdc, constrained, exceptions) had not
ended at 20:10, when this record was written, and are not judged here. The
drc, lvs, routing, ir, power, function and project checks, ``make
release RUN=23`` and the scan and reset simulations were not run on this
build.

Open
----

- Release 1.3 needs the whole run: ``make signoff`` and ``make release``
  from a fresh clone at one commit take about 6 h (flow 3 h 30 min with
  this ECO, sign-off 2 h 20 min, release 20 min).
- The first routed database misses hold at FF (-4.5 ps) and slew (5 pins):
  hold at FF loses 10 to 15 ps from global route to routing on port paths
  whose capture clock is late, against a 10 ps margin at global route, and
  raising the margin costs utilization, which is 11 um2 under its bar.
- The ECO's route attempts each stop on one scan-enable pin without access
  point beside the new cells; four attempts took about 65 minutes.
- The clock-tree and global-route stages still time ports with the pin of
  both corners.
