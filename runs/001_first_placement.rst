Run 1: first synthesis and placement
====================================

The first complete RTL (commit 54ae6b5) was synthesized and placed by
``make place`` on the plan's floorplan (core 346 x 138 um, sized from the plan's
estimate of 11,000 um2 of routed cells), at 1.0 ns, slow corner, ideal clocks,
with timing-driven placement off.

Size
----

Synthesis gave 106,142 cells, of which 97,176 are logic cells (buffers, ties and
macros left out) and 26,703 are flip-flops::

   106142 2.61E+04 cells
   Chip area for module '\iommu_ctx_msi': 26064.274260

That is about twice the planned 50,000 cells. The flops alone are more than
half of the plan's cell budget. Per unit (generic Yosys cells and flops, each
unit synthesized alone): walker 38,966 / 7,373, miss buffer 19,611 / 3,909,
MRIF tracker at 16 entries 15,358 / 3,494, MSI check 10,422 / 3,464, lookup
8,219 / 3,465, fabric port 6,753 / 2,095. Most of these flops are the buffers
that the reservation loops need (context store 8 x 320 bits, MSI write FIFO
13 x 128, candidate table 16 entries, miss buffer 16 entries, 8 fill buffers
of 244 bits, a 24-place walk-request queue) and the tracker's entries.

Decision: ``MRIF_TRACKER_ENTRIES`` is set to 8, the value in 8 to 24 nearest the
planned cell count. At 8 entries the tracker's own bench gave 18.97 cycles per
update with a 150-cycle acknowledge, against the specification's 21.25.

Placement
---------

::

   Design area 29373 um^2 61% utilization.
   Vt mix: 110346 cells, LVT 30228, RVT 68564, SLVT 11554 (10.5%, limit 32%)
   wns max -577.97
   tns max -1681117.00
   worst slack min 12.40

Utilization is 61% against the 46% target, because the core was sized for the
plan's cell estimate. The worst setup paths, grouped by start and end unit:

.. list-table::
   :header-rows: 1

   * - Path group
     - Worst slack (ps)
     - Endpoints
     - Cause
   * - ``xlt_fsr_valid`` to the miss buffer
     - -578
     - 3,827
     - A north input (650 ps budget) decided the miss-buffer write in its own cycle
   * - core reset synchronizer to every unit
     - -439
     - about 600
     - One flop drove the synchronous reset of about 10,000 flops across the die
   * - ``u_reg_port`` reset-state crossing
     - -278
     - 1
     - The crossing's 1.0 ns bound included the whole reset tree
   * - MSI PTE tag macros to valid bits and miss decision
     - -352
     - 258
     - Tag compare and valid update in one cycle after the macro's 240 ps read
   * - ``xlt_gst_req_ready`` to the walker's beat and the verdict mux
     - -250
     - 141
     - Next beat chosen from the input ready in the same cycle
   * - PC tags to valid bits
     - -187
     - 209
     - As for the MSI PTE tags
   * - DC hit way to the edge-4 decisions
     - -128
     - 10
     - Decisions wait for the way mux
   * - walker response handling
     - -120
     - 326
     - Tag, doubleword select, checks and per-walk enables in one cycle
   * - interrupt-file number
     - -112
     - 58
     - Serial popcount gather over 38 bits

Fixes that followed: north inputs go straight into port registers; one reset
distribution register per unit (the core reset now takes three cycles); the tag
compares are registered before the valid bits are cleared (an invalidation now
clears them one cycle later, which the acknowledge covers); the G-stage request
port has an output register with a skid place; the cache victim is chosen from a
registered fill set. The DC-hit decisions, the interrupt-file number and the
walker's response path were left for the next round.
