Protocol models
===============

Two Murphi models check the rules of the MRIF path and of the lookup pipeline
before their RTL is written. ``make model`` runs both with rumur, compiles the
generated C with ``-O2 -mcx16`` and runs each verifier on 4 threads. It fails
on any error and on a verifier that does not finish within 300 s.
``make model-faults`` plants one fault at a time in a copy of a model and
passes only if the verifier reports that fault with the expected message.

MRIF model
----------

``murphi/mrif.m`` holds the messages of the MRIF path. MSIs arrive for two
PTEs (each PTE names its own MRIF) and four identities over two doublewords.
An MSI whose PTE is in MRIF mode takes a tracker entry, is absorbed by the
youngest waiting entry of its MRIF, or waits in the queue. Queue words are
looked up again ahead of the head in queue order. A re-lookup that misses
walks its PTE, cancels the younger re-lookups and restarts from its own word
when the walk ends. The head word leaves as a tracker entry, a flat write or a
fault. The fabric performs each atomic OR and answers with ok or error in any
order. Software changes one PTE (to MRIF, flat or invalid mode) or retires
the page table, and invalidates it. One core reset may come at any time, after
which the fabric port stays quiet until every answer to a request from before
the reset has arrived and been dropped.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
   * - MSIs in one run
     - 3
   * - PTEs (MRIFs)
     - 2
   * - Queue words
     - 2 (the look-ahead of 4 words therefore never binds)
   * - Tracker entries
     - 3
   * - PTE changes or table retirements
     - 1
   * - Core resets
     - 1

The checks are assertions on the state and two liveness properties:

* A notice is issued only when the fabric has performed the atomic OR of
  every MSI in its entry.
* No atomic OR is issued, and none is performed, while an older MSI to the
  same MRIF is still queued or sits in an entry that has not issued. An
  absorbed MSI counts as issued with its entry.
* Every MSI ends exactly once, as an OR with its notice, a flat write or a
  fault. MSIs that a core reset drops are counted as lost.
* No atomic OR, flat write or notice uses a PTE value that an acknowledged
  invalidation has replaced, and no walk reads a retired table.
* No answer to a request from before a core reset is accepted.
* From every state, every MSI can still leave and every invalidation can
  still be acknowledged (rumur ``liveness``, which also covers deadlock).

Lookup model
------------

``murphi/lookup.m`` runs the lookup pipeline one clock edge per rule. The
environment picks, at each edge, whether a header is offered and for which
device, whether it needs a first-stage result, the north ready, which walk
advances, the victim way for a fill and whether software rewrites a context.
The arbiter grants at most one class per edge, in the order fills,
invalidations, replays, first-stage results and new headers. A header or
replay is granted only with a context slot reserved. The tag SRAM is read and
written at edge 1 and the data SRAM at edge 3, the hit decision is taken at
edge 2 and the context register is loaded at edge 5. A header that misses, or
whose device has an older header in the miss buffer or in replay, joins the
miss buffer and its device's walk. A walk reads memory, its answer returns
later, and its fill is installed only if no invalidation marked the walk
stale before the fill's tag edge. The headers of a walk are replayed after its
fill, oldest first. Once in a run, a replay that hits may instead go back to
the miss buffer ready at once, as a write replay does when it finds that it
needs a candidate entry. It can then be granted again behind a younger replay
of its device, which at its hit decision counts it as waiting. A first-stage
header holds the single candidate entry until its result has been granted. The translation block keeps
``xlt_ctx_ready`` low while it holds a result that we have not taken.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
   * - Headers in one run
     - 3
   * - Devices, all in one set
     - 2 (the victim way is free, so a fill can evict the other device)
   * - Ways
     - 2
   * - Walks
     - 2
   * - Context slots
     - 2
   * - First-stage candidate entries
     - 1
   * - Context rewrites
     - 1
   * - Replays that go back at their own decision
     - 1

The checks are:

* Ownership: a header leaves north once, and the context store never
  overflows.
* Data: the data read at edge 3 belongs to the header's device, and its
  version is at least the one made visible by the last invalidation granted
  before the header. A header granted after an invalidation never gets a
  context that a stale walk installed.
* Order: no header leaves while an older header of its device is still in
  the pipeline or the miss buffer.
* Deadlock: the stuttering check of rumur. Once every header is done the
  model marks time, and any other state that no edge changes is reported.

Run times and results
---------------------

Measured with ``make model`` on 4 threads, and ``make model-faults`` for the
planted faults:

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Time
     - Result
   * - ``mrif``
     - 1,372,717
     - 14 s
     - no error
   * - ``lookup``
     - 5,662,615
     - 194 s
     - no error

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Model
     - Reported as
   * - notice allowed while the atomic is outstanding
     - ``mrif``
     - notice issued before its bitmap update
   * - absorb into any waiting entry of the MRIF, not only the youngest
     - ``mrif``
     - atomic OR issued ahead of an older MSI to the same MRIF
   * - quiet period ends before old answers have arrived
     - ``mrif``
     - response to a request from before the core reset accepted
   * - invalidation acknowledged without waiting for older words and entries
     - ``mrif``
     - atomic OR uses an invalidated PTE
   * - a hit does not join older headers of its device
     - ``lookup``
     - header leaves ahead of an older header of its device
   * - stale walk installs its fill
     - ``lookup``
     - header leaves with stale context
   * - first-stage result waits for a context slot
     - ``lookup``
     - deadlock
   * - a replay does not count older replays granted after it
     - ``lookup``
     - header leaves ahead of an older header of its device

The absorb fault reproduces the case of four MSIs to one MRIF. MSI 0
(doubleword 1) takes entry 0, MSI 1 (doubleword 0) takes entry 1 behind it,
and MSI 2 (doubleword 1) is absorbed by entry 0. Entry 0 then issues and sets
the bit of MSI 2 ahead of MSI 1.

The deadlock fault shows the north edge of the review: a first-stage context
has gone north, the translation block holds its result and keeps ready low,
two more contexts fill the store, and the result can never be granted.

The last fault lets a replay count only the older headers of its device that
are in the miss buffer. An older header goes back at its hit decision, ready at
once, and is granted again while a younger header of its device is in the
pipeline, which then leaves first. Without the replay that goes back, the
model cannot reach this case.

Counterexamples
---------------

The first run of the MRIF model failed with "atomic OR uses an invalidated
PTE". Software retires the MSI page table at P and invalidates its PTEs. After
the command has taken effect an MSI of the same device arrives, still finds P
in the cached device context, and takes a tracker entry. The command was not
waiting for it, so it is acknowledged, and the entry then issues an atomic OR
whose address came from P. No ordering inside the block can stop this while
the device context still names P. The model now assumes that the device
context is invalidated first, so MSIs that arrive after the PTE command
resolve to the new table.

Each trace becomes a bench test:

.. list-table::
   :header-rows: 1

   * - Trace
     - Bench test
   * - retired table, MSI accepted between the PTE invalidation and its acknowledge
     - Move a device to a new MSI page table, invalidate its device context and then the old PTEs while MRIF MSIs are queued, and check that nothing reads or uses the old page after the acknowledge.
   * - absorb into an older entry
     - MSIs 5, 6, 70 and 7 to one MRIF with entries busy, checking that the bitmap update for 7 reaches memory after the one for 70.
   * - notice before acknowledge
     - Fabric model that delays one acknowledgement by 150 cycles and returns later ones first, checking that every notice follows its own acknowledgement.
   * - old answer after a core reset
     - Core reset with atomics outstanding, the fabric answering them during the quiet period, and a new MSI on the same tag right after it.
   * - acknowledge before older queue words finish
     - PTE changed from MRIF to flat mode with words queued behind a full tracker, checking that no atomic OR to the old MRIF issues after the acknowledge.
   * - hit passing an older miss
     - Two headers of one device, the first missing and the second hitting one cycle later, checking north order.
   * - stale fill installed
     - Context rewritten and invalidated while its walk's read is in flight, then a hit on that device, checking the context returned.
   * - first-stage result behind the context channel
     - ``xlt_ctx_ready`` held low while a first-stage result is owed, checking that ``xlt_fsr_ready`` stays high.

Decisions
---------

These rules were settled to write the models and belong in the
specification:

* A new MSI that a waiting entry can absorb needs no free entry, both on
  arrival with the queue empty and at the queue head.
* An entry keeps a pointer to its predecessor, taken only if that entry has
  not been acknowledged. Every acknowledgement, ok or error, clears the
  pointers that name it.
* A walk that returns an invalid or misconfigured PTE installs nothing and
  ends the waiting word as a fault, otherwise the head would miss forever.
* A stale head walk sends its word back to re-lookup. No other walk starts
  for the queue while a head walk is out.
* Software invalidates a device context that names an MSI page table before
  it invalidates the PTEs of that table, when it moves the device to another
  table.
* The quiet period after a core reset ends only when every request from
  before the reset has been answered, and a command that the core had taken
  is repeated by the management side.
* A replayed header counts as waiting in the miss buffer until its own hit
  decision at edge 2, so a younger header of its device joins behind it.
* A fill checks the stale mark of its walk at its tag edge (edge 1 of the
  fill), not at its grant, so an invalidation granted one cycle before the
  fill still stops it.
* An invalidation is visible to every header granted after it, because it
  clears the tags at edge 1 and a later header reads them at its own edge 1.

Cases of the second review
--------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - What the models show
   * - Invalidation acknowledged while waiting MSIs use the old table
     - Shown for queue words and tracker entries in the MRIF model (planted fault "acknowledged without waiting"). It also found the ordering rule for the device context above. First-stage candidate entries are not modelled.
   * - Queued MSI whose PTE is no longer an MRIF PTE
     - Shown. Flat, invalid and walk-error outcomes all leave the queue, and the liveness property holds.
   * - No verdict for a first-stage result taken as an MSI
     - Not shown. The lookup model frees the candidate when the result is granted, which assumes a verdict for every result. The translation block's held headers are not modelled.
   * - Absorbing breaks arrival order within one MRIF
     - Shown. The planted fault is the case of the review, and the youngest-entry rule passes.
   * - Core reset leaves the north channels out of step
     - Not shown. The MRIF model resets the fabric side only, and the lookup model has no reset.
   * - One-at-a-time re-lookups cannot sustain the MRIF rate
     - Order and progress of the pipelined re-lookups, with cancel on a miss and flush on an invalidation, are shown. The rate itself is for the bench.

Left out
--------

The MRIF model takes the first PTE lookup of an arriving MSI as one step and
leaves its walk to the lookup model. It has no fabric credits, no 64-word
reservation and a single reset. A run with 4 MSIs took over 8 minutes with 3
entries and did not finish in 280 s with 2, so 3 MSIs are kept. The lookup
model covers only the device-context cache. It leaves out the process-context
and MSI PTE caches, walk errors, two-read extended contexts, G-stage
requests, the miss-buffer reservation, reset and the MRIF re-lookup class,
which takes a grant but no device-context access. The candidate class of
replays, held direct-path writes and marked entries are left out too, and the
one replay that goes back stands for every cause that sends a replay back
ready at once. A run with 3 devices did not finish in 280 s.
