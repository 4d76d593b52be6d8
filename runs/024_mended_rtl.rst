Runs 24 and 25: the flow on the mended RTL
==========================================

The RTL was changed after run 23 to mend seven defects: a replay choice that
could stop the block, a merged MRIF update that lost a notice, MSIs of one
device and one MSI PTE that could leave out of arrival order, an INVAL
acknowledged while older interrupt-file writes still waited for fabric
credits, fabric responses taken for tags that were not outstanding, a
register read cut by a core reset, and reserved table bits that were not
checked. Each has a regression test in the testbench that fails on the RTL
of run 23 and passes now (Testbench checks). Two further changes close hangs
that the order mend itself opened (a first-stage MSI waiting behind an older
write of its device that needs a candidate entry held by such MSIs); the
fsr run holds three directed cases of that shape.

The mended RTL is 3% larger at synthesis, and no flow setting was changed.

Run 24: global route of the first mended RTL
--------------------------------------------

Run 24 is ``make grt NUM_THREADS=8`` in a clone (``trial``) at 8747c15, the
RTL with the first four mends and before the two hang mends, to see what
the mends cost before the whole run. Synthesis gave 106,913 cells (26,144 um2
with the macros) against 104,802 at run 23; the scan flops grew to 26,684.
Global route after repair read::

   Corner slow after global-route repair: setup wns -11.2 tns -100.9, hold wns 27.3 tns 0.0
   Corner fast after global-route repair: setup wns 128.7 tns 0.0, hold wns 10.0 tns 0.0
   Port hold: 113 delay cells on 152 port paths, 47 left short of the margin

Timing is as at run 22's global route (-13.1 ps, +10.0 ps), so the walker's
wider reserved-bit checks and the miss buffer's new terms did not reach the
worst paths. Utilization is the cost: 47.42% of the core at global route
(20,235 um2 of cells with taps, 10,999 um2 of macros), where run 23 ended at
46.98% after its ECO. The bar is 47%.

Run 25: make signoff at c80267e
-------------------------------

Run 25 is ``make signoff NUM_THREADS=8`` in a fresh clone (``rel14``) at
c80267e, the whole mended RTL, with an empty build folder and an empty HOME,
started at 06:32. Synthesis gave 107,956 cells (26,269 um2 with the macros)
and 26,737 scan flops. The clock tree and global route read::

   Corner slow after repair: setup wns -4.0 tns -12.0, hold wns 19.1 tns 0.0      (clock tree)
   Corner fast after repair: setup wns 109.2 tns 0.0, hold wns 6.4 tns 0.0
   Corner slow after setup repair: setup wns 11.0 tns 0.0                         (global route)
   Port hold: 74 delay cells on 68 port paths, 8 left short of the margin
   Corner slow after global-route repair: setup wns -13.6 tns -298.9, hold wns 20.6 tns 0.0
   Corner fast after global-route repair: setup wns 117.6 tns 0.0, hold wns 6.6 tns 0.0

The worst hold at FF is again a west-edge header bit into the ingress's
slot register (``agg_hdr_data[75]`` to ``u_ingress.slot_data[75]_reg``, 6.6
ps), the path that the ECO repaired in run 23. Setup is as at run 22
(-13.1 ps). Utilization at global route is 47.66% (20,394 um2 of cells with
taps in 131,888 instances, 10,999 um2 of macros), 0.66 points over the bar,
against 47.42% in run 24; the ECO will add its repair cells.

Detailed routing started at 07:55. Its first pass ended with 67,559
violations after 63 minutes, and the run was stopped in the second pass.
Record "Run 25: make signoff on the mended RTL" continues it from this
build, from detailed routing on.

Front-end checks
----------------

``make function`` (the sign-off command's lock, design, bench, coverage and
mutants checks) passed in a clone at c80267e and again at f64f038, which adds
one walks case for mutant 31. At f64f038: coverage 99.3% of lines and 99.2% of
branches, mutants 27 of 30 and 19 of 20 (survivors 24, 25, 28 and 90), and
the bench figures unchanged (6 and 11 cycles, 1.000 and 1.000 per cycle,
20.84 cycles per MRIF update with 8 entries, 3 cycles of feedthrough). The
twelve runs take 17 s, but the bench's C++ compile at -O1 took 56 minutes,
so the check took 68 minutes in all.
