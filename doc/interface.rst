Interface specification
=======================

This document says what is seen at the ports and registers of ``iommu_ctx_msi``.
It is written so that a testbench can be built from it alone. The behaviour
follows the RISC-V IOMMU Architecture Specification (chapters "Data Structures"
and "MSI Address Translation") wherever this document does not say otherwise.
Bit fields are given as ``[msb:lsb]`` and every multi-bit value is unsigned.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.0 ns. Every channel except the register port is on ``clk``.
   * - ``mgmt_clk``
     - in
     - Management clock, 5.0 ns, asynchronous to ``clk``. Only the register port.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous at the pin, synchronized inside.
   * - ``mgmt_rst_n``
     - in
     - Management reset, active low, asynchronous at the pin, synchronized inside.
   * - ``scan_en``
     - in
     - Scan shift enable. Held at 0 in functional operation.
   * - ``scan_in[11:0]``, ``scan_out[11:0]``
     - in, out
     - Twelve scan chains. ``scan_out`` is 0 in functional operation of the RTL.

Both clocks must run while their reset is asserted, and a reset must be held
for at least 4 cycles of its own clock. The core reset passes two synchronizer
stages and one distribution register. If E is the first rising edge of ``clk``
that samples ``rst_n`` low, every ready and valid output on ``clk`` is 0 from
just after edge E+2, so no transfer takes place at edge E+3 or later while the
reset lasts. If R is the first edge that samples ``rst_n`` high again, the block
leaves reset after edge R+2 and its readies can rise after edge R+3 at the
earliest. The management reset passes two synchronizer stages into the register that
drives ``reg_ack``. If M is the first rising edge of ``mgmt_clk`` that samples
``mgmt_rst_n`` low, ``reg_ack`` is 0 from just after edge M+2.

At power-on the core's ready and valid outputs are unknown until just after edge
E+2 of the first core reset, because its flops have no asynchronous reset. Its
neighbours must ignore them until then. The management side's flops, including
the request and state flags that the core side synchronizes, are unknown until
the management reset has reached them. ``rst_n`` must therefore stay low until
edge M+3 of ``mgmt_clk`` has passed, which is 4 management cycles (20 ns) after
M, or the core can leave reset while reading a random request. After power-on
either reset may be applied alone.

Channels on ``clk``
-------------------

A valid/ready channel transfers one word on every rising edge of ``clk`` at
which both valid and ready are 1. A sender never lowers valid, or changes data,
while valid is 1 and ready is 0. A receiver may raise or lower ready at any time.

.. list-table::
   :header-rows: 1

   * - Edge
     - Channel
     - Ports
     - Direction
   * - west
     - header in
     - ``agg_hdr_valid``, ``agg_hdr_ready``, ``agg_hdr_data[147:0]``
     - in (ready out)
   * - north
     - context out
     - ``xlt_ctx_valid``, ``xlt_ctx_ready``, ``xlt_ctx_data[319:0]``
     - out (ready in)
   * - north
     - first-stage result in
     - ``xlt_fsr_valid``, ``xlt_fsr_ready``, ``xlt_fsr_data[127:0]``
     - in (ready out)
   * - north
     - G-stage request and verdict out
     - ``xlt_gst_req_valid``, ``xlt_gst_req_ready``, ``xlt_gst_req_data[63:0]``
     - out (ready in)
   * - north
     - G-stage response in
     - ``xlt_gst_rsp_valid``, ``xlt_gst_rsp_ready``, ``xlt_gst_rsp_data[63:0]``
     - in (ready out)
   * - north to east
     - feedthrough
     - ``xlt_ft_valid``, ``xlt_ft_data[111:0]`` in; ``fab_ft_valid``, ``fab_ft_data[111:0]`` out
     - no handshake
   * - east
     - fabric request (credited)
     - ``fab_req_valid``, ``fab_req_data[127:0]``, ``fab_req_credit``
     - out (credit in)
   * - east
     - fabric response
     - ``fab_rsp_valid``, ``fab_rsp_tag[7:0]``, ``fab_rsp_status[1:0]``, ``fab_rsp_data[255:0]``
     - in, no ready

Header (``agg_hdr_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [5:0]
     - ``tag``
     - The aggregator's transaction tag, returned unchanged
   * - [29:6]
     - ``device_id``
     - Requester's device ID
   * - [30]
     - ``pid_valid``
     - The request carries a process ID
   * - [50:31]
     - ``process_id``
     - Process ID (PASID)
   * - [51]
     - ``priv``
     - Privileged access requested
   * - [52]
     - ``exec``
     - Instruction fetch
   * - [53]
     - ``write``
     - Write (1) or read (0)
   * - [115:54]
     - ``addr``
     - Address bits 63:2 (IOVA, or GPA where the first stage is Bare)
   * - [147:116]
     - ``wdata``
     - First 32 bits of a write's data; the MSI data value

Context (``xlt_ctx_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [147:0]
     - ``header``
     - The header as received
   * - [148]
     - ``fault``
     - The request is faulted. ``cause`` gives the reason and bits [319:161] are 0.
   * - [160:149]
     - ``cause``
     - RISC-V IOMMU fault cause (table below); 0 when ``fault`` is 0
   * - [164:161]
     - ``iohgatp_mode``
     - DC.iohgatp.MODE
   * - [180:165]
     - ``gscid``
     - DC.iohgatp.GSCID
   * - [216:181]
     - ``iohgatp_ppn``
     - DC.iohgatp.PPN[35:0]
   * - [220:217]
     - ``fs_mode``
     - First-stage mode: DC.fsc.MODE when DC.tc.PDTV is 0, PC.fsc.MODE when
       PDTV is 1 and a process context applies, else 0 (Bare)
   * - [256:221]
     - ``fs_ppn``
     - The matching first-stage root PPN[35:0], 0 when ``fs_mode`` is 0
   * - [276:257]
     - ``pscid``
     - DC.ta.PSCID when PDTV is 0, PC.ta.PSCID when a process context applies, else 0
   * - [288:277]
     - ``tc``
     - DC.tc[11:0]
   * - [289]
     - ``pc_ens``
     - PC.ta.ENS, 0 without a process context
   * - [290]
     - ``pc_sum``
     - PC.ta.SUM, 0 without a process context
   * - [291]
     - ``fsr_wanted``
     - The write is a first-stage MSI candidate: the translation block must
       return its first-stage result on ``xlt_fsr`` with ``fsr_index``
   * - [295:292]
     - ``fsr_index``
     - Candidate index, 0 to 15; 0 when ``fsr_wanted`` is 0
   * - [319:296]
     - reserved
     - 0

A process context applies when DC.tc.PDTV is 1, DC.fsc.MODE is not Bare, and the
header has ``pid_valid`` set, or has it clear while DC.tc.DPE is 1 (then process
ID 0 is used). When PDTV is 1 and no process context applies, the first stage is
Bare.

First-stage result (``xlt_fsr_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [3:0]
     - ``index``
     - The ``fsr_index`` of the context it answers
   * - [4]
     - ``fault``
     - First-stage translation faulted; the translation block reports the fault itself
   * - [52:5]
     - ``gpa``
     - Guest-physical address bits 49:2
   * - [127:53]
     - reserved
     - 0

G-stage request and verdict (``xlt_gst_req_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bits [1:0] give the kind of beat. A G-stage request is two consecutive beats,
kind 0 then kind 1, with no other beat between them.

.. list-table::
   :header-rows: 1

   * - Kind
     - Bits
     - Fields
   * - 0, request beat 1
     - [4:2] walk, [11:8] iohgatp MODE, [27:12] GSCID, [63:28] iohgatp PPN[35:0]
     - the guest whose G-stage tables translate the address
   * - 1, request beat 2
     - [4:2] walk, [5] write access (always 0: the walker only reads), [43:6] GPA[49:12]
     - the guest page to translate
   * - 2, verdict
     - [5:2] candidate index, [6] ``taken``
     - one for every first-stage result, in the order the results were accepted

``taken`` = 1 means that the write was handled here as an MSI: the translation
block discards the header it holds for that index. ``taken`` = 0 means that it
continues with G-stage translation of the header. A candidate index is reused
only after its verdict has been accepted.

G-stage response (``xlt_gst_rsp_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [2:0]
     - ``walk``
     - The walk of the request
   * - [3]
     - ``fault``
     - G-stage translation failed; the walk ends with cause 21
   * - [39:4]
     - ``ppn``
     - System-physical page number [35:0]
   * - [63:40]
     - reserved
     - 0

At most one G-stage request per walk is outstanding, and responses may return in
any order. ``xlt_gst_rsp_ready`` is 0 during the core reset and in the first
cycle after it ends, and 1 at every other time.

Fabric request (``fab_req_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [1:0]
     - ``opcode``
     - 0 read 32 bytes, 1 atomic OR of 64 bits, 2 posted write
   * - [9:2]
     - ``tag``
     - Reads 0x00 to 0x0f, atomics 0x40 to 0x57, posted writes 0x00 (never answered)
   * - [54:10]
     - ``dw_addr``
     - Physical address bits 47:3. A read has bits 4:3 equal to 0.
   * - [62:55]
     - ``byte_enable``
     - Bytes of the doubleword written; 0xff for atomics, 0 for reads
   * - [63]
     - reserved
     - 0
   * - [127:64]
     - ``data``
     - Write data or the atomic's operand, in the byte lanes of ``byte_enable``

The block may send a request on a cycle only while it holds a credit. It holds
16 credits after reset (including the restart below), spends one per request,
and gains one for each cycle with ``fab_req_credit`` at 1.

Fabric response
~~~~~~~~~~~~~~~

A response carries the ``tag`` of its read or atomic and a ``status``: 0 ok, 1
access fault, 2 data corruption. Responses come in any order. A read's response
returns the 32 bytes in ``fab_rsp_data`` (byte 0 in bits [7:0]); an atomic's
response is its acknowledgement, and its data is ignored. The fabric answers
every read and atomic within 400 cycles. There is no ready: the block reserves
room for each answer before it sends the request. A response answers only a
read or atomic that was sent on ``fab_req`` at an earlier edge and is not yet
answered. Any other response is dropped and has no effect, so an atomic's tag
with an error status then records no fault.

Feedthrough
~~~~~~~~~~~

``fab_ft_valid`` and ``fab_ft_data`` equal ``xlt_ft_valid`` and ``xlt_ft_data``
three cycles earlier, at every edge, in and out of reset. The three registers
have no reset, so ``fab_ft_valid`` is known three cycles after ``xlt_ft_valid``
is known.

Register port (``mgmt_clk``)
----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``reg_req``
     - in
     - Request. Rises to start an access, falls after ``reg_ack`` has risen.
   * - ``reg_write``, ``reg_addr[11:0]``, ``reg_wdata[63:0]``
     - in
     - Held stable from the rise of ``reg_req`` until ``reg_ack`` rises
   * - ``reg_ack``
     - out
     - Rises when the access is complete, falls after ``reg_req`` has fallen
   * - ``reg_rdata[63:0]``
     - out
     - Read data, valid while ``reg_ack`` is 1 after a read; 0 otherwise, and 0 for a write

The handshake is four-phase. A new access may start only once ``reg_ack`` has
fallen. A read of an unmapped address returns 0 and a write to one is ignored;
both are acknowledged.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``CAPS``
     - read
     - [7:0] version 0x10, [15:8] ``MRIF_TRACKER_ENTRIES``, [23:16] fabric credits (16)
   * - 0x008
     - ``DDTP``
     - read, write
     - [3:0] MODE (0 Off, 1 Bare, 2 1LVL, 3 2LVL, 4 3LVL), [45:10] PPN[35:0]; other bits read 0. Reset value 0 (Off). A write with MODE above 4 is ignored and acknowledged.
   * - 0x010
     - ``INVAL``
     - write
     - [3:0] operation, [27:4] device ID, [47:28] process ID; for operation 4, [47:4] is the MSI PTE address bits 47:4. Reads return 0.
   * - 0x018
     - ``FAULT_COUNT``
     - read, write
     - [31:0] number of discarded MSIs with a fault (saturating); a write clears it
   * - 0x020
     - ``FAULT_RECORD``
     - read
     - The latest such fault: [11:0] cause, [35:12] device ID (0 for an MSI that waited in the MRIF queue), [63] valid. Of faults in the same cycle it keeps an MRIF atomic's, then a queued MSI's, then one from the MSI path, and ``FAULT_COUNT`` counts them all.
   * - 0x028
     - ``STATUS``
     - read
     - [3:0] walks in progress, [10:4] MRIF queue words, [15:11] busy tracker entries

Invalidation operations (``INVAL[3:0]``):

.. list-table::
   :header-rows: 1

   * - Value
     - Operation
   * - 0
     - Device contexts of one device ID
   * - 1
     - All device contexts
   * - 2
     - Process contexts of one device ID and process ID
   * - 3
     - All process contexts
   * - 4
     - MSI PTEs at one MSI PTE address
   * - 5
     - All MSI PTEs

A write to ``INVAL`` with an operation of 6 to 15 is acknowledged and has no effect.

A write to ``INVAL`` is acknowledged only when the operation has taken effect:
the matching entries are invalid, every walk in progress that it matches is
marked stale (its result is not installed, and its requests look up again), and
every first-stage candidate, MSI-path request, MRIF queue word and MRIF update
in the tracker that was older than the write has completed. An interrupt-file
write or a notice has completed when it is sent on ``fab_req``. A header or MSI
that waits for a walk of its device context, process context or MSI PTE when
the write takes effect is not waited for. It looks its tables up again after
the walk, so it uses them as they are after the write. A first-stage candidate
whose context left before the write is waited for until its verdict is
accepted and, if it was taken, until its MSI has looked up its MSI PTE. An MSI
made from a result accepted after the write is newer than the write. Requests
that arrive after the write cannot delay the acknowledge. After the
acknowledge, no request uses an entry of the kind and key that the operation
names as it was read before the write.

A merged MRIF update that is answered with an error status counts as one fault
in ``FAULT_COUNT``, and its ``FAULT_RECORD`` device ID is that of its first
MSI. A core reset clears ``FAULT_COUNT`` and ``FAULT_RECORD``.

A write to ``DDTP`` takes effect for headers accepted after its acknowledge.
Software changes ``DDTP`` only while no header is in flight and invalidates all
device contexts after the change; results for headers in flight during a change
are undefined.

Software that moves a device to another MSI page table must invalidate the
device's context (operation 0 or 1) before it invalidates the PTEs of the old
table (operation 4 or 5), and may reuse the old table's page only after the PTE
command is acknowledged. In the other order, an MSI that arrives after the PTE
invalidation has taken effect but before its acknowledge can still find the old
msiptp in the cached device context, read the old table again and use it after
the acknowledge, because the PTE command does not wait for requests that
arrive after its write.

Operation
---------

Context path
~~~~~~~~~~~~

Each accepted header looks up the device context of its device ID. With
``DDTP`` Off it goes north faulted with cause 256. With ``DDTP`` Bare it goes north
with every context field 0. Otherwise a miss fetches the device context from the
device directory (extended format, 64 bytes, ``DDI`` bits as in the RISC-V IOMMU
specification for the extended format), and where a process context applies,
a miss in the process-context cache fetches it from the process directory at
DC.fsc. Directory addresses are system-physical, except process-directory
addresses of a device whose iohgatp.MODE is not Bare, which are guest-physical
and are translated by a G-stage request. The header then goes north on
``xlt_ctx`` with its context, unless it is an MSI handled here.

A header faults, and goes north with ``fault`` set, when:

.. list-table::
   :header-rows: 1

   * - Cause
     - Condition
   * - 256
     - ``DDTP`` is Off
   * - 257, 268
     - A device-directory read returned access fault, or data corruption
   * - 258
     - A device-directory entry, or the device context, has V = 0
   * - 259
     - A device-directory entry or the device context is misconfigured: a reserved mode, a PPN with bits set above bit 35, DC.tc.DPE = 1 with DC.tc.PDTV = 0, DC.tc.T2GPA = 1 or DC.tc.EN_PRI = 1 with DC.tc.EN_ATS = 0, DC.tc.PRPR = 1 with DC.tc.EN_PRI = 0, DC.tc.T2GPA = 1 with DC.iohgatp.MODE Bare, DC.iohgatp.MODE not Bare with DC.iohgatp.PPN bits 1:0 not 0 (a root table not aligned to 16 KiB), or a reserved bit set (non-leaf entry bits 9:1 and 63:54, tc bits 23:12 and 63:32, ta bits 11:0 and 63:32, fsc and msiptp bits 59:44, msi_addr_mask and msi_addr_pattern bits 63:52, any bit of the eighth doubleword)
   * - 260
     - The device ID is wider than the directory mode allows, the process ID is wider than DC.fsc.MODE (PD8 or PD17) allows, or ``pid_valid`` is set while DC.tc.PDTV is 0
   * - 265, 269
     - A process-directory read returned access fault, or data corruption
   * - 266
     - A process-directory entry, or the process context, has V = 0
   * - 267
     - A process-directory entry or the process context is misconfigured: a reserved fsc mode, a PPN with bits set above bit 35, or a reserved bit set (non-leaf entry bits 9:1 and 63:54, ta bits 11:3 and 63:32, fsc bits 59:44)
   * - 21
     - G-stage translation of a process-directory address failed

The supported modes are:

- iohgatp: Bare, Sv39x4 and Sv48x4
- DC.fsc with DC.tc.PDTV 0, and PC.fsc: Bare, Sv39 and Sv48
- pdtp (DC.fsc with DC.tc.PDTV 1): Bare, PD8, PD17 and PD20
- msiptp: Off and Flat

Any other mode is misconfigured.

A faulted context is never cached: the next header of that device walks again.

MSI path
~~~~~~~~

A write is an MSI candidate when its device context has msiptp.MODE Flat. For a
header without a process context whose first stage is Bare, its address is
guest-physical, and the MSI check is done here at once: the address is in the
device's MSI window when its bits 63:50 are 0 and
``(gpa[49:12] & ~mask) == (pattern & ~mask)``, with mask and pattern from DC.msi_addr_mask and DC.msi_addr_pattern bits 37:0. The
interrupt-file number ``I`` packs the bits of ``gpa[49:12]`` at the positions where
``mask`` is 1, lowest first. The MSI PTE is read at system-physical address
``msiptp.PPN * 4096 + I * 16`` (bits above 47 dropped). A write outside the
window goes north as an ordinary header.

Every other MSI candidate (with a process context, or with DC.tc.PDTV 0 and DC.fsc.MODE not Bare)
goes north with ``fsr_wanted`` set and an index. Its first-stage result comes back
on ``xlt_fsr``; the returned ``gpa`` is checked against the window stored with the
index. A result in the window, without ``fault``, is handled here as an MSI and
answered with a verdict ``taken``; every other result is answered ``taken`` = 0.

The MSI PTE decides the outcome:

.. list-table::
   :header-rows: 1

   * - MSI PTE
     - Outcome
   * - V = 0
     - Discarded, fault 262 recorded
   * - M = 3 (flat)
     - Interrupt-file write: posted write of ``wdata`` (32 bits) to ``PPN * 4096 + gpa[11:2] * 4``, byte enables 0x0f or 0xf0 by address bit 2
   * - M = 1 (MRIF), ``wdata`` below 2048 and ``gpa[11:0]`` = 0
     - MRIF update: atomic OR of ``1 << (wdata % 64)`` at ``MRIF address + (wdata / 64) * 16``, then, after its acknowledge with ok status, the notice: a posted write of ``NID`` (32 bits) to ``NPPN * 4096``
   * - M = 1, other data or offset
     - Discarded without a fault
   * - any other M, address bits above 47 set, or C = 0 with a reserved bit set (flat: bits 9:3 and 62:54; MRIF: bits 6:3 and 62:54, and bits 59:54 and 63:61 of the second doubleword)
     - Discarded, fault 263 recorded
   * - read error
     - Discarded, fault 261 (access fault) or 270 (corruption) recorded

MRIF fields follow the RISC-V IOMMU specification: MRIF address bits 47:9 in PTE
bits 45:7, NPPN in bits 45:10 of the second doubleword, NID[9:0] in its bits 9:0
and NID[10] in its bit 60.

Ordering and outcomes where requests meet
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Where requests meet
     - Outcome or freedom of order
   * - Headers of one device on ``xlt_ctx``
     - Leave in arrival order, misses and faults included
   * - Headers of different devices
     - Order free
   * - A header north against an MSI of the same device east
     - Order free
   * - Interrupt-file writes of one device
     - Leave in arrival order while their MSI PTEs hit. A write whose MSI PTE misses may be passed by later writes that use other MSI PTEs; later writes that use the same MSI PTE wait behind it. A write that waits behind an older write through the same MSI PTE counts as missing.
   * - MRIF updates to one MRIF
     - Atomic ORs leave in the arrival order of their MSIs, each after the previous one's acknowledge, misses included: an MSI waits behind an older one that is still fetching the same MSI PTE. Two different MSI PTEs that name one MRIF are not ordered against each other. An MSI that finds the youngest update to its MRIF not yet sent, to the same doubleword and with the same notice address and NID, is merged into it (one atomic, one notice).
   * - A notice against its atomic
     - The notice leaves only after the atomic's ok acknowledge; an atomic with an error status sends no notice and records fault 264 (access fault) or 271 (corruption)
   * - Two requests that miss on one cache set
     - Each walks once per distinct key; a header that misses while a walk for its key is in progress joins that walk
   * - An invalidation against a walk in progress on its key
     - The walk is stale: its result is not installed and its headers look up again
   * - An invalidation against an MSI in the pipeline that waits for no walk
     - The acknowledge waits until it completes with the tables as they were
   * - A fill and a lookup of the same set in one cycle
     - The lookup sees either the old or the new entry, whole
   * - Verdicts
     - In the order their first-stage results were accepted

A first-stage MSI arrives, for these rules, when its first-stage result is
accepted on ``xlt_fsr``.

Throughput and latency
----------------------

Latencies count rising edges of ``clk`` from the edge at which a header is
accepted (``agg_hdr_valid`` and ``agg_hdr_ready`` both 1) to the edge at which its
output is accepted.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Header to context, both contexts cached, ``xlt_ctx_ready`` high
     - 6 cycles (bound 7)
   * - Header without process ID, first stage Bare, device context and MSI PTE cached, to the interrupt-file write on ``fab_req``, credits available
     - 11 cycles (bound 12)
   * - Header without process ID, first stage on, device context and MSI PTE cached, to the interrupt-file write on ``fab_req``, credits available, first-stage result offered in the cycle after its context is accepted
     - 21 cycles (bound 12, not met)
   * - Feedthrough
     - exactly 3 cycles
   * - Headers accepted on context hits, ``xlt_ctx_ready`` high
     - one per cycle
   * - Interrupt-file writes on MSI PTE hits, credits returned within 8 cycles
     - one per cycle
   * - MRIF updates, with atomics acknowledged after 150 cycles and at least as many MRIFs in flight as tracker entries
     - one per ``(150 + 20) / MRIF_TRACKER_ENTRIES`` cycles or better

A first-stage MSI candidate takes 20 cycles of the block's own plus the
translation block's response time: 6 from the header to its context, 2 from
the first-stage result's offer to its acceptance (``xlt_fsr_ready`` rises only
after the block sees ``xlt_fsr_valid``) and 12 from the result to the
interrupt-file write. The translation block can offer the result at the
earliest in the cycle after the context is accepted, which gives the 21 cycles
in the table. This specification sets no upper bound on that response time.

``agg_hdr_ready`` and ``xlt_fsr_ready`` are registered. They are low in cycles
that the block gives to its own traffic (fills, invalidations, replays, MRIF
queue re-lookups), and while a buffer that the request may need is full. ``agg_hdr_ready`` is also low in the cycle after a
replay that is due found no room for its class.

Reset of one domain
-------------------

**Core reset** (``rst_n``). Every cache entry becomes invalid, walks, the miss
buffer, the first-stage candidates, the MRIF queue and tracker are emptied, and
``DDTP`` returns to Off. ``agg_hdr_ready``, ``xlt_fsr_ready``, ``xlt_gst_rsp_ready``,
``xlt_ctx_valid``, ``xlt_gst_req_valid`` and ``fab_req_valid`` are 0 during the
reset. The translation block is in the same core reset domain: a core reset also
empties its state for these channels (partly sent G-stage requests, held headers
and owed first-stage results). Because the fabric stop is not reset with us, the
fabric port keeps ``fab_req_valid`` low and ignores ``fab_rsp_valid`` and
``fab_req_credit`` for 512 cycles after the reset ends, then starts again from 16
credits. Headers that hit are accepted during those 512 cycles; MSIs and walks
wait. The feedthrough keeps running. A register access in progress completes
without effect: the management side sees the core in reset, ignores the core's
acknowledge and read data, and repeats the access once the core leaves reset.
The management side may take the core's answer before it sees the reset, and a
reset shorter than one ``mgmt_clk`` cycle may never be seen. The core then
takes the pending access again after the reset, and a read returns the value
that the register held when the core first took it, never a value loaded during
the reset.

**Management reset** (``mgmt_rst_n``). Only the management side of the register
port is reset: ``reg_ack`` is 0 and ``reg_req`` is ignored during it. An access
that the core side had started completes there (an invalidation still takes
effect), and its acknowledge is dropped. The core sees the management side in
reset and starts no new access until it leaves reset.
