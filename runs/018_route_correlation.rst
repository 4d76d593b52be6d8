Run 18: global route against the extracted database, again
==========================================================

Run 18 read -13.1 ps of setup at SS after the global-route repair (signal
capacitance scaled by 1.10) and -33.8 ps on the routed, extracted database
before the ECO, where run 17 (global-route scale 1.30) had lost only 3.2 ps
past the same -13.1 ps. The study of run 16 (see its record "Run 16: global
route against the extracted database") was repeated on run 18's own
databases, with the same probe: the 60 worst setup paths of ``5_route.odb``
with ``5_route.spef`` (SS, func mode, the sign-off's constraints), the first
20 of them in the core clock's group, and the same start and end points timed
on ``5_grt.odb`` routed globally again with the flow's layer adjustments,
once at the platform's capacitance and once scaled by 1.10, all in OpenROAD
on 3 threads. The probe scripts are not part of the project; they ran on a
copy of run 18's build.

Results
-------

::

   routed and extracted          wns -33.8 ps   tns -597.9 ps
   global route, RC x 1.10       wns -15.1 ps   tns  -84.1 ps
   global route, platform RC     wns  -9.7 ps   tns  -19.3 ps

.. list-table:: The 20 worst core-clock paths, routed against global route
   :header-rows: 1

   * - Figure
     - Routed and extracted
     - Global route, RC x 1.10
     - Global route, platform RC
   * - Slack of the 20 paths
     - -33.8 to -14.2 ps
     - +0.3 to +20.8 ps
     - +26.7 to +49.6 ps
   * - Data path, routed minus global route
     -
     - +9.2 to +61.4 ps, mean +29.2
     - +36.2 to +87.3 ps, mean +55.6
   * - Capacitance of the 46 stages that drive 20 fF or more (routed)
     - 1,361.7 fF
     - 1,229.6 fF (routed +10.7%)
     - 1,144.9 fF (routed +18.9%)
   * - Capacitance of the other 236 stages
     - 1,176.6 fF
     - 1,137.2 fF (routed +3.5%)
     - 1,056.9 fF (routed +11.3%)

On run 16's database the platform's capacitance came within 6% of the
extracted one. On run 18's it falls 11% short overall and 19% short on the
heavily loaded nets, and even the scale of 1.10 leaves those 11% short. The
heavy nets are a sixth of the stages and carry over a third of the delay
that the routed database adds (207 of 584 ps over the 20 paths at the scale
of 1.10).

The worst path, ``u_walker.request_ctx_key[7]_reg`` to
``u_walker.staged_ctx_duplicate_reg``, reads +5.4 ps at global route with
the scale and -33.8 ps routed. Its data path is 44 ps slower routed, and
39 ps of that is in a chain of four BUFx2 (SLVT) of the key's fanout, each
driving eight to ten loads::

   stage            cell                 cap fF (routed / grt x1.10)   slew ps        delay ps
   _109713_/Y       BUFx2_ASAP7_75t_SL   33.6 / 30.8                   190.6 / 174.0   78.7 /  76.3
   _168379_/Y       BUFx2_ASAP7_75t_SL   36.8 / 32.0                   206.6 / 179.7  141.5 / 125.3
   _168380_/Y       BUFx2_ASAP7_75t_SL   31.9 / 28.1                   178.4 / 155.8  121.7 / 112.5
   _168381_/Y       BUFx2_ASAP7_75t_SL   37.4 / 33.3                   208.9 / 184.8  116.8 / 105.9

The walker's output key into the miss buffer's clock-gate enables (11 of the
20 paths) loses in the same way: from ``u_walker.out_key[33]_reg``, 13.8
and 17.9 ps of its 45.7 ps at a BUFx4 and a BUFx3 that drive 24 to 33 fF. The clock arrivals at global
route are 1 to 18 ps later than routed, at launch and capture alike; net of
the two, they give the global-route figure from 4.5 ps less to 9.5 ps more
slack than routed (the most on the lookup's paths into the miss buffer's
fault bits).

Cause
-----

Read from the figures above, not tested by a run: the scale of 1.30 (runs 16
and 17) made the global-route repair buffer more of the long nets (run 16:
1,323 buffers in 688 nets, run 18: 677 in 371); at 1.10 it leaves BUFx2 to BUFx4 cells on
nets of 25 to 37 fF with 150 to 210 ps of slew, on the steep part of their
delay tables, and those nets carry 10.7% more capacitance routed than the
estimate at 1.10 (the short nets 3.5%). A higher scale for every net also
costs area: run 17 at 1.30 ended at 47.38% utilization and run 18 at 1.10 at
46.87%, with the scan order changed as well.

Not done
--------

No run has tried a remedy. Candidates, none run: a scale that follows the
net's length (global route's estimate for nets over some 50 um scaled more
than short ones), a tighter slew margin for the global-route repair on
nets driven by cells of x4 and below, or a fanout bound on the walker's key
registers. Run 18 and the closing run meet setup by the ECO's threshold
swaps after the full reroute instead (207 cells in run 18).
