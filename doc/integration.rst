Integration notes
=================

``iommu_ctx_msi`` is one flat hard block in the I/O complex strip. The
root-port aggregator lies to its west, the two-stage translation block abuts
its north edge, and the coherent fabric stop lies to its east. The register
port, scan and both clocks come in on the south edge. The die is 410.238 by
166.590 um, long side west to east, with a core of 405.918 by 162.270 um and a
margin of 2.16 um (8 rows) on every side. These notes are for the engineer who
places the block in the IOMMU assembly and for the translation team. What is
seen at each port is in the Interface specification, and the floorplan, grid
and constraints are derived in the design specification.

The README keeps the block's sign-off status. Every figure below names the
run that made it. Pin positions come from the floorplan database of run 16
(commit 99df021), and its placed database holds every north pin at the same
place.

Ports by edge
-------------

Every port budget is the part of the cycle that the neighbour takes outside
the block. It is given against the mean arrival of the clock at our registers,
so it does not change when our tree's insertion delay does. Every input is
driven by BUFx2 and every output sees 4 fF in our constraints, and the minimum
delay is 0 on every port. Spans are measured along the edge in run 16, from
the south edge on the west and east edges and from the west edge on the north
and south edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Span (um)
     - Budget, in and out
   * - west
     - ``agg_hdr_valid``, ``agg_hdr_ready``, ``agg_hdr_data[147:0]``
     - 150
     - M4
     - 73.5 to 87.8
     - 450 ps
   * - north
     - ``xlt_fsr_*``, ``xlt_ctx_*``, ``xlt_gst_req_*``, ``xlt_gst_rsp_*``, ``xlt_ft_*`` (section North-edge pin order)
     - 697
     - M5
     - 10.2 to 406.5
     - 650 ps
   * - east
     - ``fab_ft_valid``, ``fab_ft_data[111:0]``
     - 113
     - M4
     - 129.7 to 140.5
     - 400 ps
   * - east
     - ``fab_req_valid``, ``fab_req_data[127:0]``, ``fab_req_credit``
     - 130
     - M4
     - 87.3 to 99.7
     - 400 ps
   * - east
     - ``fab_rsp_valid``, ``fab_rsp_tag[7:0]``, ``fab_rsp_status[1:0]``, ``fab_rsp_data[255:0]``
     - 267
     - M4, M6
     - 68.0 to 87.2
     - 400 ps
   * - south
     - ``reg_req``, ``reg_write``, ``reg_addr[11:0]``, ``reg_wdata[63:0]``, ``reg_ack``, ``reg_rdata[63:0]``
     - 143
     - M5, M7
     - 2.0 to 42.2
     - 2 ns on ``mgmt_clk``
   * - south
     - ``mgmt_clk``, ``mgmt_rst_n``, ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``
     - 27
     - M5, M7
     - 3.6 to 42.1
     - 500 ps (``mgmt_rst_n`` and ``scan_in[11]`` on ``mgmt_clk``)
   * - south
     - ``clk``, ``rst_n``
     - 2
     - M5
     - 181.5 and 185.5
     - 500 ps on ``rst_n``

Only the north pins are placed by our own floorplan script. The pin placer
puts the other groups inside their regions (design specification, section
Pins) near the logic that uses them, so their spans can move when the netlist
changes. Take them from the abstract LEF of the hand-off, not from this table.
In scan shift every port has 4 ns of the 10 ns period on the tester side.

The feedthrough passes the translation block's 112-bit translated header from
``xlt_ft_*`` on the north edge to ``fab_ft_*`` on the east edge in exactly
three ``clk`` cycles. It has no handshake and no reset.

Clocks
------

``clk`` (1.0 ns) enters at 181.5 um on the south edge, through the pin channel
between the third and fourth device-context data SRAMs, and drives one tree
for the whole block. ``mgmt_clk`` (5.0 ns, asynchronous to ``clk``) enters at
40.4 um and clocks only the management side of the register port, under 100
flops in the south-west corner. In scan shift both clocks run at 10 ns from
one tester source. The Liberty model carries each clock's insertion delay
into the block, so the level above can balance its own tree against it and
keep the port budgets, which refer to our mean register arrival.

Resets
------

Both resets are active low, asynchronous at the pins and synchronized inside,
and the flops reset synchronously. Both clocks must therefore run while their
reset is asserted, and each reset must be held for at least 4 cycles of its own
clock. The edges at which the outputs settle after each pin changes are given
in the Interface specification, section Clocks and resets.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - At the ports during the reset
     - After it ends
   * - core, ``rst_n``
     - ``agg_hdr_ready``, ``xlt_fsr_ready``, ``xlt_gst_rsp_ready``, ``xlt_ctx_valid``, ``xlt_gst_req_valid`` and ``fab_req_valid`` are 0, and ``fab_rsp_valid`` and ``fab_req_credit`` are ignored. The feedthrough keeps running. A register access in progress completes without effect.
     - ``xlt_gst_rsp_ready`` stays 0 for one more cycle. For 512 cycles the fabric port sends nothing and ignores responses and credit returns, then starts again from 16 credits. Headers that hit are accepted meanwhile. The management side repeats the access that the reset cut short.
   * - management, ``mgmt_rst_n``
     - ``reg_ack`` is 0 and ``reg_req`` is ignored. Every port on ``clk`` goes on as before.
     - An access that the core side had started has completed there (an invalidation still takes effect), and its acknowledge is not given. The core starts no access until the management side is out of reset.

The translation block must share our core reset. A core reset empties our
side of the north channels (the first-stage candidates, partly sent G-stage
requests and the context store), so the translation block must empty its own
side in the same reset: the headers that it holds for candidate indexes, the
first-stage results that it owes and the first beat of a G-stage request. The
fabric stop is not reset with us, which is why the fabric port waits out its
longest response time before it counts credits again (section Fabric figures
below).

At power-on the outputs on ``clk`` are unknown until the first core reset has
reached them, and the neighbours must ignore them until then. ``rst_n`` must
also stay low until the management reset has reached the management side
(Interface specification, section Clocks and resets). After power-on either
reset may be applied alone.

Supplies and power grid
-----------------------

The block has one voltage domain with two supply pins, ``VDD`` and ``VSS``, both
on M9. Each pin is the set of that net's M9 straps, 1.77 um wide, one every
5.556 um (nine strap pairs in 50 um), running from 2.15 to 164.78 um across the
whole height of the die: 72 straps of ``VDD`` and 73 of ``VSS`` in run 16.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - every row
     - rails along the cell rows
   * - M5
     - 0.12
     - 5.4
     - straps from the rails up
   * - M5 over the macros
     - 0.312
     - 2.16
     - each macro's own straps, down to its M4 supply pins
   * - M6
     - 0.16
     - 5.4
     - straps
   * - M7
     - 0.544
     - 2.688
     - straps
   * - M8, M9
     - 1.77
     - 5.556
     - mesh that carries no signal, M9 being the supply pins

The grid is fed at points, not along whole straps. The bumps lie on a 50 um
array for each rail, ``VDD`` at (25, 25) um and every 50 um from there, and
``VSS`` offset by half a pitch in both directions, at (50, 50) um. Each bump
moves to the nearest M9 strap of its net, which gives 24 feed points for each
rail in 3 rows of 8. The points are kept in ``signoff/iommu_ctx_msi.sources.toml``,
written from the floorplan's grid by ``make power-sources`` and compared with
it by ``make power-sources-check``. The level above must deliver each supply
at these points. If its bumps land elsewhere, the block's drop must be
analysed again with the new points, since the drop depends on them.

The specification's limit on static IR drop is 2% per rail. In a hierarchy
the drops of the levels add, so the limit is shared out between them. The
block's 2% is its own share and is measured from the feed points, held at the
supply, to every cell and macro supply pin. The level above must keep the
drop from the package to our feed points within the chip's total limit less
our 2%. It should budget against our limit rather than our measured figure,
so that a change inside the block does not move its budget. Run 14 measured
1.546% on ``VDD`` and 1.871% on ``VSS`` (13.1 mV, worst at the device-context tag
SRAM ``u_dc_cache.u_tag0.u_ram``), at the workload's 95.5 mW. Of that power
74.0 mW is the SRAMs' read power from the specification's per-macro figures,
so both the power and the drop are estimates.

Macros
------

The 18 SRAM macros stand in one row along the south edge of the core, in
data-flow order from west to east. Every macro has its pins on one vertical
edge on M4. R0 faces them west, and MY faces them east. Positions are the
lower-left corners in run 16.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Orientation
     - Lower left (um)
     - Read power (mW)
   * - ``u_dc_cache.u_tag0.u_ram`` to ``u_tag3.u_ram``
     - fakeram7_64x21
     - R0
     - (50.166, 2.160), the others above it up to (50.166, 37.824)
     - 0.5 each
   * - ``u_dc_cache.u_data0.u_ram``
     - fakeram7_64x256
     - R0
     - (63.720, 2.160)
     - 2.0
   * - ``u_dc_cache.u_data1.u_ram``
     - fakeram7_64x256
     - R0
     - (104.976, 2.160)
     - 2.0
   * - ``u_dc_cache.u_data2.u_ram``
     - fakeram7_64x256
     - R0
     - (146.232, 2.160)
     - 2.0
   * - ``u_dc_cache.u_data3.u_ram``
     - fakeram7_64x256
     - R0
     - (187.488, 2.160)
     - 2.0
   * - ``u_pc_cache.u_tag0.u_ram``, ``u_data0.u_ram``, ``u_data1.u_ram``
     - fakeram7_128x64
     - R0
     - (228.744, 2.160), the others above it up to (228.744, 46.752)
     - 1.0 each
   * - ``u_pc_cache.u_tag1.u_ram``, ``u_data2.u_ram``, ``u_data3.u_ram``
     - fakeram7_128x64
     - R0
     - (253.476, 2.160), the others above it up to (253.476, 46.752)
     - 1.0 each
   * - ``u_msi_pte_cache.u_tag0.u_ram``, ``u_tag1.u_ram``
     - fakeram7_128x64
     - R0
     - (278.208, 2.160) and (278.208, 24.336)
     - 1.0 each
   * - ``u_msi_pte_cache.u_data.u_ram``
     - fakeram_256x128
     - MY
     - (294.948, 2.160)
     - 2.0
   * - ``u_mrif_queue.u_store.u_ram``
     - fakeregfile_64x64
     - MY
     - (319.680, 2.160)
     - 0.5

These are the kit's example memories. Their LEF is the kit's, their Liberty is
typical-only, and the project keeps its own behavioural models in ``sram/``.
The kit has no GDS for them, so the block's GDS holds each one as an empty
cell, and the memories' layout must be merged at the level where it exists.

Layers and keep-outs
--------------------

Signals inside the block are routed on M2 to M7, with cell pins on M1, and the
clock tree on M5 to M7. The grid uses M1, M2 and M5 to M9, and M8 and M9 carry
nothing else. The abstract LEF is written with ``-bloat_occupied_layers``, so
every layer that holds a shape of the block, M1 to M9, is one obstruction over
the whole outline. The level above therefore routes nothing across the block,
and it reaches the block only at the signal pins on the die edge and at the
M9 supply straps.

Inside the block no standard cell stands within 2 um of a macro, a pin channel
shut in between two macro columns takes only repair buffers, and no pin lies
within 2 um of a corner. The 2.16 um margin between the die edge and the core
holds no cell. The translation block abuts the north
edge with its pins meeting ours on M5 (next section).

North-edge pin order
--------------------

The translation block abuts our north edge, so its pins must meet ours. Our
floorplan script places every north pin itself, on M5, one pin every seven M5
tracks (0.336 um). Each pin is 0.024 um wide and reaches 0.192 um into the die
from the north edge, and its centre lies on an M5 track (0.012 um from the
die's west edge and every 0.048 um from there). The groups run from west to
east in the order below, each centred in its region and kept 2 um inside it.
Inside a group the ports run in order of name, and the bits of a bus run from
bit 0 at the west end to the top bit at the east end. A group therefore starts
with the data bus and ends with its ready and valid. The G-stage group holds
the request channel and then the response channel.

.. list-table::
   :header-rows: 1

   * - Group (west to east)
     - Region (um)
     - Pins
     - Faces the translation block's
     - Why there
   * - ``xlt_fsr_data[127:0]``, ``xlt_fsr_ready``, ``xlt_fsr_valid``
     - 0 to 63.720
     - 130
     - first-stage result output (data and valid out, ready in)
     - above the ingress, which takes the results
   * - ``xlt_ctx_data[319:0]``, ``xlt_ctx_ready``, ``xlt_ctx_valid``
     - 63.720 to 220.738
     - 322
     - context input (data and valid in, ready out)
     - above the context store and the device-context data SRAMs
   * - ``xlt_gst_req_data[63:0]``, ``xlt_gst_req_ready``, ``xlt_gst_req_valid``, then ``xlt_gst_rsp_data[63:0]``, ``xlt_gst_rsp_ready``, ``xlt_gst_rsp_valid``
     - 312.238 to 365.038
     - 132
     - G-stage request and verdict input, then its G-stage response output
     - above the walker and the MSI check's output register
   * - ``xlt_ft_data[111:0]``, ``xlt_ft_valid``
     - 365.038 to 410.238
     - 113
     - translated-header feedthrough output
     - at the east end, the shortest way to the east edge

The first and last pin of each group in run 16 are 10.188 to 53.532 um
(first-stage results), 88.284 to 196.140 um (context), 316.620 to 360.636 um
(G-stage) and 368.844 to 406.476 um (feedthrough). About 120 um of the edge
between the context and G-stage groups carries no pin.

Every north pin, with its position to 1 nm, is listed in the generated
document North-edge pins, which is the table to hand to the translation team.
It is written from a database by ``make north-pins DB=<database>``, and ``make
north-pins-check DB=<database>`` fails when any north pin of that database
lies more than 1 nm from its row, is on another layer, or is missing or extra.
``make north-pins-check-fault`` shows the check failing on a copy of the
database with ``xlt_ctx_data[0]`` one M5 track east. The table now comes from
run 16's floorplan database and is to be written again from the database that
is released.

Timing model
------------

The Liberty model is written from the routed database with its extracted
parasitics and the propagated clock tree, one corner in each session: SS
(0.63 V, 100 C) and FF. With both corners loaded in one session, the fast
model took the slow clock-to-output. It is built from the functional
constraints without ``set_driving_cell`` and ``set_load``, which the model
would otherwise count into every arc on top of the level above's own. It carries
no derates, its early clock-to-output arcs equal the late ones, and it must be
timed with propagated clocks, since with an ideal clock OpenSTA takes the
model's internal clock latency off its hold and output arcs. It holds a setup and a hold arc from each input to ``clk`` or
``mgmt_clk``, a clock-to-output arc for each output indexed by its load, and the
insertion delay of each clock.

The model leaves out:

* Every path between registers inside the block. Those are closed by the
  block's own sign-off, not at the level above.
* Scan shift mode and the typical corner. Shift-mode ports are constrained by
  the shift SDC alone.
* The wire and driver outside each pin. The level above adds its own drivers
  and loads.
* Any timing of the SRAMs beyond their typical view. The kit ships the
  macros' Liberty at typical only, and both corners use it with a 10% derate,
  so every arc that passes a macro is an estimate. On run 16's placed
  database no port reaches a macro without a register between (OpenSTA's
  ``get_fanin`` and ``get_fanout`` from the macro pins), so the port arcs of the
  current netlist pass none. The block's internal paths through the SRAMs are
  estimates in the same way.

The views check (``make handoff-check``) compares the port arcs of the model
with the block's own timing of the extracted database at the same corner,
within 2 ps. The model is OpenSTA's timing of the same database, so its setup
and hold arcs agree exactly. Its output arcs leave out the wire resistance
between the output driver and the pin, which was 0.7 ps at most on run 16's
globally routed database. A port load counted twice costs 9 to 12 ps at SS
and 5 ps at FF, so 2 ps still catches it.

Rebuilding the views
--------------------

``make handoff`` builds every view into ``build/handoff`` from the block's own
final database, with a manifest of the files that it wrote.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the routed block with filler cells, the SRAMs as empty cells
   * - abstract LEF
     - outline, signal pins, ``VDD`` and ``VSS`` on M9, one obstruction per occupied layer
   * - Liberty
     - one model at SS and one at FF, each written in a session of its own from the constraints without driving cells
   * - netlist
     - the final Verilog netlist with scan, the clock tree and repair buffers, without fill, decap and tap cells, for timing and simulation
   * - physical netlist
     - the same netlist with every fill, decap and tap cell, for top-level LVS
   * - SPEF
     - one file for each extraction corner
   * - SDC
     - one file for each mode, ``func`` and ``shift``
   * - Bus plan
     - the Bus plan document, read from the same database
   * - manifest
     - the list of the files above

Both netlists are written from the final database. The physical-only cells
are the masters that have no signal pin, and the hand-off stops when the
first netlist holds one of them or a logic cell count that differs from the
database.

The same database also gives the North-edge pins document (``make north-pins``)
and the Bus plan document on its own (``make bus-plan``). ``make release
RUN=N`` builds the hand-off of run N with its checks, the Bus plan document and
the layout pictures from the run's final database in one step. Until the block
is signed off, every view carries its timing misses (listed in the README). No
hand-off has yet been built from a signed-off database.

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

Responses have no ready. A response is taken only for a read or atomic sent
on ``fab_req`` at an earlier edge and not yet answered. Any other response is
dropped and changes no state. Posted writes (interrupt-file writes and
notices) have tag 0 and are never answered.

Bus plan
--------

Every bus over 64 bits has a fixed latency set in the RTL, and the floorplan
places its ends. The Bus plan document gives each bus with its edges, its
stations, the route length and layers per bit and the worst stage slack, read
from the routed database by ``make bus-plan``. In run 14 every bus has exactly
its planned stations, and the least stage slack is 52.5 ps, on the first-stage
result from the north pins into its port register.
