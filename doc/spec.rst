iommu_ctx_msi design specification
===================================

``iommu_ctx_msi`` is the context-cache and MSI translation unit of one I/O
complex of a RISC-V IOMMU. The server processor has four of them, one per I/O
complex. A request header from the root-port aggregator enters on the west
edge, looks up its device context (and its process context where one applies),
and leaves on the north edge for the two-stage translation block with its
context attached. A write that falls in its device's MSI window is translated
here instead, and leaves on the east edge as an interrupt-file write, or as an
atomic OR on a memory-resident interrupt file (MRIF) followed by a notice MSI.
Misses are walked over the same east fabric port. The block is built in ASAP7
at 1.0 GHz, flat, with 18 SRAM macros. The plan counted on about 50,000
standard cells. The first synthesis gave 97,176 logic cells with 16 tracker
entries (run 1, first placement), and ``MRIF_TRACKER_ENTRIES`` was then set
to 8.

What is seen at the ports and registers, with every field map, is in the
Interface specification. This document describes how the block does it, for
the people who design, verify and lay it out. The buses over 64 bits and the
north pin order for the neighbours are in the Integration notes.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - ingress
     - ``ingress``, ``miss_buffer``
     - West input register, first-stage result port register, the slot arbiter, reservation counters, fill station, miss buffer and replays
   * - device-context cache
     - ``dc_cache``
     - 4 ways, 64 sets, tags and data in SRAM, valid bits and tree pseudo-LRU in flops
   * - process-context cache
     - ``pc_cache``
     - 2 ways, 128 sets
   * - lookup
     - ``lookup``, ``context_store``
     - Hit and miss decision, ordering check, station register, context assembly, the 8-place context store and north output
   * - MSI check
     - ``msi_check``, ``interrupt_file_number``
     - Window compare, interrupt-file number, first-stage candidate table, verdicts, the G-stage request output
   * - MSI PTE cache
     - ``msi_pte_cache``
     - 2 ways, 128 sets, PTE decode and the MSI-path outcome
   * - walker
     - ``walker``, ``walk_queue``
     - 8 walks of the device directory, process directory and MSI page table, the 24-place request queue, fill buffers, G-stage beats
   * - fabric port
     - ``fabric_port``
     - East request arbiter with credits, MSI write FIFO, response routing by tag, restart after reset
   * - MRIF queue
     - ``mrif_queue``
     - 64 MSIs waiting for a tracker entry, in the two-port macro, with a pre-lookup buffer of 4
   * - MRIF tracker
     - ``mrif_tracker``
     - ``MRIF_TRACKER_ENTRIES`` entries (default 8), each one MRIF update from atomic OR to notice
   * - register port
     - ``reg_port``, ``reg_port_mgmt``, ``reg_port_core``
     - Management side, request and acknowledge crossing, registers, invalidation sequencing
   * - feedthrough
     - ``feedthrough``
     - Three registers, north to east
   * - wrappers
     - ``sram_sp_64x256``, ``sram_sp_64x21``, ``sram_sp_128x64``, ``sram_sp_256x128``, ``sram_2p_64x64``, ``clock_gate``, ``sync_2ff``, ``reset_sync``, ``reset_stage``
     - One wrapper for each SRAM type, the clock gate, the two-flop synchronizer, the reset synchronizer and the reset distribution flop

The top module ``iommu_ctx_msi`` only instantiates units and the reset
registers. One module per file, in ``rtl/``, with the shared field maps in
``iommu_ctx_msi_pkg``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Instance
     - Word
   * - DC tags
     - fakeram7_64x21
     - 4
     - ``u_dc_cache.u_tag0`` .. ``u_tag3``
     - device_id[23:6] in bits [17:0], bits [20:18] 0
   * - DC data
     - fakeram7_64x256
     - 4
     - ``u_dc_cache.u_data0`` .. ``u_data3``
     - the packed device context (below)
   * - PC tags
     - fakeram7_128x64
     - 2
     - ``u_pc_cache.u_tag0``, ``u_tag1``
     - {device_id, process_id[19:7]} in bits [36:0], bits [63:37] 0
   * - PC data
     - fakeram7_128x64
     - 4
     - ``u_pc_cache.u_data0`` .. ``u_data3`` (way w, half h is number 2w+h)
     - PC.ta in half 0, PC.fsc in half 1, as fetched
   * - MSI PTE tags
     - fakeram7_128x64
     - 2
     - ``u_msi_pte_cache.u_tag0``, ``u_tag1``
     - PTE address bits 47:11 in bits [36:0]
   * - MSI PTE data
     - fakeram_256x128
     - 1
     - ``u_msi_pte_cache.u_data``
     - word {set, way}: the 16-byte PTE as fetched
   * - MRIF queue
     - fakeregfile_64x64
     - 1
     - ``u_mrif_queue.u_store``
     - {identity[10:0], PTE address[47:4]} in bits [54:0]

The indexes are device_id[5:0] for the DC, process_id[6:0] for the PC and PTE
address bits 10:4 for the MSI PTE cache. Inside every wrapper the macro
instance is ``u_ram``. The 768 valid bits are flops beside the tag macros, so
that a reset clears them in one cycle and no lookup reads an uninitialized tag.

The packed device context in one DC data word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [11:0]
     - tc
   * - [15:12], [31:16], [67:32]
     - iohgatp MODE, GSCID, PPN[35:0]
   * - [87:68]
     - ta.PSCID
   * - [91:88], [127:92]
     - fsc MODE, PPN[35:0]
   * - [131:128], [167:132]
     - msiptp MODE, PPN[35:0]
   * - [205:168]
     - msi_addr_mask[37:0]
   * - [243:206]
     - msi_addr_pattern[37:0]
   * - [255:244]
     - 0

The walker packs bits [127:0] from the first 32 bytes of the extended device
context and bits [243:128] from the second 32 bytes, so a fill needs no
reformatting on the way to the macros.

Every wrapper has one-cycle read latency: the word at the address captured at
edge N is on ``rdata`` after edge N. ``rdata`` is only used in the cycle after a
read. A write does not change ``rdata``. On the two-port macro a read of the
address written at the same edge returns the old word. The kit ships no usable
model for several macros, so the project keeps behavioural models in ``sram/``.

Slot pipeline
-------------

The pipeline is free-running: it never stalls. In the cycle before every edge
the arbiter in the ingress registers a grant for the next slot, and at edge 0
the slot register takes that operation, which then moves one stage per cycle.
Each stage of a slot owns fixed SRAM accesses, so a fill or an invalidation in
one slot cannot disturb the lookups of the slots around it.

.. list-table::
   :header-rows: 1

   * - Edge of the slot
     - Header (context path)
     - MSI path
     - Fill
     - Invalidation
   * - 0
     - slot register (a header is accepted at this edge); miss-buffer entry chosen
     - same
     - slot register and fill station register; victim way held, chosen from the registered fill set
     - slot register
   * - 1
     - DC and PC tag macros capture the index; valid bits sampled; miss-buffer entry written
     - same
     - DC or PC tag write
     - DC or PC tag read
   * - 2
     - tag compare, hit way register
     - same
     - valid bit set
     - compare registered; "all" clears the cache's valid bits
   * - 3
     - DC and PC data macros of the hit way capture the index; LRU update
     - same
     - DC or PC data write
     - valid bits of the matching ways cleared
   * - 4
     - station register above the DC data row with the hit-or-wait decision; walk request and miss-buffer update leave it
     - same; a first-stage result's candidate entry registered
     -
     -
   * - 5
     - north context register or context store; miss-buffer entry returned
     - window compare and interrupt-file number (split across this edge); MSI PTE operation register; unused reservations returned
     -
     -
   * - 6
     - translation block samples (latency 6 of 7)
     - MSI PTE tag macros capture I[6:0]; a first-stage verdict is written
     - MSI PTE tag write
     - MSI PTE tag read
   * - 7
     -
     - PTE address add and tag compare, registered; a miss sends its walk request after this edge
     - valid bit set
     - compare registered; "all" clears the valid bits
   * - 8
     -
     - MSI PTE data macro reads word {set, way}; LRU update; miss-buffer entry of a direct-path MSI returned
     - MSI PTE data write
     - matching valid bits cleared; ``inval_tags_done``
   * - 9
     -
     - PTE register with the decoded outcome
     -
     -
   * - 10
     -
     - east request register drives ``fab_req``; an MRIF update enters the tracker or the queue; FIFO and queue reservations returned
     -
     -
   * - 11
     -
     - fabric samples (latency 11 of 12)
     -
     -

The proof that the fixed edges need no interlock is short. A lookup in slot s
reads tags and samples the valid bits at s+1 and reads data at s+3, and a fill
in slot t writes the tag at t+1, sets the valid bit at t+2 and writes the data
at t+3. If s < t the lookup reads the old tag and the old data. If s > t it
reads the new tag and the new data, and it sees the new valid bit from s = t+2
on. In slot t+1 it sees the new tag with the old valid bit, which is either a
miss or a hit on the whole new entry, because the old valid bit belongs to the
way being replaced. So a lookup always sees one whole entry. The MSI PTE cache
works the same way at s+6 and s+8, except that it reads the valid bits in the
compare cycle after edge 6, so a fill in the slot just before is already
visible.

An invalidation clears valid bits from a registered compare, one edge later
than a fill sets them. Lookups in up to two slots after a DC or PC invalidation,
and in up to one slot after an MSI PTE invalidation, can still hit the old entry.
This is harmless because the command is acknowledged only after its drain
(see Register port to the other units), far later than those lookups.

Two fills share one 256-bit fill station register, which is loaded at edge 0
of the fill's slot and read at edge 3 (DC, PC) or edge 8 (MSI PTE). The arbiter
therefore grants a fill at most once every 8 slots. Fills are rare, so this
costs nothing measurable.

Duplicate entries are allowed. Two walks of one key can both install it (a
header that missed while the first walk was being installed). A lookup that
hits several ways takes the lowest, and an invalidation clears them all.

Arbiter and reservations
~~~~~~~~~~~~~~~~~~~~~~~~

The arbiter serves, in this order: fills, invalidations, replays of the miss
buffer, MRIF queue re-lookups, first-stage results, and new headers. Its
grants are flops, so ``fill_grant``, ``inval_grant`` and ``relookup_grant`` are
high in the cycle before edge 0 of their slot, and ``agg_hdr_ready`` is the grant
of the next slot to a header. A header is accepted exactly when it is granted,
so its latency never includes a wait behind a replay or a fill.

First-stage results arrive late in the cycle, so they go into a port register
first. The arbiter sees ``xlt_fsr_valid`` through a flop (``fsr_seen``), and
``xlt_fsr_ready`` reserves the slot after next. A result accepted at an edge
enters the slot register one edge later, and the arbiter gives no other grant
for that slot. Both readies may be high in one cycle: the header takes the
next slot and the result the one after. After a result slot has been given
while a header waits, ``xlt_fsr_ready`` stays low for one cycle so that the
header gets the next slot and neither channel starves the other. When the
translation block stops sending, up to two reserved result slots go out empty.

An operation is granted only when every buffer it may need downstream has a
reserved place. The counters are conservative. The slot being granted counts
as using everything its class may need, whether or not a transfer arrives, so
the late channel valids stay out of the arbiter. A header that waits unaccepted
is checked without the write reservations when it shows that it is a read, and
is assumed to be a write otherwise. While the MSI write FIFO, the MRIF queue or
the candidate table is full (for example in the restart period after a core
reset), reads are therefore accepted at most every other cycle.

Each reservation is returned as soon as the operation is known not to need it.
Each buffer is at least as deep as its reservation loop, which runs from the
edge that reserves to the edge at which the ingress counters see the return.
The table gives that edge.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Depth
     - Reserved by
     - Returned
   * - context store
     - 8
     - every header and header replay
     - when its context leaves on ``xlt_ctx``, or at edge 5 when it does not go north
   * - MSI write FIFO in the fabric port
     - 13
     - every write header or replay, every first-stage result or result replay, every re-lookup
     - at edge 6 when it leaves the MSI path, else at edge 10, where an interrupt-file write is counted by ``msi_fifo_count`` instead until it has left the request register
   * - MRIF queue word
     - 64
     - every write header or replay, every first-stage result or result replay
     - at edge 6 when it leaves the MSI path, else at edge 10, where an MRIF update written into the queue is counted by ``mrif_queue_count`` instead
   * - first-stage candidate entry
     - 16
     - every write header, and the replay of a write that went back for one
     - at edge 6, where a write that became a candidate is counted by ``candidate_count`` instead until its entry is freed
   * - miss-buffer entry
     - 16
     - every header and first-stage result (a replay keeps the entry it has)
     - at edge 5 on the context path, at edge 8 for a direct-path MSI (in the window or not) and for a first-stage result, unless it waits

New headers may be granted only while fewer than 12 miss-buffer entries are in
use or reserved. The other 4 are kept for first-stage results, because without
them write headers that wait for a candidate entry could fill the buffer while
the results that would free those candidate entries wait for a place in it.
A result needs room for two entries when it is granted, since it reserves the
slot after next while the next slot may go to another operation.

A first-stage result needs no context place, so ``xlt_fsr_ready`` never depends on
``xlt_ctx_ready``, and the verdict FIFO has one place for each of the 16 indexes,
so verdicts never wait on the context channel either.

Context store
~~~~~~~~~~~~~

The store has two output registers, A and B, with a valid flag each, and six
places behind them, eight contexts in all. A select flop chooses which register
drives ``xlt_ctx_data`` through a 2:1 mux after the flops. The input
``xlt_ctx_ready`` arrives 650 ps into the cycle, so it reaches only the two valid
flags and the select flop (with eight copies of the select, one for each 40
bits of the mux). A consumed register is refilled at the next edge from the
places, or straight from the station when the places are empty, so a context
that finds the store empty enters an output register at edge 5 and is sampled
at edge 6. The station writes the tail place for every context that may go
north; the window compare only decides whether the tail moves, which keeps it
off the 320-bit write path.

Miss buffer and replays
~~~~~~~~~~~~~~~~~~~~~~~

Every header and first-stage result writes a miss-buffer entry at edge 1, with
its header word, and gives it back unless it has to wait. At edge 4 (device or
process context) or edge 7 (MSI PTE) the decision is registered, and in the
next cycle the entry is either released or keeps waiting with the key it waits
for (kind and device ID, device ID and process ID, or PTE address), and a walk
request goes to the walker. The walker answers with a broadcast ``walk_done``
that carries the kind and key and a fault flag with its cause. Every entry
that waits for that key becomes ready, including one whose decision is being
recorded in the same cycle as the ``walk_done``.

A replay is picked from the ready entries whose class (read header, write
header, write header that needs a candidate entry, first-stage result) has room
downstream, oldest first, so an entry whose class is full never holds back
younger entries whose replays may free that room. A write replay reserves no
candidate entry, because most writes that missed do not need one (a direct-path
MSI, a write outside every window). When its lookup finds that it is a candidate,
it goes back to the buffer, ready at once, in the class that needs a candidate
entry, and replays again with one reserved. Without this, a direct-path MSI
whose replay waited for a candidate entry deadlocked with the first-stage MSIs
of its device that waited behind it and held all 16 entries. The ingress computes the room a cycle ahead and registers it, to keep the
counters off the pick. From this cycle's totals less the releases it already
knows, it keeps one flag per buffer for each number of grants that the next
edge can add (a slot grant and a result grant at most), and the grant flops
select one. Headers see a freed place one cycle before the replays do, so no
header is granted in the cycle after a ready entry found no room for its class.
A replay that misses again waits again in the same entry. A replay of a
faulted context walk goes north faulted with the walk's cause, still in its
device's order. A replay of a faulted PTE walk does no lookup and is discarded
at edge 9 with the walk's cause on ``pte_fault``. A stale walk ends with no
fault, so its entries replay and walk again.

Headers of one device leave in arrival order. The rules as built are these:

* A new header joins the buffer behind every entry of its device that waits on
  the context path, including replays already in the pipeline and the header
  one stage ahead that is about to wait. It is written with no key and is ready
  at once, but it is not replayed while any of those older entries is still in
  the buffer waiting for its own replay.
* A replay is held back only by older entries of its device that are still in
  the buffer or held there (see below). At its own decision it checks again and
  waits again if an older one went back in, so entries of one device can replay
  back to back.
* An older entry can go back at its own decision and be granted again while a
  younger replay of its device is in flight, for example a write replay that
  goes back for a candidate entry, or a header sent back by a held write that
  then turns out an MSI. That entry is now behind the younger replay, in one of
  the three slots between the slot register and the decision (edges 0 to 2).
  The lookup therefore passes the miss indexes of the replays in those slots to
  the buffer (``order_behind``), and a replay at its decision counts those
  entries as if they were back in the buffer. It joins behind them by the same
  rules as above, marked entries included, and is replayed again, now behind
  them. Older replays in later slots are ahead of it and leave first. The
  entry it joins behind is older and in flight, so it holds nothing back until
  it comes back, and blockers still never form a loop.
* An entry that waits for its MSI PTE holds back the later MSIs that use the
  same PTE address: at edge 7 an MSI whose PTE address matches an older entry
  that waited for that PTE and is still in the buffer, or an older replay of
  one still in flight, joins behind it, even when it hits. The entry keeps that
  address as a key when its replay goes back to the context path. Without this, an MSI that hit right after the
  fill overtook the older MSI that started the walk, and two updates to one MRIF
  left out of order. An entry that waits for its PTE does not hold back MSIs
  that use other PTEs, so an interrupt-file write that misses can be passed by
  writes to other interrupt files. Two PTEs that name one MRIF are not ordered
  against each other.
* A header in flight as a replay counts as waiting until its own decision, so
  a younger header of its device joins behind it.
* An MSI that waited for its PTE no longer holds back later headers of its
  device, so some of them may already wait on the context path without it as a
  blocker. When its replay misses a context and it goes back to that path,
  every younger entry of its device waiting there takes it as a blocker.
* A first-stage MSI arrives when its result is accepted. Its entry holds no
  device ID, so at edge 7 the device ID read from its candidate entry is
  compared with every entry, and the MSI joins behind each older entry of its
  device that waits on the context path.
* Some entries are marked as known not to be MSIs. A write that went back for
  a candidate entry is one, since it is not an MSI until its result is
  accepted. A marked entry holds back later headers that go north but no MSI.
  Every entry that is not marked drops it as a blocker, and no MSI joins behind
  it at edge 7.
* A header whose only older entries of its device are marked goes on with its
  decision. A direct-path MSI continues. A header that would go north goes back
  to its entry, marked, and keeps those entries as blockers, so it is replayed
  once they have left. A direct-path write learns whether it is in its window
  only at edge 5, so it keeps its entry in flight (held) until edge 7 and comes
  back marked if it is outside the window. Later headers of its device wait
  behind a held write. Without this, a direct-path write that waited behind a
  marked candidate of its device kept the first-stage MSIs of that device
  waiting behind it, and those held every candidate entry that the candidate
  needed. A header that goes back marked keeps a faulted context walk, and its
  replay goes north with that fault.

With ``DDTP`` Off or Bare the decision sends every header north at once without
the ordering check, since software changes ``DDTP`` only with no header in flight.

A walk covers one key: a device context, one process context, or one MSI PTE.
After a device context is installed, the replay of a header with a process ID
may then miss the process context and walk again. This costs one replay (about
5 cycles) and keeps each walk to one table.

First-stage candidates
~~~~~~~~~~~~~~~~~~~~~~

A write whose device context has msiptp.MODE Flat is an MSI candidate. It is on
the direct path when its first stage is Bare and it has no process context.
The direct path checks the window at once, and a header is in the window only
if its address bits 63:50 are 0.

Every other candidate takes an entry of the 16-entry candidate table at edge 5,
as its context enters the north register. The entry stores its MSI window
(mask, pattern), msiptp PPN, ``wdata``, device ID and header address bits 11:2.
The context goes north with ``fsr_wanted`` and the index. When its first-stage
result is granted, its entry is registered at edge 4, the window is compared at
edge 5 (no second DC lookup), and the verdict is written into the verdict FIFO at
edge 6. A result in the window and without ``fault`` continues on the MSI path
from edge 5. A result whose PTE then misses waits in the miss buffer, and its
replay goes straight to the MSI path, since its verdict has been sent.

The entry is freed once its verdict has been accepted on ``xlt_gst_req`` and, if
the write was taken, its MSI has reached edge 9 with a PTE hit or a fault. The
index is reused only after that.

Verdicts and walker requests share the G-stage request channel. They take
turns by message, and the two beats of a walker request always go out back to
back. The channel has an output register and one skid register, and a message
is taken only while the skid register is empty, so ``xlt_gst_req_ready`` (which
arrives late) only selects between the next states of those two registers.

MSI path outcomes
~~~~~~~~~~~~~~~~~

The interrupt-file number is split across edge 5: each 8-bit block of the GPA
bits under the mask is packed before the edge, with the count of mask bits
below it, and the blocks are placed after it. Only I[6:0] is needed by edge 6,
as the PTE tag index. The PTE address (msiptp.PPN times 4096 plus I times 16)
is added in the cycle after edge 6 and the tag is compared against the two
addends without waiting for the carry, so the compare is registered at edge 7.

The PTE register at edge 9 holds one of four outcomes: an MRIF update, an
interrupt-file write, a discard with a fault (``pte_fault``, recorded in
``FAULT_RECORD``) or a discard without one. An interrupt-file write leaves the
request register at edge 10 through the empty MSI write FIFO when a credit is
held. The MSI write FIFO and queue reservations are returned as the operation
leaves edge 9.

First-stage MSI latency floor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write of a device whose first stage is on, without a process ID and with its
device context and MSI PTE cached, reaches ``fab_req`` 21 cycles after its
header is accepted. Of these, 20 are the block's own and 1 is the translation
block's response with the testbench's model at its shortest. The Requirements
bound this path at 12 cycles, which the direct path meets with 11, so
first-stage devices are a listed miss. The RTL is unchanged by what follows and
the block stays at 21 cycles.

We work out here the fewest cycles that this architecture could reach on that
path, and where the present pipeline spends more. The floor keeps the serial
lookups with a whole cycle for every SRAM read, the station on the DC read that
the Requirements allow for the 256-bit context, a register on every north input
and behind every north output (650 ps of the cycle each way), and the direct
path's stages from the window compare to the fabric. It counts no cycle for
waiting on the handshake or for slot stages that a result does not use.
Counted from the edge that accepts the header (edge 0), the translation block
samples the context at edge 6 and the result is offered and taken into the port
register at edge 7. The candidate entry is registered at edge 8, the window
compare at edge 9, and the MSI PTE tags capture I[6:0] at edge 10. The compare
is registered at edge 11, the data macro reads at edge 12, the PTE register is
loaded at edge 13 and the request register at edge 14, and the fabric samples
the write at edge 15. The floor is therefore 15 cycles, 14 of them the block's
own, and the 12-cycle bound cannot be met for first-stage devices with these
serial lookups, even when the translation block answers at its shortest.

.. list-table::
   :header-rows: 1

   * - Stage
     - Floor (cycles)
     - Present (cycles)
     - Reason
   * - Header to context sampled north (edges 0 to 6)
     - 6
     - 6
     - DC tags at edge 1, compare at edge 2, DC data at edge 3, station register at edge 4 and context store output register at edge 5. The DC read reaches the station with 185.8 ps of slack in the Bus plan (routes of up to 530 um), so it cannot also reach the north register in that cycle.
   * - Translation block's first-stage response
     - 1
     - 1
     - Not the block's own. The testbench's model offers the result in the cycle after the context is accepted.
   * - Result offered to accepted (``xlt_fsr_ready``)
     - 0
     - 2
     - The arbiter sees ``xlt_fsr_valid`` through ``fsr_seen`` one edge after the offer, and its grant ``result_ready``, which drives ``xlt_fsr_ready``, is a flop loaded one edge after that. A ready flop that is already high when the result is first offered takes it at edge 7.
   * - Port register to slot register (slot edge 0)
     - 0
     - 1
     - ``fsr_port_data`` is the register that the north input budget requires, and it has 12.6 ps of slack in the Bus plan. The result then enters its reserved slot (the slot after next) one edge later.
   * - Slot edges 1 to 3
     - 0
     - 3
     - These are the DC and PC tag, compare and data stages, which a result does not use. It passes them so that its MSI PTE accesses fall on the fixed edges 6 and 8 of its slot.
   * - Candidate entry register (slot edge 4, ``fsr_mask``)
     - 1
     - 1
     - The window and msiptp PPN come from a register, as the station register supplies them on the direct path. The floor does not fold the 16:1 entry multiplexer into the compare cycle, because it would sit in front of the packing of the interrupt-file number, which already needed a split.
   * - Window compare and first half of the interrupt-file number (slot edge 5)
     - 1
     - 1
     - The whole number in one cycle missed by 112 ps in run 1, so it is split across this edge.
   * - MSI PTE tags capture I[6:0] (slot edge 6)
     - 1
     - 1
     - The blocks of the number are placed in the cycle before this edge.
   * - PTE address and tag compare registered (slot edge 7)
     - 1
     - 1
     - The add and compare fill the cycle after the tag read, so the data read cannot start at this edge. Run 1 missed by 352 ps when the valid update also fell in that cycle.
   * - MSI PTE data macro (slot edge 8)
     - 1
     - 1
     - The data read waits for the hit way.
   * - PTE register (slot edge 9)
     - 1
     - 1
     - The decode follows the 218 ps read, as on the direct path.
   * - East request register (slot edge 10)
     - 1
     - 1
     - As on the direct path. It is the one driver of ``fab_req`` for interrupt-file writes, atomics, notices and walker reads.
   * - Fabric samples ``fab_req`` (slot edge 11)
     - 1
     - 1
     - The latency counts to the edge at which the write is taken.
   * - Total
     - 15
     - 21
     -

The present pipeline sits 6 cycles above the floor: 2 at the result handshake,
1 for the slot register and 3 at slot edges 1 to 3. The handshake cycles keep
the late ``xlt_fsr_valid`` out of the arbiter and stop it from reserving a slot
for a result that does not come. The slot cycles give the result the fixed MSI
PTE edges of a slot, with no interlock against fills, invalidations and other
MSIs. Reaching the floor would take a ready that is raised before the valid and
a second way into the MSI path at the candidate entry stage, with its own
arbitration against the slot pipeline. The floor assumes that the MSI PTE edges
are free when the result arrives, as they are in the idle pipeline of the
latency test.

The floor is derived by reading the RTL and this specification. Only the
present 21 cycles are measured, by the testbench's first-stage latency test.
The floor takes the direct path's stages from the window compare on as they
are. Whether any of them could be merged is not examined here, and it would
shorten the direct path as well.

MRIF path
~~~~~~~~~

An MSI whose PTE is in MRIF mode is handed to the MRIF queue at edge 10. It goes
straight to the tracker when the queue is empty and the tracker has a free
entry, and is otherwise written into the queue. The queue word holds the PTE
address and the identity, so no cache line is pinned, and words leave only
from the head, in queue order.

The oldest four words are copied from the two-port macro into the pre-lookup
buffer, each into the place numbered by its queue position modulo 4. Each place
asks for a re-lookup of its word's PTE through the arbiter, oldest first, and
the answer comes back at edge 9 of the re-lookup's slot. The outcomes are:

.. list-table::
   :header-rows: 1

   * - Re-lookup result
     - What happens to the word
   * - MRIF-mode PTE hit
     - Holds the MRIF address, notice PPN and NID, and leaves the head for a tracker entry once one is free
   * - flat PTE hit
     - The MSI PTE cache sends the interrupt-file write itself (the identity zero-extended, at page offset 0, byte enables 0x0f), and the word leaves when it is the head
   * - invalid or misconfigured PTE
     - The word leaves as a fault when it is the head, and the fault is sent on ``queue_fault`` as it leaves
   * - miss, with no walk of its PTE ended since the grant
     - The word waits for the walk, which the miss has started. Younger re-lookups in flight are marked so that their results are dropped, and younger MRIF hits go back to be looked up again.
   * - miss, with a walk of its PTE ended since the grant
     - Looked up again at once, because that walk may already have installed the PTE
   * - walk of a waiting word ends
     - With a fault, the word leaves as a fault with the walk's cause. Otherwise it is looked up again (a stale walk ends the same way).

Results that were marked for dropping are redone only for MRIF hits and misses.
A flat result has already sent its write, and a discard does not depend on
order. No re-lookup is sent for a word while an older word waits for a walk,
so the queue never starts a second walk behind its head. Every MSI PTE
invalidation, at its grant, sends the MRIF hits back to be looked up again and
marks the re-lookups in flight. A word that waits for a walk keeps waiting,
because the walk is marked stale by the same invalidation.

A tracker entry issues the atomic OR, waits for its acknowledge, then issues the
notice and frees itself. Allocation takes two stages (a compare against the
youngest live entry of every MRIF, then merge or allocate), so an update handed
over at edge 10 is written into its entry at edge 12. Issue takes two more
(pick an entry, then load the request register), so the atomic is in the
tracker's request register at edge 14 at the earliest and, through the fabric
port's holding register, on ``fab_req`` at edge 16. Notices are picked ahead
of atomics, the lowest entry first. An entry is freed when its notice enters
the request register.

The tracker follows each request to ``fab_req`` itself, by entry number. The
fabric port's holding register takes a request while ``tracker_req_ready`` is 1,
and ready rises again in the cycle in which that request is on ``fab_req``. An
entry goes from picked to waiting for its acknowledge at the edge after the one
at which the fabric takes its atomic, because only a later response can answer
it. A response for an entry that is not waiting for its acknowledge is dropped
and changes nothing: it releases no entry, frees no place and records no fault.
A notice keeps its entry's drain mark in the request register and the holding
register, so ``tracker_drained`` stays 0 until a marked notice is on
``fab_req``.

The merge and predecessor rules:

* A new update to an MRIF with live entries compares against the youngest live
  entry of that MRIF only. It is merged into that entry (its bit ORed into the
  operand) when that entry targets the same doubleword, has the same notice
  address and NID, and has not yet been picked for issue. The merged entry keeps
  the device ID of its first MSI, and sends one notice and at most one fault
  record.
* Otherwise it takes an entry of its own. That entry waits only if the youngest
  live entry of its MRIF has not yet been acknowledged, and it then keeps a
  pointer to it. The acknowledge of that entry's atomic, ok or error, releases
  the entries that point to it.
* An update that a waiting entry can absorb still needs the tracker to have a
  free entry when it is handed over (``tracker_alloc_ready`` counts free entries
  less the updates in the two stages), and the place is given back when it
  merges. This is stricter than the rule of the MRIF model, which needs no free
  entry for an absorbed MSI, and costs only rate.
* An atomic with an error status frees its entry without a notice and records
  fault 264 for status 1 or 271 for status 2 and 3. Its place in
  ``tracker_alloc_ready`` is given back one cycle later, with the fault record.

With 8 entries and a 150-cycle atomic round trip the tracker's own testbench
gave 18.97 cycles per update (run 1, first placement), against 21.25 allowed by
the specification's bound of entries times cycles per update of at most 170.
The rate holds when the workload goes round robin over at least twice
``MRIF_TRACKER_ENTRIES`` MRIFs.

Walker
~~~~~~

A walk request from the lookup (at edge 4) or from the MSI PTE cache (after
edge 7) goes through a request register and a staging register. In the staging
cycle it is compared with the walks in progress, the request queue, the held
request and the request staged just before, and a duplicate is dropped. The
others enter the 24-place request queue in arrival order (a context request
first when both kinds arrive in one cycle). The head of the queue moves into the
held register, which takes the lowest free walk of 8. The queue and the held
register cost about 4 cycles, so a device-context miss decided at edge 4 has
its first read on ``fab_req`` at edge 12 when a walk is free and the port is idle.
A queued process-context request carries the 94 bits of the device context
that it needs (pdtp mode and PPN, iohgatp).

Each walk reads 32-byte blocks over the fabric port with tag {walk, half}. A
device-context leaf is always read as both halves, and a process context or MSI
PTE as the half of a block that holds it. Responses pass the fabric port's
response register and then the walker's own response register, where the
doubleword, the half and the fill format are selected, so they take effect in
the walk one cycle later. The fabric port reports each read from the edge at
which it was on ``fab_req``, through a register of its own and one in the
walker, in step with the response path. A walk accepts a response for a tag only
after that report and until the answer, so a response in or before the read's
cycle on ``fab_req``, or for a tag with no read out, is dropped and changes
nothing. A walk owns a 244-bit fill buffer, so every read it has in flight has
room for its answer.

A walk faults on:

.. list-table::
   :header-rows: 1

   * - Condition
     - Cause
   * - ``DDTP`` Off, Bare or reserved when a device-context walk starts
     - 256
   * - device ID wider than the ``DDTP`` mode allows (1LVL bits 23:6, 2LVL bits 23:15)
     - 260
   * - process ID wider than the pdtp mode allows (PD8 bits 19:8, PD17 bits 19:17)
     - 260
   * - non-leaf entry with V = 0
     - 258 or 266
   * - non-leaf entry with bits 53:46 set, which is a PPN above bit 35, or with a reserved bit set (9:1, 63:54)
     - 259 or 267
   * - device context with V = 0 (first half)
     - 258
   * - device context with a reserved iohgatp, fsc or pdtp mode or msiptp mode above 1, any of the three PPNs above bit 35 whatever the mode, a tc or iohgatp combination that the Interface specification lists with cause 259, or a reserved bit set (listed there too)
     - 259
   * - process context with V = 0, a reserved fsc mode, its PPN above bit 35, or a reserved bit set (ta 11:3 and 63:32, fsc 59:44)
     - 266 or 267
   * - read answered with status 1 or 3 (access fault), for the device directory, process directory or MSI page table
     - 257, 265, 261
   * - read answered with status 2 (data corruption), likewise
     - 268, 269, 270
   * - G-stage response with ``fault``
     - 21

The first three are found as the walk starts, and the walk then reads nothing.
A PTE walk checks only the read status. It installs the PTE as read, V = 0
included, and the MSI PTE cache decodes it on every hit, so a queued word that
finds it leaves as a fault. The one change is made as the PTE is written into
the data macro: bit 54, a reserved bit, takes the OR of the PTE's reserved bits
(none when C = 1), so the decode after the data read tests one more bit rather
than a wide OR. A pdtp mode of 0 is walked as PD8, which cannot
happen because a process context applies only when DC.fsc.MODE is not Bare.
The custom bits 31:24 of tc are not checked, nor bits 51:38 of the mask and
pattern, which lie above the widest guest address. When both halves of a device
context fault, the walk keeps the highest-ranked fault: a read error of the
first half, then a read error of the second half, then V = 0, then a
misconfiguration.

A process-directory walk of a device whose iohgatp.MODE is not Bare sends a
G-stage request for each table page before reading it. The beats come from
registers, with one idle cycle between two walks' requests. The page beat
carries GPA bits 49:48 as 0, which loses nothing because a pdtp or non-leaf PPN
with bits above 35 has already faulted as misconfigured. ``xlt_gst_rsp_ready`` is
a flop that is 0 in the first cycle after the reset ends and 1 from then on.
Responses go through a register before they reach their walk.

An invalidation marks walks stale in the cycle of ``inval_grant``:

.. list-table::
   :header-rows: 1

   * - Operation
     - Marked stale
   * - 0, 1 (device contexts)
     - walks of device and process contexts of that device (or of every device), and every queued or held process-context request
   * - 2, 3 (process contexts)
     - walks of that process context (or of every one), and every queued or held process-context request
   * - 4, 5 (MSI PTEs)
     - walks of that PTE address (or of every PTE)

A queued device-context or PTE request reads memory later than the command, so
it needs no mark. A queued process-context request carries pdtp and iohgatp as
they were read from the device context, so every context invalidation marks it.
A stale walk sends no more reads, waits for the answers it has out, and then
ends without a fault and installs nothing. Stale overrides a fault.

A finished walk goes into one completion register that drives both the fill
(``fill_*``) and ``walk_done``. A walk that installs offers its fill, and its
``walk_done`` is sent in the cycle of ``fill_grant``. A walk that faults or is stale
sends ``walk_done`` at once. While a fill is offered other completions wait, and
the completion register is not loaded while ``inval_valid`` is high, so a fill is
never offered with a stale mark pending. The arbiter, for its part, must never
grant an invalidation while a fill is offered, so that an offered fill cannot
turn stale (the walker checks this with an assertion).

Unit interfaces
---------------

Signals between units, named as at the unit's ports. All are on ``clk`` and
synchronous. "Pulse" means one cycle. Directions are from the unit named first.

Ingress to the caches, lookup and MSI check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slot register and the stage registers after it are passed on as buses.
Every stage carries the operation kind, the 148-bit slot word, the miss-buffer
index, the replay fault flags and cause, and the 5 reservation bits that the
operation still holds.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``slot_header``, ``slot_fsr``, ``slot_relookup``, ``slot_fill``, ``slot_inval``, ``slot_replay``
     - 1 each
     - Kind of the operation in the slot register (edge 0); a header replay is also ``slot_header``
   * - ``slot_data``
     - 148
     - The header, or the result, re-lookup, fill or invalidation key packed in the header's fields
   * - ``slot_miss_index``, ``slot_fault``, ``slot_pte_fault``, ``slot_cause``
     - 4, 1, 1, 12
     - Miss-buffer entry, and the fault of a replayed walk
   * - ``slot_hold``
     - 5
     - Reservations held: context, MSI write FIFO, MRIF queue, candidate, miss buffer
   * - ``fill_station``
     - 256
     - Fill station register, loaded at edge 0 of a fill
   * - ``s3_*``, ``s4_*``, ``p5_*``
     -
     - The same operation after edges 3, 4 and 5, with the station fields (window, msiptp PPN, direct or candidate) and at edge 5 the interrupt-file number and PTE address
   * - ``order_device_id``, ``order_replay``, ``order_index``, ``order_match``, ``order_older``
     - 24, 1, 4, 16, 16
     - Ordering check in the cycle before edge 4 against the miss buffer's entries
   * - ``ctx_event_valid``, ``ctx_event_wait``, ``ctx_event_key``, ``ctx_event_index``, ``ctx_event_blockers``
     - 1, 1, 2, 4, 16
     - Pulse after edge 4: release or keep the entry, with its key and the older entries of its device
   * - ``pte_event_valid``, ``pte_event_wait``, ``pte_event_index``, ``pte_event_addr``
     - 1, 1, 4, 44
     - Pulse after edge 7 from the MSI PTE cache: release or keep the entry of a direct-path MSI or result
   * - ``release_ctx``
     - 2
     - From the lookup: a context left on ``xlt_ctx``, a context place not used
   * - ``release_fifo_early``, ``release_queue_early``, ``release_candidate``
     - 1 each
     - From the MSI check after edge 5
   * - ``release_fifo_late``, ``release_queue_late``
     - 1 each
     - From the MSI PTE cache after edge 9
   * - ``candidate_count``
     - 5
     - From the MSI check, registered: candidate entries in use
   * - ``candidate_free_index``, ``direct_in_window``
     - 4, 1
     - From the MSI check to the lookup at edge 4 to 5: the index for a new candidate, and a direct-path write that stays here

Lookup, MSI PTE cache and walker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``ctx_walk_valid``
     - 1
     - Pulse after edge 4: walk the key below
   * - ``ctx_walk_kind``
     - 1
     - 0 device context, 1 process context
   * - ``ctx_walk_device_id``, ``ctx_walk_process_id``
     - 24, 20
     - Key
   * - ``ctx_walk_dc``
     - 256
     - The station register's device context; the walker keeps 94 bits of it for a process-context walk
   * - ``pte_walk_valid``
     - 1
     - Pulse after edge 7 from the registered compare: walk the MSI PTE at ``pte_walk_addr`` (MSIs, results and re-lookups)
   * - ``pte_walk_addr``
     - 44
     - PTE address bits 47:4
   * - ``walk_done_valid``
     - 1
     - Pulse from the walker: a walk ended with a fault or stale, or its fill was granted
   * - ``walk_done_kind``
     - 2
     - 0 device context, 1 process context, 2 MSI PTE
   * - ``walk_done_device_id``, ``walk_done_process_id``, ``walk_done_pte_addr``
     - 24, 20, 44
     - Key of the walk
   * - ``walk_done_fault``, ``walk_done_cause``
     - 1, 12
     - The walk faulted and installed nothing; 0 for a stale walk
   * - ``fill_valid``
     - 1
     - The walker has a fill waiting; held until ``fill_grant``
   * - ``fill_kind``
     - 2
     - 0 DC, 1 PC, 2 MSI PTE
   * - ``fill_device_id``, ``fill_process_id``, ``fill_pte_addr``
     - 24, 20, 44
     - Key to install, held until the grant; the caches register the set every cycle to choose the victim
   * - ``fill_data``
     - 256
     - DC word, or PC or PTE in bits [127:0]; taken into the fill station at edge 0
   * - ``fill_grant``
     - 1
     - Pulse from the ingress in the cycle before the fill's edge 0
   * - ``walks_busy``
     - 4
     - Walks in progress, for ``STATUS``
   * - ``gst_beat_valid``, ``gst_beat_data``, ``gst_beat_last``, ``gst_beat_ready``
     - 1, 64, 1, 1
     - Walker to the MSI check: G-stage request beats, valid and ready; ``gst_beat_last`` marks the page beat
   * - ``xlt_gst_rsp_*``
     -
     - The G-stage response goes straight from the north pins to the walker

Walker and its request queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The walker writes the 24-place ``walk_queue`` from its staging register and
reads it into the held register.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``ctx_write``, ``ctx_kind``, ``ctx_key``, ``ctx_payload``, ``ctx_stale``
     - 1, 2, 44, 94, 1
     - A context request that is no duplicate, written first; the payload is used by process-context requests only
   * - ``pte_write``, ``pte_key``
     - 1, 44
     - A PTE request that is no duplicate, written after a context request of the same cycle
   * - ``match_ctx_kind``, ``match_ctx_key``, ``match_pte_key``, ``match_ctx``, ``match_pte``
     - 2, 44, 44, 1, 1
     - Key compare of the request register against every queued request
   * - ``mark_pc_stale``
     - 1
     - A device or process context invalidation granted: mark every queued process-context request
   * - ``pop``, ``head_valid``, ``head_kind``, ``head_key``, ``head_payload``, ``head_stale``
     - 1, 1, 2, 44, 94, 1
     - The oldest request, taken into the held register

MSI PTE cache to the fabric port and the MRIF units
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``msi_write_valid``
     - 1
     - Pulse after edge 9 (from the PTE register): an interrupt-file write
   * - ``msi_write_req``
     - 128
     - The fabric request, formatted (``fab_req_t``, opcode 2, tag 0)
   * - ``msi_fifo_count``
     - 4
     - From the fabric port, registered: interrupt-file writes in the FIFO and the request register (at most 14)
   * - ``mrif_msi_valid``
     - 1
     - Pulse after edge 9: an MRIF update, to the MRIF queue
   * - ``mrif_msi_pte_addr``, ``mrif_msi_identity``
     - 44, 11
     - Its queue word
   * - ``mrif_msi_mrif_addr``, ``mrif_msi_nppn``, ``mrif_msi_nid``
     - 39, 36, 11
     - From its PTE: MRIF address bits 47:9, notice PPN, notice identity
   * - ``mrif_msi_device_id``
     - 24
     - For a fault record
   * - ``mrif_queue_count``
     - 7
     - From the MRIF queue, registered: words in the queue, the pre-lookup buffer included
   * - ``relookup_valid``
     - 1
     - From the MRIF queue: a re-lookup waiting; held until ``relookup_grant``
   * - ``relookup_slot``, ``relookup_pte_addr``, ``relookup_identity``
     - 2, 44, 11
     - Pre-lookup buffer place, PTE address, identity
   * - ``relookup_grant``
     - 1
     - Pulse from the ingress
   * - ``relookup_done_valid``
     - 1
     - Pulse after edge 9 of the re-lookup's slot
   * - ``relookup_done_slot``, ``relookup_done_hit``
     - 2, 1
     - Which place, and whether the PTE hit
   * - ``relookup_done_mode``
     - 2
     - 0 MRIF, 1 flat, 2 discard with fault, 3 discard without fault; meaningful only on a hit
   * - ``relookup_done_cause``
     - 12
     - For mode 2
   * - ``relookup_done_mrif_addr``, ``relookup_done_nppn``, ``relookup_done_nid``
     - 39, 36, 11
     - From the PTE
   * - ``pte_fault_valid``, ``pte_fault_cause``, ``pte_fault_device_id``
     - 1, 12, 24
     - Pulse from the MSI PTE cache: a discarded MSI
   * - ``candidate_done_valid``, ``candidate_done_index``
     - 1, 4
     - To the MSI check after edge 9: a taken first-stage MSI has left the MSI path

A re-lookup that finds a flat PTE is turned into an interrupt-file write by the
MSI PTE cache itself, on ``msi_write_valid``, since it holds a FIFO reservation.

MRIF queue and tracker
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``tracker_alloc_valid``
     - 1
     - An update for the tracker, straight from the MSI PTE cache or from the head word
   * - ``tracker_alloc_mrif_addr``, ``tracker_alloc_identity``, ``tracker_alloc_nppn``, ``tracker_alloc_nid``, ``tracker_alloc_device_id``
     - 39, 11, 36, 11, 24
     - The update; a head word has device ID 0
   * - ``tracker_alloc_mark``
     - 1
     - The update is older than the drain mark
   * - ``tracker_alloc_ready``
     - 1
     - Registered: a free entry after the updates already in the allocation stages
   * - ``tracker_drained``
     - 1
     - No marked update in the allocation stages, no marked live entry, and no marked notice in the request register or the fabric port's holding register
   * - ``tracker_busy``
     - 5
     - Busy entries, for ``STATUS``

Fabric port, walker and tracker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``walker_req_valid``, ``walker_req``, ``walker_req_ready``
     - 1, 128, 1
     - Walker reads (opcode 0, tag {0, walk, half}); valid/ready, ready from a flop
   * - ``tracker_req_valid``, ``tracker_req``, ``tracker_req_ready``
     - 1, 128, 1
     - Tracker atomics (tag 0x40 + entry) and notices (tag 0); valid/ready, ready from a flop
   * - ``walker_rsp_valid``, ``walker_rsp_tag``, ``walker_rsp_status``, ``walker_rsp_data``
     - 1, 4, 2, 256
     - Pulse: a read response, from the response register
   * - ``walker_read_sent``, ``walker_sent_tag``
     - 1, 4
     - Pulse: the walker read with this tag was on ``fab_req`` in the cycle before
   * - ``tracker_rsp_valid``, ``tracker_rsp_entry``, ``tracker_rsp_status``
     - 1, 5, 2
     - Pulse: an atomic acknowledge, from the response register
   * - ``fabric_quiet``
     - 1
     - The fabric port is in its restart period after a core reset (not connected)

The fabric port sends at most one request per cycle. Interrupt-file writes go
first, from the MSI write FIFO or, when the FIFO is empty and a credit is held,
straight into the request register, so an interrupt-file write leaves at edge
10. The tracker and the walker each have a holding register, and they take
turns when no interrupt-file write is waiting. A holding register empties only
when its request moves into the request register, so a source that sees its
ready again knows that its last request is on ``fab_req``. The holding
registers make both readies flops that never wait for ``msi_write_valid``, at
the cost of one cycle of latency and at most one request from each source every
two cycles. A credit returned on ``fab_req_credit`` is counted one cycle later.
Responses are routed
by tag before the response register: 0x00 to 0x0f to the walker, 0x40 to 0x57
to the tracker (entry = tag bits 4:0). A response with any other tag is dropped.

Register port to the other units
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``ddtp_mode``, ``ddtp_ppn``
     - 4, 36
     - The ``DDTP`` register; the lookup reads the mode in the cycle before edge 4
   * - ``inval_valid``
     - 1
     - Held until ``inval_grant``: an invalidation for the ingress
   * - ``inval_op``, ``inval_device_id``, ``inval_process_id``, ``inval_pte_addr``
     - 4, 24, 20, 44
     - As in ``INVAL``
   * - ``inval_grant``
     - 1
     - Pulse from the ingress. The walker and the MRIF queue see the same ``inval_*``
       and ``inval_grant`` and mark their work in that cycle.
   * - ``inval_tags_done``
     - 1
     - Pulse from the MSI PTE cache after edge 8 of the invalidation's slot, for all six operations
   * - ``fsr_live``
     - 16
     - From the MSI check: candidate entries in use
   * - ``mrif_drain_mark``, ``mrif_drained``
     - 1, 1
     - To the MRIF queue and tracker: pulse to mark every queued word and live entry.
       ``mrif_drained`` is a flop that is 1 once every marked one has completed.
   * - ``msi_drained``
     - 1
     - From the fabric port, which also takes ``mrif_drain_mark``: a flop that is 1
       once every interrupt-file write it held at the mark has been sent on ``fab_req``
   * - ``pte_fault_*``, ``queue_fault_*``, ``tracker_fault_*``
     - 1, 12, 24 each
     - ``_valid``, ``_cause``, ``_device_id``: discarded MSIs, from the MSI PTE cache, the MRIF
       queue and the tracker. A word in the MRIF queue does not keep its device ID, so the
       queue, and the tracker for an entry taken from the queue, report device ID 0.
   * - ``walks_busy``, ``mrif_queue_count``, ``tracker_busy``
     - 4, 7, 5
     - For ``STATUS``

The invalidation sequence in the core side of the register port is:

1. ``inval_valid`` until the grant. The tags are cleared in the invalidation's
   slot, and ``inval_tags_done`` follows edge 8 of it.
2. At edge 12 after the grant every MSI-path operation granted before it has
   handed its interrupt-file write to the fabric port or its MRIF update to the
   queue or tracker (edge 10). The register port then snapshots ``fsr_live`` and
   pulses ``mrif_drain_mark``. The mark also covers a word written into the queue
   in the cycle of the pulse.
3. The fabric port registers the mark and, one edge later, counts the
   interrupt-file writes in its MSI write FIFO and request register. They leave in
   order, so it counts down as writes are sent and raises ``msi_drained`` at 0.
4. ``mrif_drained`` and ``msi_drained`` are registered at the far end of the die,
   so they show the mark two cycles after the pulse. The register port registers
   ``msi_drained`` once more and waits three cycles before it looks at them.
5. The command is acknowledged once every snapshot candidate entry has been
   freed, ``mrif_drained`` and ``msi_drained`` are 1 and ``inval_tags_done`` has
   been seen.

Later traffic can only add work that is not waited for, so the acknowledge
cannot be held off for ever. An MSI that waits in the miss buffer for its PTE
walk at the time of the mark is not waited for. It looks up its PTE again after
the walk, so it uses the tables as they are then.

A candidate entry is freed only when its verdict has been accepted and its MSI
has left the MSI path (reached edge 9 with a hit, or been discarded). A
first-stage result whose PTE misses is replayed from the miss buffer and needs
the entry again.

Other register behaviour that the testbench relies on:

* A write to ``INVAL`` with an operation of 6 to 15 is acknowledged and has no
  effect. A write to ``DDTP`` with MODE above 4 is ignored.
* ``FAULT_COUNT`` is cleared one cycle after its write. Faults that arrive in one
  cycle are all counted, and ``FAULT_RECORD`` keeps the tracker's ahead of the
  queue's and the queue's ahead of the MSI PTE cache's.
* ``reg_wdata[63:48]`` is not read, since no writable field lies above bit 47.

Reset registers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``core_rst_n``
     - 1
     - Output of the core ``reset_sync``, two ``clk`` cycles after ``rst_n``
   * - ``rst_n`` of every unit
     - 1
     - ``core_rst_n`` itself. Each unit registers it in its own ``reset_stage`` flops, one for each group of at most about 800 reset flops (the walker has one for its control, one for its request queue and one for each pair of walks)
   * - ``mgmt_core_rst_n``
     - 1
     - Output of the management ``reset_sync``, to the management side of the register port

Clocks, resets and modes
------------------------

``clk`` clocks every unit but the management side of the register port, which
is on ``mgmt_clk`` (under 100 flops). Registers are grouped behind clock gates by
enable (context store entries, candidate table entries, miss buffer entries,
fill buffers, tracker entries, port and holding registers). Each clock gate is
the ``clock_gate`` wrapper around ICGx1 with ``scan_en`` on its SE pin.

Flops reset synchronously, because ASAP7's scan flops have no reset pin, so both
clocks must run during reset. ``rst_n`` feeds the core ``reset_sync`` (two flops),
whose output goes to every unit. Each unit registers it again in its own
``reset_stage`` flops, one for each group of at most about 800 reset flops, so
that each reset tree starts at a register near its loads. The distribution
flop is a kit cell, because synthesis merges inferred flops that share an
input. The core reset therefore takes effect and ends three cycles after the
pin in every unit. The pseudo-LRU bits have no reset: they are read only when
every way of the set is valid, and every fill since the reset has written them. The feedthrough has no reset. ``mgmt_rst_n`` feeds
the management ``reset_sync`` alone (two cycles). Data paths whose registers need
no reset (SRAM data, payloads qualified by a valid bit that is reset) have none.

The register port is a four-phase handshake across the clocks. The management
side holds the request flag, the write bit, the 12-bit address and one 48-bit
data register, which carries the write data to the core and takes the read data
back. Read bit 63 travels in bit 47, because bits 62:46 of every register read
0. The management side raises its request flag only while its synchronized
acknowledge is low and the core is out of reset. The core side synchronizes the
flag with two flops, starts an access only while the management side is out of
reset, performs it, and raises its acknowledge, which the management side
synchronizes back. The core's read-data register is loaded when the core first
takes a request, and a loaded flag keeps it from loading again until that
request has fallen, which the management side does when it samples the data.
Neither has a reset. The data therefore stay unchanged through a core reset,
including one too short for the management side to see, after which the core
takes the same request again. ``reg_rdata`` is 0 for a write.

Each side's reset state is registered in its own domain (``core_running``,
``mgmt_running``) before it crosses through ``sync_2ff``, so the crossing starts
at a flop beside its synchronizer and not at the end of a reset tree. Address,
write data and read data are held stable by the handshake and sampled only after
the synchronized flag, so they need no synchronizer. The core raises its
acknowledge only while the request that started the access is still high, and
an access whose request falls completes and returns to idle without one. The
management side withdraws its flag while the core is in reset, ignores
acknowledge and read data, and repeats the pending access once the core runs
again and its acknowledge has fallen.

Modes are ``func`` and ``shift`` (scan shift, both clocks at 10 ns). Scan is full
scan in 12 chains, described under Clock tree and scan.

Floorplan
---------

The core is 5:2, long side west to east, and sized so that the routed database
sits at 46% utilization (cells, taps and macros over the core, fill and decap
left out), judged within one point. The figures below are those that the
block's flow setup computes.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Source
   * - macro area
     - 10,999 um2
     - the 18 macros' LEF sizes (below)
   * - placed standard cells
     - 18,374 um2
     - run 1, first placement (29,373 um2 of design area less the macros)
   * - routed cell area
     - 19,300 um2
     - the placed cells plus about 5% for the clock tree and hold repair
   * - core area
     - 65,867 um2
     - (10,999 + 19,300) / 0.46
   * - core
     - 405.918 x 162.270 um
     - 601 rows of 0.270 um, then 7,517 sites of 0.054 um for the area at 5:2
   * - die
     - 410.238 x 166.590 um
     - a margin of 8 rows (2.16 um) on every side

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - fakeram7_64x21
     - 5.510 x 11.200
     - 4
     - 247
   * - fakeram7_64x256
     - 33.250 x 46.800
     - 4
     - 6,224
   * - fakeram7_128x64
     - 16.720 x 21.600
     - 8
     - 2,889
   * - fakeram_256x128
     - 16.720 x 84.000
     - 1
     - 1,404
   * - fakeregfile_64x64
     - 8.360 x 28.000
     - 1
     - 234

The plan's first core (346 x 138 um, from an estimate of 11,000 um2 of routed
cells) placed at 61% in run 1, because the cell area came out at almost twice
the estimate. For a check on the new size, run 1's placed cells on the new core
give (10,999 + 18,374) / 65,867 = 44.6%, which leaves the 5% growth to reach
46%. Run 1 was synthesized with 16 tracker entries and before the timing fixes
that added port, holding and reset registers, so the next placement will
correct the estimate. The placement check accepts 39.3% to 47.0% before
routing, where the lower bound assumes the largest growth of 24% still to come.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 52979dc, with the outline above: a core of
405.918 x 162.270 um (2.50:1) inside a die of 410.238 x 166.590 um. The core
follows from the routed cell area and the 46% utilization as derived above,
and run 9 measured 46.37% on its routed database (``make targets``). A later
RTL change needs a reason from a report, a review finding or a failing test,
and is recorded with that reason in the run table.

Macro row
~~~~~~~~~

The macros stand in one row along the south edge, flush with the core's south
edge, in data-flow order from west to east. Every macro has its pins on one
vertical edge on M4, which faces west when the macro is unrotated (R0). The row
starts 40 um from the core's west edge, which leaves the south-west corner to
the ingress, the miss buffer and the register port. Each column that faces
west has an 8 um pin channel on its west side, and each column that faces east
has one on its east side. The positions follow from the flow's arithmetic and
do not depend on the core width, since the row is anchored at the west edge.

.. list-table::
   :header-rows: 1

   * - Column
     - Orientation
     - x (um)
     - Top (um)
     - Faces
   * - DC tags, four stacked
     - R0
     - 50.17 to 55.68
     - 47.4
     - west, to the slot register and the ingress
   * - DC data 0 to 3, one column each
     - R0
     - 63.72, 104.98, 146.23, 187.49, each 33.25 wide
     - 49.0
     - west, into its own pin channel; the read goes up to the station register above the row
   * - PC tag 0 with data 0 and 1
     - R0
     - 228.74 to 245.46
     - 67.0
     - west, to the lookup
   * - PC tag 1 with data 2 and 3
     - R0
     - 253.48 to 270.20
     - 67.0
     - west, to the lookup
   * - MSI PTE tags, two stacked
     - R0
     - 278.21 to 294.93
     - 45.4
     - west, to the MSI check and interrupt-file number
   * - MSI PTE data
     - MY
     - 294.95 to 311.67
     - 86.2
     - east, to the PTE register and the fabric port
   * - MRIF queue
     - MY
     - 319.68 to 328.04
     - 30.2
     - east, to the queue logic and the tracker

The MSI PTE tags and data stand back to back, their pins facing away from each
other, so they need no channel between them. That leaves 72.0 um east of the
row for the walker, the tracker and the fabric port. A channel shut in between
two columns gets a soft placement blockage, so only repair buffers go there.
The band north of the row holds the logic, flowing west to east: ingress and
miss buffer at the west edge, the lookup stations and the north context
registers above the DC data, the MSI check and MSI PTE control in the middle,
and the walker, tracker and fabric port at the east edge. The tallest column
(MSI PTE data) leaves 78 um of band above it, and the DC data leave 115 um.

Pins
~~~~

Pins are on M5 and M7 on the north and south edges and on M4 and M6 on the west
and east edges. The floorplan script places every north pin itself, on M5 at
one pin every seven tracks (0.336 um), each group centred in its span. Inside a
group the pins follow the port names, and a bus runs from bit 0 at the west end
to its top bit at the east end, so the translation team gets an order that
the script fixes. On the other edges the pin placer orders the pins inside each
group's span. The groups, with their spans on the resized die:

.. list-table::
   :header-rows: 1

   * - Edge
     - Group
     - Span (um)
     - Why there
   * - north
     - ``xlt_fsr_*``
     - 0 to 63.72 (west of DC data 0)
     - above the ingress, which takes the results
   * - north
     - ``xlt_ctx_*``
     - 63.72 to 220.74 (over DC data 0 to 3)
     - above the context store, at the shortest distance from the DC data
   * - north
     - ``xlt_gst_req_*``, ``xlt_gst_rsp_*``
     - 312.24 to 365.04 (132 pins at 0.4 um)
     - above the walker and the MSI check's output register
   * - north
     - ``xlt_ft_*``
     - 365.04 to 410.24 (113 pins at 0.4 um)
     - at the east end, the shortest way to the east edge
   * - east
     - ``fab_ft_*``
     - 129.68 to 166.59
     - the north end, next to the feedthrough input
   * - east
     - ``fab_req_*``
     - 87.21 to 129.68
     - beside the request register
   * - east
     - ``fab_rsp_*``
     - 0 to 87.21
     - beside the response register and the walker
   * - west
     - ``agg_hdr_*``
     - the whole edge
     - into the slot register
   * - south
     - ``reg_*``, ``scan_*``, ``mgmt_clk``, ``mgmt_rst_n``
     - 0 to 42.17
     - west of the macro row, beside the management domain
   * - south
     - ``clk``, ``rst_n``
     - 181.48 to 185.49
     - the pin channel between DC data 2 and 3, nearest the middle of the row

The east groups share the edge in proportion to their pin counts (113, 130 and
267). The floorplan step writes the north order for the translation team (see
the Integration notes, section North-edge pin order).

Power grid
----------

The grid is one voltage domain (VDD, VSS) with its pins on M9:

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
     - light straps, from the rails up
   * - M5 over macros
     - 0.312
     - 2.16
     - macro grid, down to the macros' M4 supply pins
   * - M6
     - 0.16
     - 5.4
     - light straps
   * - M7
     - 0.544
     - 2.688
     - straps, sharing the vertical current with M9
   * - M8, M9
     - 1.77
     - 5.556
     - mesh, nine strap pairs for every 50 um of bump pitch

The M2 rails connect straight to M5. The narrowest macros (5.5 um) would miss
the core's M5 pitch, so every macro gets its own M5 straps at 2.16 um inside a
1 um halo. The default via arrays from M6 to M7, M7 to M8 and M8 to M9 break
the deck's cut spacing, so their cut pitch is set by hand (0.078 um, 0.078 um
and 0.114 um). The M8 and M9 pitch puts every bump on a crossing of its own
net's straps. The platform gives M8 and M9 no resistance, which stops the grid
analysis, so the flow sets their resistance by hand.

For static IR drop the grid is fed at points on the M9 straps, one for each bump
of a 50 um array for each rail, not along whole straps. The VSS array is offset
by half a pitch in both directions, and every point moves to the nearest M9
strap of its net. On the resized die that gives 3 rows of 8 points for each
rail. The floorplan step writes the points for the IR analysis into the build
directory. Each macro's read power is added from the specification's limits:

.. list-table::
   :header-rows: 1

   * - Macro
     - Read power (mW)
     - Count
     - Total (mW)
   * - fakeram7_64x256
     - 2.0
     - 4
     - 8.0
   * - fakeram_256x128
     - 2.0
     - 1
     - 2.0
   * - fakeram7_128x64
     - 1.0
     - 8
     - 8.0
   * - fakeram7_64x21, fakeregfile_64x64
     - 0.5
     - 5
     - 2.5

The limit is 2% per rail. The block is flat, so that limit is its own and is
not shared with a lower level. The sign-off's static IR analysis runs on the
routed database with the activity of the sustained workload. In run 16 the
worst point of both rails lay at the first DC tag SRAM (``u_dc_cache.u_tag0``),
with 1.87% (13.1 mV) on VSS and 1.55% on VDD. The design review's risk for
this analysis, the power density over the PC and MSI PTE columns, is bounded
by that worst point, since the analysis covers the whole grid; no figure is
taken by region.

Clock tree and scan
-------------------

``clk`` enters at the south edge through the pin channel nearest the middle of
the macro row (between DC data 2 and 3) and is built as one tree. Registers are
grouped behind clock gates by enable. Clock nets are estimated on M5 (the flow
sets the clock wire RC to M5) and are routed on M5 to M7. ``mgmt_clk`` clocks
only the register port's management side and gets a small tree of its own.

The clock-tree stage (``flow/lib/cts.tcl`` with the block's ``clock.tcl``) works
in this order:

#. Registers that alone take an input from its port buffer, or alone drive an
   output's port buffer, are moved onto that buffer when the placer left them
   more than 10 um away. In run 7 that moved 183 registers, the farthest from
   74.5 um, most of them the feedthrough's.
#. The SRAM clock pins are taken off ``clk`` and the tree is built for the
   registers. Each SRAM pin then gets a BUFx12 of its own, fed from the tree
   net above its nearest leaf whose arrival comes nearest to a lead of 60 ps
   (slow corner) over that leaf. The SRAMs need 50 ps of hold and setup on
   inputs that come from registers, while their 218 ps read feeds logic, so the
   lead takes most of the hold padding off the SRAM inputs and gives the read
   path the time.
#. The tree builder clusters the registers of a clock net into leaves of up
   to 20 within 40 um only from 200 registers on. A smaller gated clock (most
   of the 193 clock gates) gets a plain H-tree instead, whose leaves hold
   about ten registers each (run 25: 16 leaf buffers and 13 dummy loads for a
   walk-queue gate's 140 registers). Leaves of one parent are therefore merged
   two at a time, nearest first, as long as a leaf stays within 20 registers
   and 40 um, and a merged leaf loses its dummy loads. Every tree buffer,
   root included, is a BUFx12.
#. The leaves are balanced to the mean register arrival. Each round reads every
   register's arrival midway between early and late at the slow corner, the
   measure that the port budgets use, and puts a BUFx4 ahead of the driver of
   every leaf whose registers arrive on average more than 20 ps before the
   mean. Five rounds are run. Late leaves are left alone.
#. The scan chains are stitched again, leaf by leaf in the tree's order (below).
#. Setup, then hold repair at both corners, with HB1xp67 and HB2xp67 let in for
   hold only.

The sign-off limits clock-pin slew to 60 ps at TT, a corner that the flow's
repair does not load. The ECO stage therefore reads every register's clock
pin at TT on the routed database in a session of its own and splits each
leaf with a pin over 55 ps: the registers are halved at the median along the
longer side of their box, and a twin buffer on the leaf's parent net drives
one half. In run 25 the clustered leaves reached 67.3 ps on one leaf of 20
registers over 40 x 27 um.

Without the balance step the tree on ``clk`` spanned 396 to 577 ps at the slow
corner and 225 to 335 ps at the fast one (run 7). The earliest registers were
behind the walker's clock gates, because the tree builder balances gated
branches against free ones only coarsely, and 5,573 registers arrived more
than 20 ps before the mean. On the same placement the balance step (run 8)
left 108 such registers and improved setup after repair from -17.0 to -10.0
ps and fast-corner hold from -9.1 to +6.8 ps. An earlier form of the stage
gave port registers that arrived early or late a buffer of their own. It read
the late arrival rather than the mean, so it took every register as about 24
ps late, and the balance step replaced it.

Scan is full scan in 12 chains. The floorplan step swaps every flop for the
scan flop of the same drive and threshold (SDFH, which has only QN, so every
stage inverts) and ties SE to ``scan_en``. After global placement the chains are
stitched by location inside each domain:

* Flops are split by the clock that reaches them, ``clk`` or ``mgmt_clk``, and the
  chains are balanced to within one flop. With run 1's 26,703 flops that is
  chains of 2,225 and 2,226.
* Chain 11 is headed by the management domain's flops, then a lockup latch
  (DLLx1) on ``mgmt_clk``, then the southmost core flops. Chains 10 down to 0
  take the core flops in bands from south to north. Each chain runs east along
  the lower half of its band and back west along the upper half.
* No chain ends on a synchronizer's first stage. If one would, that flop changes
  places with the nearest earlier flop that is not a first stage.
* Each ``scan_out`` gets a buffer beside the last flop of its chain, and the tie
  cells that held ``scan_out`` low in the RTL are removed. ``scan_en`` gets its own
  BUFx4 at its pin, because the port buffering leaves out inputs under case
  analysis.

Stitched by location alone, neighbouring stages often sit on different clock
leaves, and their skew beats the 27 ps clock-to-output of SDFH at the fast
corner: run 4 took 16,500 delay cells for hold on scan inputs. After the tree
each part of a chain (the management flops, the core flops) keeps its flops but
walks them leaf by leaf, and inside a leaf by nearest neighbour. The part ends
on the flop nearest its lockup latch or ``scan_out`` buffer, so that the
functional path to ``scan_out`` stays short, and never on a synchronizer's
first stage. In run 7 the 12 chains changed leaf 3,944 times, with the
nearest leaf next, and hold repair used 5,433 HB2xp67 in all. A change of
leaf is timed with the 5% on-chip variation on every tree stage below the two
leaves' common driver, so in run 16 3,014 of its 3,975 leaf changes still took
hold buffers. The leaves are therefore walked in the tree's own order, depth
first and nearest branch first at each driver, so that most steps go between
leaves of one driver. In the run 18 trial that left 696 leaf changes with
hold buffers and 2,633 hold buffers after the tree (run 16: 5,371).

The placement stage writes the chains into ``scan_chains.txt`` and the
clock-tree stage writes the final order into ``scan_chains_cts.txt``, which the
scan shift simulation reads.

Constraints
-----------

The constraints are in ps and fF, one file per mode, arranged by clock and by
interface. Both modes apply 5% early and late derates on cells and nets, and 10%
on the SRAM macros, which have a typical view only. Port delays are given
against the clock's mean arrival at the registers, from the sign-off command's
clock-arrival procedure, so a port budget does not change when the tree's
insertion delay does. Every output has a load of 4 fF and every input is driven
by BUFx2.

Functional mode (``func``):

.. list-table::
   :header-rows: 1

   * - Clock or interface
     - Constraint
     - Reason
   * - ``clk``, ``mgmt_clk``
     - 1000 ps and 5000 ps, uncertainty 30 ps setup, 8 ps hold
     - the targets
   * - ``scan_en``
     - case 0
     - held low outside scan shift
   * - west, ``agg_hdr_*``
     - 450 ps in and out
     - the aggregator's budget
   * - north, ``xlt_*`` including ``xlt_ft_*`` in
     - 650 ps in and out
     - the translation block compares its IOTLB tags in the same cycle
   * - east, ``fab_*`` including ``fab_ft_*`` out
     - 400 ps in and out
     - the fabric stop's budget
   * - south, ``reg_*``
     - 2000 ps in and out, on ``mgmt_clk``
     - the register port's budget
   * - ``rst_n``, ``scan_en``, ``scan_in[10:0]``, ``scan_out``
     - 500 ps, on ``clk``
     - chains 0 to 10 start and every chain ends in the core domain
   * - ``mgmt_rst_n``, ``scan_in[11]``
     - 500 ps, on ``mgmt_clk``
     - chain 11 starts in the management domain

The exceptions, each with its reason:

.. list-table::
   :header-rows: 1

   * - Exception
     - Reason
   * - ``set_max_delay 1000`` from ``mgmt_clk`` to ``clk`` and from ``clk`` to ``mgmt_clk``, ignoring clock latency
     - The two clocks are asynchronous. The request, acknowledge and reset-state handshakes cross through two-flop synchronizers, and the address and data buses are stable while the synchronized handshake qualifies them. One core period bounds each crossing so that the data arrive before the flag that qualifies them.
   * - ``set_false_path -hold`` in both directions between the clocks
     - There is no hold relation between asynchronous clocks. The crossings are timed for setup only, by the bound above.

Scan shift mode (``shift``): both clocks are 10,000 ps from one tester source,
so the two domains are timed as synchronous and the lockup latch covers their
skew. ``scan_en`` is case 1. Every port has 4000 ps (40% of the period) on the
tester side, on the clock of its domain (the management side's inputs, outputs
and ``scan_in[11]`` on ``mgmt_clk``, all others on ``clk``).

Shift keeps two exceptions of its own:

.. list-table::
   :header-rows: 1

   * - Exception
     - Reason
   * - ``set_max_delay 1000 -ignore_clock_latency`` and ``set_false_path -hold``, from ``mgmt_clk`` to the D pins of the register port's core-side crossing flops and from ``clk`` to the D pins of its management-side crossing flops
     - With ``scan_en`` high these flops take SI, so their D pins capture nothing in shift. The functional crossing paths into them are bounded as in ``func`` and need no hold relation.

The flow fails a stage on an unconstrained endpoint and on a constraint that
matches no object. Before stitching, the scan inputs of the flops are the only
endpoints left unconstrained.
