Integration notes
=================

``iommu_ctx_msi`` sits in the I/O complex strip between the root-port
aggregator (west), the two-stage translation block (north) and the coherent
fabric stop (east), with the register port, scan and clocks on the south edge.
These notes are for IOMMU assembly and the translation team. What is seen at
each port is in the Interface specification, and the floorplan, grid and
constraints are derived in the design specification.

The block is not signed off. Its layout is routed (run 9) with the misses
that the README lists. Every figure below names the run that made it, and
what has not been built is said so.

North-edge pin order
--------------------

The translation block abuts our north edge, so its pins must follow our north
order. The order is produced by the floorplan step (``make floorplan``), which
writes ``build/flow/north_pin_order.txt`` from the placed pins. Each line gives
the pin's centre in um from the die's west edge, its layer (M5 or M7) and the
port name, from west to east. The file is a build output and is not kept in the
repository.

The groups from west to east are ``xlt_fsr_*``, ``xlt_ctx_*``, the G-stage pair
(``xlt_gst_req_*``, ``xlt_gst_rsp_*``) and ``xlt_ft_*``, with the spans given in the
design specification, section Floorplan. Between the context group and the
G-stage pair about 90 um of the edge carry no pins. Inside a group the pin
placer chooses the order, so it is not the bit order and it can change whenever
the netlist or the floorplan changes. The translation team should therefore take
the file from the floorplan that is frozen for hand-off, not from an earlier
build. No such frozen floorplan exists yet.

Reset domains
-------------

.. list-table::
   :header-rows: 1

   * - Domain
     - Pin
     - Shared with
     - Takes effect and ends
   * - core
     - ``rst_n``
     - the translation block
     - three ``clk`` cycles after the pin falls and after it rises
   * - management
     - ``mgmt_rst_n``
     - the register-port master
     - two ``mgmt_clk`` cycles after the pin falls and after it rises
   * - none
     - (feedthrough)
     -
     - the three feedthrough registers have no reset

The translation block must be in our core reset domain. A core reset empties
our side of the north channels (the candidate table, the partly sent G-stage
requests, the context store), and the translation block must empty its side at
the same time: the headers it holds for candidate indexes, the first-stage
results it owes and the first beat of a G-stage request. Our north valids and
readies are 0 during the reset, and ``xlt_gst_rsp_ready`` is 0 for one more cycle
after it. The feedthrough keeps running through the reset, with its valid known
three cycles after ``xlt_ft_valid`` is.

Both clocks must run while their reset is asserted, because the flops reset
synchronously, and each reset must be held for at least 4 cycles of its own
clock. The fabric stop is not reset with us (below).

Fabric figures the block relies on
----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - What depends on it
   * - request credits after the fabric's own reset
     - 16
     - The fabric port restarts from 16 credits after every core reset, so the stop must have room for 16 requests at that point.
   * - longest answer to a read or atomic
     - 400 cycles
     - The restart period after a core reset, in which responses and credit returns are dropped, must be longer.
   * - restart period after a core reset
     - 512 cycles
     - The stop must have answered every request from before our reset, and returned every credit, within it.
   * - atomic round trip for the MRIF rate
     - 150 cycles
     - The rate of one MRIF update per (150 + 20) / ``MRIF_TRACKER_ENTRIES`` cycles.

Responses have no ready, and a response with a tag that the block did not send
is dropped. Posted writes (interrupt-file writes and notices) have tag 0 and
are never answered.

Hand-off views
--------------

The views are built from the routed database by ``make final`` and ``make
views`` into ``build/flow`` and ``build/flow/views``. The Liberty models are
written one corner a session, because with both corners loaded the fast model
took the slow clock-to-output, and from a copy of the functional constraints
without ``set_driving_cell``, which the model would otherwise count into every
arc. In run 9 the clock-to-output of ``xlt_ctx_valid`` at the smallest load is
666 ps in the slow model and 395 ps in the fast one, counted from the clock
port.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - State (run 9)
   * - GDS
     - ``6_final.gds``
     - built, with fill; three M4 spacing markers left by the router
   * - DEF and database
     - ``6_final.def``, ``6_final.odb``
     - built
   * - netlist
     - ``6_final.v``
     - built, with scan, the clock tree and repair buffers
   * - SPEF
     - ``6_final.spef``
     - built, one extraction for both corners
   * - LEF abstract
     - ``views/iommu_ctx_msi.lef``
     - built
   * - Liberty timing model
     - ``views/iommu_ctx_msi_slow.lib``, ``views/iommu_ctx_msi_fast.lib``
     - built, functional mode
   * - SDC
     - ``views/iommu_ctx_msi.sdc``
     - built, functional mode at the mean clock arrival of run 9's tree

The block is not signed off, so these views carry its timing misses (listed in
the README). They are for floorplanning and early timing at the assembly, not
for hand-off.

Bus plan
--------

Every bus over 64 bits has a fixed latency set in the RTL, and the floorplan
places its ends. The Bus plan document gives each bus with its edges, its
stations, the route length and layers per bit and the worst stage slack, read
from the routed database by ``make bus-plan``. In run 9 every bus has exactly
its planned stations. The least stage slack is 40.5 ps, on the first-stage
result from the north pins into its port register.
