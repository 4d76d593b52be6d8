Run 5: placement after the ordering and reset-gating fixes
==========================================================

RTL of commit e5b5aa9: MSIs that use the MSI PTE of an older waiting MSI join
behind it (a 16-entry compare of the 44-bit PTE address at edge 7), and the
ready and valid outputs are ANDed with each unit's reset flop.
``make place FLOW_BUILD=build/run5 NUM_THREADS=6``::

   tns max -50.73
   wns max -50.73
   worst slack min 12.67
   Design area 28813 um^2 44% utilization.
   Vt mix: 106816 cells, LVT 29213, RVT 68424, SLVT 9179 (8.6%, limit 32%)

The new PTE-address compare met timing. The one failing path was new: the
ingress's unit reset flop, placed among its 128 loads, drives the AND in front of
the ``xlt_fsr_ready`` pin, whose output budget leaves 350 ps::

   -50.7      1  u_ingress.u_reset_stage -> xlt_fsr_ready

Fix (commit 43701ec): the two readies take a reset flop of their own, which the
placer puts by the pins. Not yet re-run.
