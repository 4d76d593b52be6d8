Integration notes
=================

``iommu_ctx_msi`` sits in the I/O complex strip between the root-port
aggregator (west), the two-stage translation block (north) and the coherent
fabric stop (east), with the register port, scan and clocks on the south edge.
These notes are for IOMMU assembly and the translation team. What is seen at
each port is in the Interface specification, and the floorplan, grid and
constraints are derived in the design specification.

The block is not signed off, and its layout stops at placement. Every figure
below names the run that made it, and what has not been built is said so.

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

The Makefile builds synthesis, floorplan and placement today. The hand-off
views will be Makefile targets built from the routed database, and none of
them is built yet.

.. list-table::
   :header-rows: 1

   * - View
     - For
     - State
   * - GDS
     - IOMMU assembly
     - not built yet: needs routing and fill
   * - LEF abstract
     - IOMMU assembly, the translation team
     - not built yet: needs the frozen floorplan and pins
   * - Liberty timing model
     - IOMMU assembly
     - not built yet: needs the routed, extracted block
   * - netlist
     - IOMMU assembly
     - not built yet for hand-off; the synthesized netlist of the placement flow is before scan stitching and repair
   * - SPEF
     - IOMMU assembly
     - not built yet: needs routing
   * - SDC
     - IOMMU assembly
     - the block's constraints exist for both modes (``func`` and ``shift``, in the block's flow directory); the hand-off copy is not built yet

Bus plan
--------

Every bus over 64 bits has a fixed latency set in the RTL, and the floorplan
places its ends. The route length, the layers and the worst stage slack come
from the routed database, which does not exist yet, so those columns are not
measured yet. Placement in run 1 had no routing, and its timing was taken
before the timing fixes that followed it.

.. list-table::
   :header-rows: 1

   * - Bus
     - Width
     - From, to
     - Stations
     - Route length
     - Layers
     - Worst stage slack
   * - header (``agg_hdr_data``)
     - 148
     - west pins to the slot register
     - slot register (one 2:1 mux in front)
     - not measured yet
     - not measured yet
     - not measured yet
   * - first-stage result (``xlt_fsr_data``, 53 bits used)
     - 128
     - north pins (west end) to the ingress
     - port register, then the slot register
     - not measured yet
     - not measured yet
     - not measured yet
   * - context (``xlt_ctx_data``)
     - 320
     - context store output register to north pins
     - output register
     - not measured yet
     - not measured yet
     - not measured yet
   * - DC read
     - 256
     - DC data row to the station register, then to the context store
     - station register (edge 4)
     - not measured yet
     - not measured yet
     - not measured yet
   * - PC read
     - 128
     - PC data to the station register, then to the context store
     - station register (edge 4)
     - not measured yet
     - not measured yet
     - not measured yet
   * - device context to the walker (``ctx_walk_dc``, 94 bits kept)
     - 256
     - station register to the walker's request register at the east end
     - none between
     - not measured yet
     - not measured yet
     - not measured yet
   * - MSI PTE read
     - 128
     - PTE data to the PTE register, then to the fabric port request register
     - PTE register (edge 9)
     - not measured yet
     - not measured yet
     - not measured yet
   * - interrupt-file write (``msi_write_req``)
     - 128
     - PTE register to the MSI write FIFO or the request register
     - none between
     - not measured yet
     - not measured yet
     - not measured yet
   * - fabric request (``fab_req_data``)
     - 128
     - request register to east pins
     - output register
     - not measured yet
     - not measured yet
     - not measured yet
   * - fabric response (``fab_rsp_data``)
     - 256
     - east pins to the walker
     - response register, then the walker's response register (128 bits selected)
     - not measured yet
     - not measured yet
     - not measured yet
   * - fill data
     - 256 (244 used)
     - walker fill buffers (east) to the fill station in the ingress (west)
     - fill station register
     - not measured yet
     - not measured yet
     - not measured yet
   * - fill station
     - 256
     - fill station to the DC (256), PC (128) and MSI PTE (128) write ports
     - none between
     - not measured yet
     - not measured yet
     - not measured yet
   * - feedthrough (``xlt_ft_data`` to ``fab_ft_data``)
     - 112
     - north pins (east end) to east pins (north end)
     - 3 registers, exactly
     - not measured yet
     - not measured yet
     - not measured yet

Two of these deserve a look as soon as a routed database exists. The fill data
run the length of the die from the walker to the ingress in one cycle, and the
device context to the walker crosses from above the DC data to the east end in
one cycle. Neither is on a latency bound, so a station can be added to either
if the routed slack asks for one.
