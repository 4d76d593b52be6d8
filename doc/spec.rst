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
at 1.0 GHz, flat, with 18 SRAM macros and about 50,000 standard cells.

What is seen at the ports and registers, with every field map, is in the
Interface specification. This document describes how the block does it, for
the people who design, verify and lay it out.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - ingress
     - ``ingress``
     - West input register, the slot arbiter, reservation counters, miss buffer and replays
   * - device-context cache
     - ``dc_cache``
     - 4 ways, 64 sets, tags and data in SRAM, valid bits and pseudo-LRU in flops
   * - process-context cache
     - ``pc_cache``
     - 2 ways, 128 sets
   * - lookup
     - ``lookup``
     - Hit and miss decision, way mux station, context assembly, context store and north output
   * - MSI check
     - ``msi_check``
     - Window compare, interrupt-file number, first-stage candidate table, verdicts
   * - MSI PTE cache
     - ``msi_pte_cache``
     - 2 ways, 128 sets, PTE decode and the MSI-path outcome
   * - walker
     - ``walker``
     - 8 walks of the device directory, process directory and MSI page table, fill buffers, G-stage requests
   * - fabric port
     - ``fabric_port``
     - East request arbiter with credits, MSI write FIFO, response routing by tag, restart after reset
   * - MRIF tracker
     - ``mrif_tracker``
     - ``MRIF_TRACKER_ENTRIES`` entries, each one MRIF update from atomic OR to notice
   * - MRIF queue
     - ``mrif_queue``
     - 64 MSIs waiting for a tracker entry, in the two-port macro, with a pre-lookup buffer of 4
   * - register port
     - ``reg_port``, ``reg_port_mgmt``, ``reg_port_core``
     - Management side, request and acknowledge crossing, registers, invalidation sequencing
   * - feedthrough
     - ``feedthrough``
     - Three registers, north to east
   * - wrappers
     - ``sram_sp_64x256``, ``sram_sp_64x21``, ``sram_sp_128x64``, ``sram_sp_256x128``, ``sram_2p_64x64``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - One wrapper for each SRAM type, the clock gate, the two-flop synchronizer, the reset synchronizer

The top module ``iommu_ctx_msi`` only instantiates units. One module per file,
in ``rtl/``, with the shared field maps in ``iommu_ctx_msi_pkg``.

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

Every wrapper has one-cycle read latency: the word at the address captured at
edge N is on ``rdata`` after edge N. ``rdata`` is only used in the cycle after a
read. A write does not change ``rdata``. On the two-port macro a read of the
address written at the same edge returns the old word. The kit ships no usable
model for several macros, so the project keeps behavioural models in ``sram/``.

Slot pipeline
-------------

The pipeline is free-running: it never stalls. At every edge the arbiter in the
ingress gives the next slot to one operation, and the operation moves one stage
per cycle. Each stage of a slot owns fixed SRAM accesses, so a fill or an
invalidation in one slot cannot disturb the lookups of the slots around it.

.. list-table::
   :header-rows: 1

   * - Edge after grant
     - Header (context path)
     - MSI path
     - Fill
     - Invalidation
   * - 0
     - ingress register
     - same
     - ingress register, victim way chosen from the valid and LRU flops
     - ingress register
   * - 1
     - DC and PC tag macros capture the index; valid bits sampled
     - same
     - DC or PC tag write
     - DC or PC tag read
   * - 2
     - tag compare, hit register
     - same
     - valid bit set
     - compare, valid bits of matching ways cleared; "all" clears the cache's valid bits
   * - 3
     - DC and PC data macros of the hit way capture the index
     - same
     - DC or PC data write
     -
   * - 4
     - station register above the DC data row; miss decision, walk request, ordering check
     - same
     -
     -
   * - 5
     - north context register, into the context store
     - window compare and interrupt-file number register
     -
     -
   * - 6
     - translation block samples (latency 6 of 7)
     - MSI PTE tag macros capture the index
     - MSI PTE tag write
     - MSI PTE tag read
   * - 7
     -
     - tag compare, hit register; PTE miss: walk request
     - valid bit set
     - compare and clear
   * - 8
     -
     - MSI PTE data macro reads word {set, way}
     - MSI PTE data write
     -
   * - 9
     -
     - PTE register, decode
     -
     -
   * - 10
     -
     - east request register drives ``fab_req``; MRIF updates go to the tracker or queue
     -
     -
   * - 11
     -
     - fabric samples (latency 11 of 12)
     -
     -

The proof that the fixed edges need no interlock is short. A lookup in slot s
reads tags at s+1 and data at s+3, and a fill in slot t writes them at t+1 and
t+3. If s < t the lookup reads the old tag and the old data, and if s > t it
reads the new tag and the new data, so it always sees one whole entry. The same
holds at s+6 and s+8 for the MSI PTE cache. Valid bits are sampled at the tag
edge for the same reason.

Two fills hold one 256-bit fill station register between them, loaded from the
walker's fill buffer at the edge after the grant and read at edge 3 (DC, PC) or
edge 8 (MSI PTE). The arbiter therefore grants a fill at most once every 8
slots. Fills are rare, so this costs nothing measurable.

Duplicate entries are allowed. Two walks of one key can both install it (a
header that missed while the first walk was being installed). A lookup that
hits several ways takes the lowest, and an invalidation clears them all.

Arbiter and reservations
~~~~~~~~~~~~~~~~~~~~~~~~

The arbiter serves, in this order: fills, invalidations, replays of the miss
buffer, MRIF queue re-lookups, first-stage results, and new headers. It decides
one cycle ahead, so ``agg_hdr_ready`` and ``xlt_fsr_ready`` are registers: ready for
the next edge is 1 only if no higher class has a request now and every
reservation below has room. A header is accepted exactly when it is granted, so
its latency never includes a wait behind a replay or a fill.

An operation is granted only when every buffer it may need downstream has a
reserved place. Each reservation is returned as soon as the operation is known
not to need it. Each buffer is at least as deep as its reservation loop, which
runs from the edge that reserves to the edge at which the ingress sees the
return.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Depth
     - Reserved by
     - Returned
   * - context store
     - 8
     - every header and replay
     - when its context leaves on ``xlt_ctx``, or at edge 5 when it does not go north
   * - MSI write FIFO in the fabric port
     - 13
     - every write header or replay, every first-stage result and re-lookup
     - at edge 9 unless it becomes an interrupt-file write, which then holds a FIFO place until sent
   * - MRIF queue word
     - 64
     - every write header or replay and every first-stage result
     - at edge 5 when outside the MSI path, at edge 9 unless the PTE is MRIF mode, else when the word leaves the queue (or at once when the MSI takes a tracker entry directly)
   * - first-stage candidate entry
     - 16
     - every write header or replay
     - at edge 5 unless the write becomes a candidate, else when its verdict is accepted
   * - miss buffer place
     - 16
     - every header, first-stage result, and re-lookup-free op that can miss
     - at edge 8 unless it missed; a replay keeps the place it has

A first-stage result needs no context place, so ``xlt_fsr_ready`` never depends on
``xlt_ctx_ready``, and the verdict FIFO has one place for each of the 16 indexes,
so verdicts never wait on the context channel either.

Miss buffer and replays
~~~~~~~~~~~~~~~~~~~~~~~

An operation that misses at edge 4 (device or process context) or at edge 7 (MSI
PTE) is written into the miss buffer with the key it waits for (kind and device
ID, device ID and process ID, or PTE address) and a walk request goes to the
walker. The walker answers with a broadcast ``walk_done`` that carries the kind and
key, a fault flag and cause, and whether the walk was stale. Every entry that
waits for that key becomes ready. Ready entries are replayed oldest first, and
an entry is never replayed while an older entry of the same device is still in
the buffer, so headers of one device leave in arrival order. A replay that
misses again keeps its place. A replay of a faulted walk goes north faulted (or,
for a PTE walk, is discarded with the fault recorded).

To keep arrival order, a header whose device already has entries in the miss
buffer joins them even when it hits. It is written with no key and becomes ready
at once, but waits behind the older entries of its device.

A walk covers one key: a device context, one process context, or one MSI PTE.
After a device context is installed, the replay of a header with a process ID
may then miss the process context and walk again. This costs one replay (about
5 cycles) and keeps each walk to one table.

First-stage candidates
~~~~~~~~~~~~~~~~~~~~~~

At edge 5, a write that is an MSI candidate but not on the direct path takes an
entry of the 16-entry candidate table, which stores its MSI window (mask,
pattern), msiptp PPN, ``wdata``, device ID and header address bits 11:2. It goes
north with ``fsr_wanted`` and the index. When its first-stage result is granted,
the window is checked at edge 5 of that slot against the stored entry (no second
DC lookup), a verdict is written to the verdict FIFO, and a result in the window
continues on the MSI path at edge 6. The entry is freed when its verdict is
accepted on ``xlt_gst_req``.

MRIF path
~~~~~~~~~

An MSI whose PTE is in MRIF mode takes a tracker entry at edge 10 when one is
free and the queue is empty, and otherwise waits in the queue. The queue word
holds the PTE address and the identity, so no cache line is pinned. The queue
looks up the PTE again for up to four words ahead of time (the pre-lookup
buffer): each re-lookup is an arbiter class and its result comes back at edge 9.
A word leaves the queue, in queue order, only once its re-lookup has hit and a
tracker entry is free for it, so a later MSI to the same MRIF never overtakes
it. A re-lookup that misses starts the PTE walk; the younger re-lookups are
dropped and redone from that word when ``walk_done`` for its PTE address arrives.
Any MSI PTE invalidation empties the pre-lookup buffer. A re-lookup that finds
a flat PTE sends the identity as an interrupt-file write to that PTE's address;
one that finds an invalid or misconfigured PTE, or whose walk faulted, records
the fault and removes the word.

A tracker entry issues the atomic OR, waits for its acknowledge, then issues the
notice and frees itself. A new MSI to an MRIF with live entries chains behind the
youngest live entry of that MRIF. It is merged into that entry (its bit ORed into
the operand) only when that entry has not yet issued its atomic and targets the
same doubleword; otherwise it takes an entry of its own and waits for its
predecessor's acknowledge. An atomic with an error status frees its entry without
a notice, records the fault and releases its successor.

With 16 entries and a 150-cycle atomic round trip, an entry is busy for the round
trip plus its own cycles (issue, notice, refill from the pre-lookup buffer), so
the block reaches one update per (150 + overhead) / 16 cycles when at least 16
MRIFs are in flight. The specification holds entries times cycles per update to
at most 170, which leaves 20 cycles of the block's own per entry.

Unit interfaces
---------------

Signals between units, named as at the unit's ports. All are on ``clk`` and
synchronous. "Pulse" means one cycle. Directions are from the unit named first.

ingress, caches, lookup, MSI check and MSI PTE cache to the walker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``ctx_walk_valid``
     - 1
     - Pulse at edge 4: walk the key below (joined to a walk in progress of the same key)
   * - ``ctx_walk_kind``
     - 1
     - 0 device context, 1 process context
   * - ``ctx_walk_device_id``, ``ctx_walk_process_id``
     - 24, 20
     - Key
   * - ``ctx_walk_dc``
     - 256
     - For a process-context walk: the packed device context from the station register
   * - ``pte_walk_valid``
     - 1
     - Pulse at edge 7: walk the MSI PTE at ``pte_walk_addr``
   * - ``pte_walk_addr``
     - 44
     - PTE address bits 47:4
   * - ``walk_done_valid``
     - 1
     - Pulse from the walker: a walk ended, or its fill was granted
   * - ``walk_done_kind``
     - 2
     - 0 device context, 1 process context, 2 MSI PTE
   * - ``walk_done_device_id``, ``walk_done_process_id``, ``walk_done_pte_addr``
     - 24, 20, 44
     - Key of the walk
   * - ``walk_done_fault``, ``walk_done_cause``
     - 1, 12
     - The walk faulted and installed nothing
   * - ``fill_valid``
     - 1
     - The walker has a fill waiting; held until ``fill_grant``
   * - ``fill_kind``
     - 2
     - 0 DC, 1 PC, 2 MSI PTE
   * - ``fill_device_id``, ``fill_process_id``, ``fill_pte_addr``
     - 24, 20, 44
     - Key to install
   * - ``fill_data``
     - 256
     - DC word, or PC / PTE in bits [127:0]; held until the edge after ``fill_grant``
   * - ``fill_grant``
     - 1
     - Pulse from the ingress: the fill has its slot; ``fill_data`` is taken at the next edge
   * - ``walks_busy``
     - 4
     - Walks in progress, for ``STATUS``

The walker accepts every walk request. It keeps requests that find no free walk
in a FIFO (at most one per distinct key, 24 places) and dedups new requests
against walks in progress and the FIFO. ``walk_done`` for a walk that installs is
sent in the cycle of its ``fill_grant``.

MSI PTE cache to the fabric port and the MRIF units
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``msi_write_valid``
     - 1
     - Pulse at edge 9 (from the PTE register): an interrupt-file write
   * - ``msi_write_req``
     - 128
     - The fabric request, formatted (``fab_req_t``, opcode 2, tag 0)
   * - ``msi_fifo_count``
     - 4
     - From the fabric port: requests in the MSI write FIFO and its output register
   * - ``mrif_msi_valid``
     - 1
     - Pulse at edge 9: an MRIF update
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
     - From the MRIF queue: words in the queue, including the pre-lookup buffer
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
     - Pulse at edge 9 of the re-lookup's slot
   * - ``relookup_done_slot``, ``relookup_done_hit``
     - 2, 1
     - Which one, and whether the PTE hit
   * - ``relookup_done_mode``
     - 2
     - 0 MRIF, 1 flat, 2 discard with fault, 3 discard without fault
   * - ``relookup_done_cause``
     - 12
     - For mode 2
   * - ``relookup_done_mrif_addr``, ``relookup_done_nppn``, ``relookup_done_nid``, ``relookup_done_flat_ppn``
     - 39, 36, 11, 36
     - From the PTE
   * - ``pte_fault_valid``, ``pte_fault_cause``, ``pte_fault_device_id``
     - 1, 12, 24
     - Pulse from the MSI PTE cache: a discarded MSI

A re-lookup that finds a flat PTE is turned into an interrupt-file write by the
MSI PTE cache itself, on ``msi_write_valid``, since it holds a FIFO reservation.

Fabric port, walker and tracker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``walker_req_valid``, ``walker_req``, ``walker_req_ready``
     - 1, 128, 1
     - Walker reads (opcode 0, tag {0, walk, half}); valid/ready
   * - ``tracker_req_valid``, ``tracker_req``, ``tracker_req_ready``
     - 1, 128, 1
     - Tracker atomics (tag 0x40 + entry) and notices (tag 0); valid/ready
   * - ``walker_rsp_valid``, ``walker_rsp_tag``, ``walker_rsp_status``, ``walker_rsp_data``
     - 1, 4, 2, 256
     - Pulse: a read response, from the response register
   * - ``tracker_rsp_valid``, ``tracker_rsp_entry``, ``tracker_rsp_status``
     - 1, 5, 2
     - Pulse: an atomic acknowledge
   * - ``fabric_quiet``
     - 1
     - The fabric port is in its restart period after a core reset

The fabric port sends at most one request per cycle, in this order: the MSI write
FIFO, the tracker, the walker, with the tracker and walker taking turns when the
FIFO is empty. The MSI write FIFO is bypassed when it is empty and a credit is
held, so an interrupt-file write leaves at edge 10.

Register port to the other units
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``ddtp_mode``, ``ddtp_ppn``
     - 4, 36
     - The ``DDTP`` register
   * - ``inval_valid``
     - 1
     - Held until ``inval_grant``: an invalidation for the ingress
   * - ``inval_op``, ``inval_device_id``, ``inval_process_id``, ``inval_pte_addr``
     - 4, 24, 20, 44
     - As in ``INVAL``
   * - ``inval_grant``
     - 1
     - Pulse from the ingress. The walker sees the same ``inval_*`` and ``inval_grant``
       and marks matching walks stale in that cycle; queued walk requests are not marked,
       since they read memory later.
   * - ``inval_tags_done``
     - 1
     - Pulse from the ingress at edge 8 of the invalidation's slot: tags are clear
   * - ``fsr_live``
     - 16
     - From the MSI check: candidate entries in use
   * - ``mrif_drain_mark``, ``mrif_drained``
     - 1, 1
     - To and from the MRIF queue and tracker: pulse to mark every queued word and live
       entry; ``mrif_drained`` is 1 once every marked one has completed
   * - ``pte_fault_*``, ``queue_fault_*``, ``tracker_fault_*``
     - 1, 12, 24 each
     - ``_valid``, ``_cause``, ``_device_id``: discarded MSIs, from the MSI PTE cache, the MRIF
       queue and the tracker. A word in the MRIF queue does not keep its device ID, so the
       queue reports device ID 0.

The invalidation sequence in the core side of the register port: ``inval_valid``
until the grant; ``inval_tags_done`` at edge 8 of its slot. At edge 12 every
MSI-path operation granted before it has reached edge 10, so the register port
then snapshots ``fsr_live`` and pulses ``mrif_drain_mark``. It acknowledges once
every snapshot candidate entry has been freed and ``mrif_drained`` is 1. Later
traffic can only add work that is not waited for, so the acknowledge cannot be
held off for ever.

A candidate entry is freed only when its verdict has been accepted and its MSI
has left the MSI path (reached edge 10, or been discarded). A first-stage result
whose PTE misses is replayed from the miss buffer and needs the entry again.

Clocks, resets and modes
------------------------

``clk`` clocks every unit but the management side of the register port, which
is on ``mgmt_clk`` (under 100 flops). Registers are grouped behind clock gates by
enable (context store entries, candidate table entries, miss buffer entries,
fill buffers, tracker entries). Each clock gate is the ``clock_gate`` wrapper
around ICGx1 with ``scan_en`` on its SE pin.

Flops reset synchronously, because ASAP7's scan flops have no reset pin. Each
reset pin feeds its own domain's ``reset_sync`` (two flops). Each domain's reset
state is synchronized into the other with ``sync_2ff``. Data paths whose
registers need no reset (SRAM data, payloads qualified by a valid bit that is
reset) have none.

The register port is a four-phase handshake across the clocks. The management
side registers the request, address, write flag and data, and raises its
request flag only while its synchronized acknowledge is low and the core is out
of reset. The core side synchronizes the request flag with two flops, performs
the access, and raises its acknowledge, which the management side synchronizes
back. Address, write data and read data are held stable by the handshake and
sampled only after the synchronized flag, so they need no synchronizer; their
paths have a 1.0 ns maximum delay in the constraints. The core raises its
acknowledge only while the request that started the access is still high, and
returns to idle without one if the request falls. The management side ignores
acknowledge and read data while the core is in reset and repeats a pending
access once the core leaves reset.

Modes are ``func`` and ``shift`` (scan shift, both clocks at 10 ns). Scan is full
scan in 12 chains, stitched by placement inside each domain after global
placement. The management domain's flops head chain 11 behind a lockup latch.
No chain ends on a synchronizer's first stage.
