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
