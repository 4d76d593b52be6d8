Run 3: second round of RTL fixes and setup repair at placement
==============================================================

RTL of commit e3bf4bd (two context output registers, early hit decisions, reset
distribution by group) on run 2's floorplan. ``make place
FLOW_BUILD=build/run3 NUM_THREADS=8`` ran twice: first with the placement stage
as in run 2, then, after ``repair_timing -setup`` was added between
``repair_design`` and detailed placement, from the placement stage only.

Without setup repair the remaining violations were few and local::

   tns max -2573.34
   wns max -188.13

.. list-table::
   :header-rows: 1

   * - Path group
     - Worst slack (ps)
     - Endpoints
   * - ``u_msi_pte_cache.s6_msi`` to ``s7_match`` (an AND5x1 chain driving a long wire)
     - -188
     - 1
   * - ``u_ingress.grant_replay`` to ``slot_data``
     - -100
     - 20
   * - ``u_ingress.xlt_fsr_ready`` flop to its pin (650 ps output budget)
     - -86
     - 1
   * - ``u_ingress.grant_replay_index`` to the ready registers
     - -82
     - 4
   * - register-port crossing, management to core side
     - -46
     - 7
   * - context store output registers to ``xlt_ctx_data``
     - -20
     - 32

TNS fell from -52.7 ns (run 2) to -2.6 ns: the reset tree, the context ready
and the edge-4 decisions are gone from the list. ``repair_timing`` then fixed
all 69 endpoints with 29 resized cells and one buffer::

   Iter | Resized | Inserted |    WNS   |   EnTNS  | Viol
      0 |       0 |        0 | -187.408 | -2543.9  |   69
  final |      29 |        1 |    0.271 |     0.0  |    0

and after detailed placement::

   tns max -0.11
   wns max -0.11
   worst slack min 12.72
   Design area 28550 um^2 43% utilization.
   Vt mix: 104597 cells, LVT 29329, RVT 65967, SLVT 9301 (8.9%, limit 32%)

Placed setup timing at the slow corner is now within 1 ps of the period, with
ideal clocks. The clock tree, hold repair at both corners and routing will move
it; they are not built yet.
