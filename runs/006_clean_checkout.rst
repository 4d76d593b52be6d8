Run 6: the test command on a clean checkout
===========================================

``bash .ci/run`` on a fresh clone of commit 43701ec with an empty ``HOME`` (the
CI's steps, run here at low priority beside other jobs). It ran the sign-off
command's lock, design, bench, mutants and goals checks, then the flow through
placement from an empty build folder, ``signoff run --early`` on the placed
database, the floorplan check and its fault target.

Function checks::

   PASS  bench        14 of 14 items passed, 704 s
   OPEN  mutants      1 of 2 items passed, 1050 s
           fail all: 60 % (at least 85), 18 of 30 caught (2 others proved equivalent)
   PASS  goals        7 of 7 items passed, 0 s
   figures: bench_hit_headers_per_cycle=1 bench_ctx_latency_cycles=6 bench_msi_writes_per_cycle=1
            bench_msi_latency_cycles=11 bench_mrif_cycles_per_update=20.8 bench_mrif_tracker_entries=8
            bench_ft_latency_cycles=3 mrif_entry_cycles_per_update=166.4

The mutant shortfall stands in ``signoff/pending``, so the run ends OPEN, not
FAIL. Synthesis gave 102,798 cells, 94,690 of them logic cells (buffers, ties
and macros left out), with 25,793 flops. Placement::

   tns max -1.16
   wns max -1.16
   worst slack min 12.88
   Design area 28827 um^2 44% utilization.
   Vt mix: 106954 cells, LVT 29404, RVT 68312, SLVT 9238 (8.6%, limit 32%)

The separate reset flop for the readies removed run 5's -50.7 ps path. Placed
setup slack at the slow corner, with ideal clocks, is within 2 ps of the period.

The picture in README is this run's placement: the 18 macros along the south
edge in data-flow order, the standard cells packed toward the middle at the
placement density of 0.56, and the corners left empty. Run 4's global route of
run 3's similar placement used 18.5% of the routing resources with no overflow,
so the packing has not caused congestion there.
