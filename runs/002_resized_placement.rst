Run 2: timing fixes and a core sized for the measured cells
============================================================

The RTL of commit addf16f (north port registers, a reset distribution register
per unit, registered tag compares, walker response register, fabric-port holding
registers, ``MRIF_TRACKER_ENTRIES`` = 8), before the ingress and reset-stage edits of
commit d9b459f, on a core sized from run 1's placed cell area: 18,374 um2 of standard cells plus
about 5% for the clock tree and hold repair gives 19,300 um2 of routed cells,
and with 10,999 um2 of macros at 46% a core of 65,868 um2 (405.9 x 162.3 um).
``make place FLOW_BUILD=build/run2 NUM_THREADS=6``.

::

   100919 2.53E+04 cells
   Design area 28545 um^2 43% utilization.
   Vt mix: 104957 cells, LVT 29089, RVT 66572, SLVT 9296 (8.9%, limit 32%)
   wns max -185.84
   tns max -52714.27
   worst slack min 12.88

The floorplan check passed (utilization 43.3% in the predicted band of 39.3% to
47.0%, keep-outs, orientations, pin edges, 12 chains of 2,136 flops), and
``signoff run --early`` on the placed database passed lock, placement (taps),
sdc, constrained and exceptions.

.. list-table::
   :header-rows: 1

   * - Path group
     - Run 1 (ps)
     - Run 2 (ps)
     - Cause, and the fix that follows
   * - north inputs to their first registers
     - -578
     - -186 (``xlt_ctx_ready`` to the context store)
     - The context ready fans out to a 320-bit hold mux. Fix: two output registers and a select flop, so the ready reaches only a few flops.
   * - reset tree
     - -439
     - -180
     - Synthesis merged the eleven inferred distribution flops into one. Fix: the distribution flop is a kit cell, and each unit has one for every group of about 800 reset flops; flops that need no reset lose it.
   * - DC hit way to the edge-4 decisions
     - -128
     - -170
     - Decisions computed after the way mux. Fix: decide at edge 3 what depends only on hit, miss, header and order state.
   * - walker response capture
     - -120
     - -172
     - Select path into the response register. Fix: shorter select.
   * - station to context store
     - -29
     - -141
     - The window compare decides the push. Fix: precompute the push decision.
   * - interrupt-file number
     - -112
     - met
     - Now split around edge 5.

TNS fell from -1,681 ns to -52.7 ns. The DC-hit and station paths grew because
the larger core spreads the lookup logic over the DC data row.
