Interface
=========

The queue context cache (``qcc``) caches the 128-bit working state of
1,024 of a cluster's 4,096 Virtio packed-ring queues. The front end sends
queue operations and completions, and receives responses, prefetched
descriptors and notification requests. The DMA engine serves context
fills, evictions and event-suppression reads, descriptor reads and
used-descriptor writes. Software reads counters and sets a few controls
over AXI4-Lite. This document gives everything that is seen at the ports
and registers, so that a testbench can be written from it alone.

Every handshake is valid/ready. A transfer happens on a rising clock edge
where both are high. Once valid is high it stays high, with its payload
unchanged, until the transfer. All ports except the AXI4-Lite and test
ports belong to ``core_clk``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``core_clk``
     - in
     - Core clock, 850 MHz (1.176 ns)
   * - ``core_rst_n``
     - in
     - Core reset, active low, asynchronous at the pin
   * - ``reg_clk``
     - in
     - Register clock, 425 MHz, divided from ``core_clk`` outside the
       block, rising edges aligned with every second ``core_clk`` rising
       edge
   * - ``reg_rst_n``
     - in
     - Register reset, active low, asynchronous at the pin
   * - ``tck``
     - in
     - Test clock, up to 50 MHz, asynchronous to the other two
   * - ``trst_n``
     - in
     - TAP reset, active low, asynchronous

``core_rst_n`` and ``reg_rst_n`` are synchronized inside the block. Each
takes effect within three cycles of its clock after assertion and is
released three cycles after deassertion. Each is synchronized for
assertion as well as release, so it must be held low for at least three
cycles of its own clock. The resets are independent and may be asserted
in any order and at any time. The TAP uses ``trst_n`` asynchronously, as
IEEE 1149.1 intends.

Queue context
-------------

Each queue has a 128-bit context. The block holds the cached copy, and
the DMA engine holds the host copy at an address that the block never
sees. Fields not listed read as zero and are written as zero.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 14:0
     - ``avail_idx``
     - Next ring slot the device reads
   * - 15
     - ``avail_wrap``
     - Device's available wrap counter
   * - 30:16
     - ``used_idx``
     - Next ring slot the device writes a used descriptor into
   * - 31
     - ``used_wrap``
     - Device's used wrap counter
   * - 46:32
     - ``event_off``
     - Driver's event offset (from its event-suppression structure)
   * - 47
     - ``event_wrap``
     - Driver's event wrap counter
   * - 49:48
     - ``event_flags``
     - Driver's event flags: 0 ENABLE, 1 DISABLE, 2 DESC, 3 treated as
       DISABLE
   * - 50
     - ``in_order``
     - VIRTIO_F_IN_ORDER was negotiated for this queue
   * - 51
     - ``enabled``
     - The queue was initialized
   * - 67:52
     - ``ring_size``
     - Ring size in descriptors, 1 to 32,768
   * - 83:68
     - ``chain_head``
     - Buffer ID of the front end's open chain
   * - 99:84
     - ``chain_len``
     - Descriptors in the front end's open chain
   * - 127:100
     - reserved
     - Zero

An index pair is a position in the ring, and index arithmetic takes the
wrap counter into account. Advancing ``(idx, wrap)`` by ``n`` (``n`` at most ``ring_size``) gives
``idx + n`` when that is below ``ring_size``, and otherwise
``idx + n - ring_size`` with ``wrap`` inverted. A ring of size 1 inverts
its wrap counter on every step.

For the comparisons below, a position has the linear value
``L(idx, wrap) = idx`` when ``wrap`` is 1 and ``idx + ring_size`` when
``wrap`` is 0, and the distance from position ``a`` to ``b`` is
``(L(b) - L(a))`` modulo ``2 * ring_size``.

Front-end requests
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``fe_req_valid``
     - 1
     - in
     -
   * - ``fe_req_ready``
     - 1
     - out
     -
   * - ``fe_req_data``
     - 64
     - in
     - ``[3:0]`` opcode, ``[15:4]`` queue ID, ``[23:16]`` tag,
       ``[63:24]`` argument

The queue ID selects set ``qid[7:0]`` and tag ``qid[11:8]``. The tag is
returned unchanged in the response. Opcodes:

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Argument
     - Effect on the context
   * - 0
     - READ
     - none
     - None
   * - 1
     - INIT
     - ``[15:0]`` ring size (0 means 32,768), ``[16]`` in-order
     - All fields are rewritten: both index pairs become (0, 1),
       ``event_off`` 0, ``event_wrap`` 1, ``event_flags`` ENABLE,
       ``enabled`` 1, the ring size and in-order bit from the argument,
       ``chain_head`` and ``chain_len`` 0
   * - 2
     - KICK
     - none
     - None. Binds a prefetch stream to the queue (see Prefetch)
   * - 3
     - SET_CHAIN
     - ``[15:0]`` head, ``[31:16]`` length
     - ``chain_head`` and ``chain_len`` take the argument
   * - 4
     - INVALIDATE
     - none
     - The context is written back to the host when dirty and then
       dropped from the cache
   * - 5 to 15
     - reserved
     - none
     - None. Answered with status BAD_OP and the unchanged context

Argument bits that a code does not use are ignored. INIT and INVALIDATE
are answered RETRY while prefetch still serves the queue (see Prefetch)
and while earlier completions of the queue are still being written back
(see Closing a queue). KICK, SET_CHAIN and completions are
sent only for a queue whose context has ``enabled`` 1. Every request gets
exactly one response. On a miss the block first reads the context from
the host, for every opcode including INIT.

Front-end responses
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``fe_rsp_valid``
     - 1
     - out
     -
   * - ``fe_rsp_ready``
     - 1
     - in
     -
   * - ``fe_rsp_qid``
     - 12
     - out
     - Queue ID of the request
   * - ``fe_rsp_tag``
     - 8
     - out
     - Tag of the request
   * - ``fe_rsp_status``
     - 2
     - out
     - 0 OK, 1 RETRY (a KICK, INIT or INVALIDATE that must be repeated,
       see Prefetch and Closing a queue), 2 BAD_OP
   * - ``fe_rsp_data``
     - 128
     - out
     - The context after the operation (before it, for INVALIDATE). Not
       defined for an INIT answered RETRY

Responses for one queue come in request order. Responses for different
queues may come in any order, because a miss on one queue does not hold
up hits on others. A hit that meets no other traffic raises
``fe_rsp_valid`` five or six cycles after the edge on which the request
was transferred, depending on the phase of the pipeline's read slot. Six
cycles is the limit. The table follows a request transferred on edge 0
cycle by cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 0 to 1
     - Request in the pin register
   * - 1 (or 2)
     - Read slot: issue, macro read (S1)
   * - 2 (or 3)
     - Tag compare and way select (S2)
   * - 3 (or 4)
     - Forwarding and update (S3)
   * - 4 (or 5)
     - Write slot: macro write, response into the ``fe_rsp_`` pin
       register (S4)
   * - 5 (or 6)
     - ``fe_rsp_valid`` high

Descriptors to the front end
----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``fe_desc_valid``
     - 1
     - out
     -
   * - ``fe_desc_ready``
     - 1
     - in
     -
   * - ``fe_desc_qid``
     - 12
     - out
     - Queue the descriptor belongs to
   * - ``fe_desc_slot``
     - 16
     - out
     - ``[14:0]`` ring slot, ``[15]`` the available wrap counter it was
       read with
   * - ``fe_desc_data``
     - 128
     - out
     - The descriptor as read from the ring: ``[63:0]`` address,
       ``[95:64]`` length, ``[111:96]`` buffer ID, ``[127:112]`` flags

The descriptors of one queue come in ring order, each exactly once, with
no gap, from the queue's ``avail_idx`` as its stream was bound.
Descriptors of different queues interleave in any order. With
``fe_desc_ready`` held high and descriptors available in host memory, the
port delivers one descriptor every cycle over all bound streams together.
One queue alone gets at most one burst per DMA read round trip, because
its stream has one read outstanding at a time.

Streams take turns at the port in rounds. A round gives every stream that
holds a descriptor one delivery, and within a round the stream whose slot
sits in the less busy descriptor bank goes first.

A descriptor that is accepted (it is available, and so is every earlier
beat of the same read) is waiting from the transfer of the
``dma_pf_rsp_`` beat that carried it until it appears on ``fe_desc_``.
While a queue has a descriptor waiting, every other queue appears on
``fe_desc_`` at most 8 times before that queue's next delivery. This
holds for any pattern of ``fe_desc_ready``.

Completions from the front end
------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``fe_cpl_valid``
     - 1
     - in
     -
   * - ``fe_cpl_ready``
     - 1
     - out
     -
   * - ``fe_cpl_data``
     - 64
     - in
     - ``[11:0]`` queue ID, ``[27:12]`` buffer ID, ``[35:28]``
       descriptors in the buffer's chain (1 to 255, 0 is taken as 1),
       ``[62:36]`` written length, ``[63]`` full

``full`` is set when the front end has used the whole buffer. The block writes
one used descriptor for each run of completions (see Write-back). A
completion may only be merged with later ones when its queue has
``in_order`` set and ``full`` is 1, because the driver takes every buffer
of a run but the last as completely used.

Notification
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``ntf_valid``
     - 1
     - out
     -
   * - ``ntf_ready``
     - 1
     - in
     -
   * - ``ntf_qid``
     - 12
     - out
     - Queue whose driver must be interrupted. The MSI-X unit maps it to
       a vector

DMA context port
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``dma_ctx_req_valid``
     - 1
     - out
     -
   * - ``dma_ctx_req_ready``
     - 1
     - in
     -
   * - ``dma_ctx_req_op``
     - 2
     - out
     - 0 FILL, 1 EVICT, 2 EVENT, 3 FLUSH
   * - ``dma_ctx_req_qid``
     - 12
     - out
     -
   * - ``dma_ctx_req_data``
     - 128
     - out
     - The context for EVICT, zero otherwise
   * - ``dma_ctx_rsp_valid``
     - 1
     - in
     -
   * - ``dma_ctx_rsp_ready``
     - 1
     - out
     -
   * - ``dma_ctx_rsp_op``
     - 2
     - in
     - The request's op
   * - ``dma_ctx_rsp_qid``
     - 12
     - in
     - The request's queue ID
   * - ``dma_ctx_rsp_data``
     - 128
     - in
     - For FILL, the host copy of the context. For EVENT, ``[14:0]``
       event offset, ``[15]`` event wrap and ``[17:16]`` event flags, as
       read from the driver's event-suppression structure. Ignored
       otherwise

FILL reads the host copy of a context, EVICT writes it, EVENT reads the
driver's event-suppression structure of a queue, and FLUSH is a marker. A
FLUSH carries a token in ``dma_ctx_req_qid``, which the DMA engine
returns in ``dma_ctx_rsp_qid``. The token comes from a counter of FLUSH
requests. A core reset alone does not clear this counter, which is
cleared only while both the core and the register resets are asserted.
The first FLUSH after a reset of both carries token 1, and each later one
the next value modulo 4,096. The block takes as its own only the FLUSH
response whose token matches the last one sent, and discards a FLUSH
response with any other token.

Each request gets exactly one response. Responses may come in any order,
except that the response to FLUSH comes after the responses to every
request before it. The block never has two FILL, two EVICT or two EVENT
requests outstanding for one queue. It sends a FILL for a queue only
after the response to any earlier EVICT of that queue, so that a fill
never returns data older than the eviction.

DMA descriptor port
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``dma_pf_req_valid``
     - 1
     - out
     -
   * - ``dma_pf_req_ready``
     - 1
     - in
     -
   * - ``dma_pf_req_qid``
     - 12
     - out
     -
   * - ``dma_pf_req_slot``
     - 15
     - out
     - First ring slot to read
   * - ``dma_pf_req_count``
     - 5
     - out
     - Slots to read, 1 to 16
   * - ``dma_pf_req_flush``
     - 1
     - out
     - A flush marker, with the other fields zero
   * - ``dma_pf_rsp_valid``
     - 1
     - in
     -
   * - ``dma_pf_rsp_ready``
     - 1
     - out
     -
   * - ``dma_pf_rsp_data``
     - 128
     - in
     - One descriptor, in the layout of ``fe_desc_data``
   * - ``dma_pf_rsp_last``
     - 1
     - in
     - Last beat of a request's response
   * - ``dma_pf_rsp_flush``
     - 1
     - in
     - The response to a flush marker, one beat with ``last`` high

A read returns exactly ``count`` beats, slot after slot, and reads return
in request order. The block never asks for a slot past the end of the
ring, because it splits a burst there.

DMA used-descriptor port
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``dma_wb_valid``
     - 1
     - out
     -
   * - ``dma_wb_ready``
     - 1
     - in
     -
   * - ``dma_wb_qid``
     - 12
     - out
     -
   * - ``dma_wb_slot``
     - 15
     - out
     - Ring slot to write
   * - ``dma_wb_data``
     - 128
     - out
     - The used descriptor: address 0, the run's last length and buffer
       ID, flags with AVAIL (bit 7) and USED (bit 15) equal to the used
       wrap counter and WRITE (bit 1) set when the length is not zero
   * - ``dma_wb_flush``
     - 1
     - out
     - A flush marker, with the other fields zero
   * - ``dma_wb_done_valid``
     - 1
     - in
     - One write-done per write, in write order
   * - ``dma_wb_done_ready``
     - 1
     - out
     -
   * - ``dma_wb_done_flush``
     - 1
     - in
     - The write-done of a flush marker

The DMA engine returns a write-done once the write is visible to the
driver and ordered ahead of any later MSI-X write. The block can hold
eight used writes that wait for their write-dones. Completions are
therefore taken at one per cycle as long as write-dones return within
about 24 core cycles of their writes. Slower write-dones hold
``fe_cpl_ready`` low for a while, but nothing is lost.

AXI4-Lite registers
-------------------

The slave port runs on ``reg_clk``. It has the AXI4-Lite channels with
12-bit addresses and 32-bit data: ``axil_awvalid``, ``axil_awready``,
``axil_awaddr``, ``axil_wvalid``, ``axil_wready``, ``axil_wdata``,
``axil_wstrb``, ``axil_bvalid``, ``axil_bready``, ``axil_bresp``,
``axil_arvalid``, ``axil_arready``, ``axil_araddr``, ``axil_rvalid``,
``axil_rready``, ``axil_rdata`` and ``axil_rresp``. Protection signals
are not used. Address bits 1:0 are ignored. A write takes its address and
data channels in either order. Byte strobes apply to read-write
registers. An address that is not in the table reads zero and answers
SLVERR (2) on both channels. Every other access answers OKAY (0).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - RO
     - 0x51430100
     - Block ID and version
   * - 0x004
     - CTRL
     - RW
     - 0x00000007
     - ``[0]`` prefetch enable, ``[1]`` merge enable, ``[2]``
       notification enable
   * - 0x008
     - MERGE
     - RW
     - 0x00800040
     - ``[7:0]`` run descriptor limit (0 is taken as 1), ``[23:16]`` run
       timer in core cycles (0 closes every run at once), counted from
       when the merge logic takes the run's first completion, which can be
       well after its transfer on ``fe_cpl_`` while used-descriptor writes
       are backed up. Merge decisions use the MERGE value in effect then
   * - 0x00C
     - PREFETCH
     - RW
     - 0x00400008
     - ``[4:0]`` burst length, 1 to 16 (0 and values over 16 are taken as
       16), ``[23:16]`` poll interval in core cycles, minus one (the
       reset value 64 gives 65 cycles)
   * - 0x010
     - STATUS
     - RO
     - 0x00000004
     - ``[0]`` tag clear running, ``[1]`` BIST running, ``[2]`` core in
       reset
   * - 0x014
     - COUNTER_CLEAR
     - WO
     - 0
     - Writing 1 to bit 0 clears every counter. Reads zero
   * - 0x020
     - OPS
     - RO
     - 0
     - Pipeline operations completed from all sources, including
       replays but not fills or sent-back attempts
   * - 0x024
     - HITS
     - RO
     - 0
     - Operations that hit on their first lookup
   * - 0x028
     - MISSES
     - RO
     - 0
     - Misses that allocated a miss entry
   * - 0x02C
     - EVICTIONS
     - RO
     - 0
     - EVICT requests sent
   * - 0x030
     - DESCRIPTORS
     - RO
     - 0
     - Descriptors delivered on ``fe_desc_``
   * - 0x034
     - COMPLETIONS
     - RO
     - 0
     - Completions accepted on ``fe_cpl_``
   * - 0x038
     - USED_WRITES
     - RO
     - 0
     - Used descriptors written on ``dma_wb_``
   * - 0x03C
     - NOTIFICATIONS
     - RO
     - 0
     - Notifications sent on ``ntf_``
   * - 0x040
     - RETRIES
     - RO
     - 0
     - Operations sent back to their source
   * - 0x044
     - KICKS_REFUSED
     - RO
     - 0
     - KICK requests answered RETRY

Bits that a register does not define read as zero. The counters are 32
bits, wrap at their top, and count in the core domain. A core reset and a
memory test clear them. A counter shows an event two core cycles after
it, and a clear wins over an event in the same cycle. COUNTER_CLEAR
ignores the byte strobes. A control write reaches the core three core
cycles after the later of its address and data transfers, or later while
two earlier write responses wait, and no later than one core cycle after
its write response. Decisions from the next core cycle on use the new
value.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``scan_en``
     - 1
     - in
     - Scan shift enable, 0 in mission mode
   * - ``test_mode``
     - 1
     - in
     - Test mode, 0 in mission mode
   * - ``scan_in``
     - 16
     - in
     - Scan chain inputs
   * - ``scan_out``
     - 16
     - out
     - Scan chain outputs
   * - ``tms``, ``tdi``
     - 1
     - in
     - IEEE 1149.1 test port
   * - ``tdo``
     - 1
     - out
     - IEEE 1149.1 test data out, driven on the falling edge of ``tck``

The TAP has a 4-bit instruction register that captures 0b0001.
``tdo`` is 0 outside the Shift-DR and Shift-IR states. Test-Logic-Reset,
whether reached by ``trst_n`` or by TMS, clears BIST_CTRL.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0b0001 (selected at reset)
     - 32 bits, 0x0051C001
   * - BIST_CTRL
     - 0b0010
     - 1 bit. Capture reads the current value and update writes it. 1
       runs the memory test, 0 ends it
   * - BIST_STATUS
     - 0b0011
     - 10 bits, capture only: ``[0]`` done, ``[1]`` pass (done and no
       macro failed), ``[9:2]`` fail per macro in the order tag, way 0,
       way 1, way 2, way 3, descriptor bank 0, descriptor bank 1,
       completion staging
   * - BYPASS
     - 0b1111 and every unused code
     - 1 bit, captures 0

Behaviour
=========

Operations and order
--------------------

Every front-end request, prefetch bookkeeping operation and completion
becomes one operation of the lookup pipeline. The pipeline issues at most
one operation every two cycles. When sources compete, fill replays go
first, then completion operations, then prefetch operations, then
front-end requests. A front-end request or prefetch operation that has
been passed over in three issue slots takes the next one that no replay
claims, and the front-end request goes first when both are due. A
PF_SAVE or PF_BIND therefore issues within five slots of being offered
while no replay is pending. While a replay waits for room in its result
queue, only fills issue.

Operations on one queue take effect in the order they entered the block
from each source. When two sources touch one queue, the order between
them is free, and each sees the other's effect once it has happened:

* Two front-end operations on one queue take effect in request order, and
  the second sees the first's result, even back to back.
* A fill is installed before any operation on its queue. Operations on
  other queues of the same set go on unless every way of the set waits
  for a fill.
* A prefetch stream's save of ``avail_idx`` and a front-end READ of the
  same queue may take effect in either order. The READ returns the
  ``avail_idx`` of the last save, not the stream's live position.
* A completion and a KICK on one queue may take effect in either order,
  because neither changes the field that the other uses.
* A stream that is being released stays bound until its PF_SAVE has
  finished. A KICK in that window finds the stream bound and is answered
  as the KICK table in Prefetch gives.
* No PF_SAVE of a queue finishes after an INIT or INVALIDATE of that queue
  that was answered OK, until a later KICK binds a stream again.
* A new control value applies to decisions made after it reaches the
  core, never to a burst or poll that has already started. A burst
  starts when its stream is picked, which can be well before its request
  appears on ``dma_pf_req_`` while that port is held. Only the burst
  length can still change a started burst, whose count is set two cycles
  after the pick, or later while that port is held.
* A new merge enable or run descriptor limit applies from the next
  completion on and can close an open run. A started run keeps its
  timer.

An operation that finds its resources busy (all four miss entries taken,
all four ways of its set waiting for fills, or a full result queue) is
sent back and retried. Later operations from the same source wait behind
it, so nothing overtakes it.

Misses
------

A miss allocates one of four miss entries, sends a FILL, and evicts an
invalid way first, otherwise the least recently used way that is not
waiting for a fill. A dirty victim is sent as an EVICT, and a clean
victim is dropped. Operations on a queue whose fill is outstanding are
parked and replayed in order after the fill is installed. A context
becomes dirty when an INIT, SET_CHAIN, PF_SAVE, CPL_ADVANCE (a closed
run) or EVENT_STORE (a value from an EVENT read) writes it, whether or
not the value changes, and stays dirty until it is evicted. An INIT
answered RETRY makes it dirty too.

Prefetch
--------

The block has 16 prefetch streams (``PF_STREAMS``), each holding up to 32
descriptors, and a wait list of queues. A stream frees a slot when a
descriptor is picked for delivery, and up to four picked descriptors wait
for their transfer on ``fe_desc_``, so a stream can have up to 36
descriptors requested and not yet delivered while ``fe_desc_ready`` is
low. A queue is served while a stream is bound to it or while it is on
the wait list, and at most 23 queues are served at once. A stream is
bound with the ``ring_size``, ``avail_idx``, ``avail_wrap`` and
``in_order`` of the queue's context. After a KICK these are the values
that the KICK found. For a queue that comes from the wait list, they are
the values found by a context read of its own (PF_BIND), which is issued
when a stream is free for it.

A KICK is answered as follows.

.. list-table::
   :header-rows: 1

   * - Queue at the KICK
     - Status
     - Effect
   * - Bound to a stream
     - OK
     - The stream polls again at once. A stream being released by force
       is not held back, and the queue joins the end of the wait list
       after its PF_SAVE instead
   * - Bound to a stream that is being released by INIT or INVALIDATE
     - RETRY
     - None. The front end repeats the KICK after the INIT or INVALIDATE
       is answered OK
   * - On the wait list
     - OK
     - None. The queue keeps its place
   * - Not served, wait list empty, a stream free
     - OK
     - A free stream is bound to the queue
   * - Not served otherwise, fewer than 23 queues served and fewer than
       8 waiting
     - OK
     - The queue joins the end of the wait list
   * - Not served, 23 queues served or 8 waiting
     - RETRY
     - None. The front end repeats the KICK later

Eight queues can wait with fewer than 23 served only while two or more
streams are free, which takes a normal release or an INIT or INVALIDATE.
It therefore never happens while no queue runs dry and the front end
sends no INIT or INVALIDATE.

A queue whose ring never runs dry stays in service. With more than 23
such queues kicked, a KICK of a queue beyond the 23 served is therefore
answered RETRY for as long as that traffic lasts, and there is no bound
on when a repeat is accepted.

A bound stream reads descriptors from its position in bursts of the
PREFETCH burst length, without passing the ring's end and without
exceeding its free slots. A descriptor is available when its AVAIL flag
equals the stream's wrap counter and its USED flag does not. The first
descriptor that is not available ends the burst, and the stream polls
again between one and two poll intervals later. A poll starts with its
burst, and a stream waiting to poll uses the interval in effect while it
waits. The stream advances its position by the descriptors that it
accepts.

A stream is released normally after a poll finds nothing available and
every descriptor it holds has been transferred on ``fe_desc_``. It first
saves its position into the context's ``avail_idx`` and ``avail_wrap``
with a PF_SAVE, and the queue is no longer served. A driver that adds
buffers later kicks again, so the block must not suppress the driver's
notifications (it never writes the device's event-suppression structure).

Queues leave the wait list in order. Whenever a stream is free and the
wait list is not empty, the head of the list takes that stream. While the
list is not empty and no stream is free, one stream at a time is released
by force. The stream starts no further burst, delivers every descriptor it
holds, saves its position with a PF_SAVE, and its queue joins the end of
the wait list. The queue is therefore bound again later and goes on from
its saved position without a new KICK, and no available descriptor is left
behind. The stream to release is taken in turn by stream number, among
the streams whose first burst since their binding has ended, so every
binding reads at least one burst and delivers what it accepted.

A service bound holds under these conditions:

* Q queues (Q at most 23) are served, counting every queue that has been
  kicked and is not yet out of service, and each driver keeps at least
  48 descriptors available past the last one delivered.
* ``fe_desc_ready``, ``fe_rsp_ready`` and ``dma_pf_req_ready`` are held
  high, and every descriptor read transfers its last beat within L
  cycles of the transfer of its request.
* No completions are sent, the front end sends only KICK and READ
  requests for these queues, and no other request misses in the cache
  during the interval.
* The contexts stay cached, which holds when at most four of the queues
  share ``qid[7:0]``.

Each of the queues then has a descriptor delivered on ``fe_desc_`` within
``B = (max(Q, 16) - 14) * (L + 640)`` cycles of the response to its first
KICK, and again within B cycles of each of its deliveries. For example,
with 20 queues and L = 100, B is 4,440 cycles.

INIT and INVALIDATE of a served queue are answered RETRY and end its
service. An INIT answered RETRY changes no field of the context. An
INVALIDATE answered RETRY still writes the context back when dirty and
drops it, and its repeat writes back whatever the PF_SAVE leaves. A
stream bound to the queue is released as by force, except that its queue
does not join the wait list, and a wait-list entry of the queue is
removed at once. A PF_BIND already sent for a removed entry binds no
stream, unless a later KICK has put the queue back on the list.

The front end repeats the request, and it is answered OK once the queue
is no longer served, which for a bound stream is after its PF_SAVE has
finished. With the bound conditions above, a repeat sent L + 640 cycles
or more after the first RETRY is answered OK. A driver that still wants
its descriptors after that kicks again. Because no PF_SAVE of the queue
finishes after the OK (see Operations and order), a READ right after an
INIT returns exactly the context that the INIT wrote (see Front-end
requests). A KICK after the INIT serves the queue from slot 0 with wrap
counter 1.

A KICK during the release itself is refused as the KICK table gives. A
KICK that comes after the PF_SAVE, or after the removal of a wait-list
entry, but before the repeat of the INIT or INVALIDATE, is still
accepted. It serves the queue again from its current context, and the
repeat is then refused again.

With the prefetch enable cleared, no burst starts. Bound streams stay
bound with their positions and deliver the descriptors they hold, and
waiting queues keep their places. KICKs are answered as with the enable
set. Once the enable is set again, every served queue goes on from its
position without a new KICK. A stream whose last poll found nothing is
released as usual, whatever the enable.

Write-back
----------

While merging is enabled, completions with ``full`` set on a queue that
is bound to a stream and has ``in_order`` set are merged into one open
run for that stream. A run closes when it reaches the run descriptor
limit, when its timer runs out, when its stream is released, or with a
completion that has ``full`` clear, which ends the run. Every other
completion is a run of its own. A completion that would take the open run
past the limit closes that run and opens the next, and a completion of
the limit or more is a run of its own. A run's completions must therefore
be in order, which the front end ensures on in-order queues.

Each closed run advances the queue's ``used_idx`` and ``used_wrap`` by the
sum of its completions' descriptor counts, and writes one used descriptor
into the slot at the old ``used_idx``, carrying the last completion's
buffer ID and length. Used descriptors of one queue are written in
completion order.

Notification
------------

After the write-done of a run's used descriptor, the block decides whether
to notify the driver. The first decision uses the event fields cached in
the context and the old and new used positions of the run:

* ENABLE always gives a notification.
* DESC gives a notification when the distance from the old position to
  the event position (``event_off``, ``event_wrap``) is less than the
  distance from the old position to the new one.
* DISABLE, flags 3, and DESC without a notification lead to an EVENT
  request, which reads the driver's event-suppression structure. The
  value read is then decided by the same two rules.

``ntf_valid`` never rises before the write-done of the used write it
follows, and a notification stands for every run of its queue whose
write-done came before it. The block may also notify where these rules
ask for none (see Event reads), and the driver must accept such a
notification.

The notification enable is taken with each write-done as it is
transferred on ``dma_wb_done_``. A write-done transferred while the enable
is cleared gets no decision, no EVENT request and no notification, and is
never held. Runs whose write-dones were transferred while the enable was
set are decided as above even when the enable clears afterwards, so
their EVENT requests and notifications can follow the clear.

Event reads
~~~~~~~~~~~

A run that needs a read takes one of four event entries. An entry belongs
to one queue and has at most one EVENT request outstanding, so up to four
EVENT reads, for four different queues, are outstanding at once. A run
that needs a read gets an entry whenever fewer than four queues hold
one. A run that needs a read when its queue holds
no entry and all four entries belong to other queues takes no entry, and
is notified at once instead.

While a queue holds an entry, the later runs of that queue that need a
read are merged into it, and their write-dones are taken at once. The
entry then decides for the whole span from the old position of its first
run to the new position of its last. For example, with the driver at
DISABLE and a slow EVENT response, runs 0 to 2, 2 to 5 and 5 to 6 of one
queue make one entry with one EVENT request, and if the driver has
switched to ENABLE, its response gives one notification for all three.

A read covers the runs merged before its request went out. A run whose
write-done is transferred after the EVENT request's own transfer on
``dma_ctx_req_`` is never covered by that read, and one transferred
shortly before it may or may not be. When the response arrives:

* If the value asks for a notification over the covered span, one
  notification is sent and the entry is freed. It stands for every run
  merged so far, including runs the read did not cover.
* Otherwise, when no run was merged after the request went out, the entry
  is freed without a notification.
* Otherwise the entry sends another EVENT request for the runs after the
  covered span, and decides for them as above.

The distance rule is exact only over less than ``2 * ring_size``
descriptors. Once the runs merged into an entry since it was taken add up
to ``ring_size`` descriptors or more, the entry's next decision is a
notification, whatever the value read, and the entry is freed.

A run whose cached fields ask for a notification is notified on its own
write-done, even when its queue holds an entry, and the entry goes on.

The value read is also written into the context's event fields with an
EVENT_STORE, unless both it and the cached fields are ENABLE. The cached
fields are those that the run's CPL_ADVANCE read. An EVENT_STORE of the
queue issued after that CPL_ADVANCE makes them out of date, so the value
read is then stored whatever it is. An entry that the queue already held
when such a store was issued takes the stored value as its cached fields
instead. A decision waits until the previous store has been issued, so
no store is dropped.
A READ can still return event fields older than the last EVENT response
while its store is on the way.

A run notified on its cached fields also takes a free entry, when its
queue holds none, to read the driver's structure again. That entry covers
no run and never notifies. So once the driver asks for no notification
(DISABLE, or DESC at a position no run reaches), at most one further run
of the queue is notified on the cached value while entries are free.
Runs whose write-dones come while that read is out, or whose CPL_ADVANCE
was issued before the new value was stored, are notified on the old value
too, so the bound of one holds for runs more than an EVENT round trip
apart. A stale cached value never loses a notification.

Write-done timing
~~~~~~~~~~~~~~~~~

Write-dones are decided in order from a buffer of two. Apart from a
cycle or two in the decision logic, a write-done is held in that buffer
only when its run is notified at once (from the cached fields, or because
it finds no entry) and ``ntf_ready`` has kept the notification output
full. A write-done never waits for an EVENT response.

A held write-done holds the ones after it, and ``dma_wb_done_ready`` falls
once a second write-done waits behind it. With ``ntf_ready`` held high,
``dma_wb_done_ready`` is never low for more than 8 consecutive cycles.
While ``ntf_ready`` is low, a run that is notified at once holds the
write-done path until the notification output has room again.

Closing a queue
---------------

An INIT or INVALIDATE is answered RETRY while a completion of the queue
is still in the block. A completion leaves the block once the write-done
of its used write has been transferred and the EVENT read, EVENT_STORE
and notification that its run leads to have finished. Once either
request is answered OK, no used write, CPL_ADVANCE, EVENT request,
EVENT_STORE or notification of the queue's earlier completions follows.
RETRY also comes while a completion operation of the queue waits for the
queue's fill, and a run notified on its cached fields keeps its queue
busy for about one EVENT round trip (see Notification). Only the queue's
own completions count, so traffic of other queues never delays the
answer. The front end repeats the request, which is answered OK once
none of these holds.

An INVALIDATE that writes the context back, whether answered OK or RETRY,
is answered only after its EVICT has been transferred on ``dma_ctx_req_``,
so a core reset or memory test after the response cannot lose the
context. Such an INVALIDATE is answered about four cycles later than a
hit, and only one of them waits for its EVICT at a time. The six-cycle
hit limit does not apply to it.

Resets
------

A core reset (``core_rst_n``) alone has these effects:

* It drops every cached context, dirty ones included, and unbinds every
  stream. Open runs, staged runs and pending notifications are lost.
* It clears the counters.
* It holds every ready and every output valid of the core-domain ports
  low while the reset is asserted, and holds ``fe_req_ready`` and
  ``fe_cpl_ready`` low until the end of the tag clear.
* It withdraws any request not yet transferred (its valid falls). This is
  the one exception to the rule that a valid stays high until its
  transfer.
* After the reset, it sends one FLUSH on ``dma_ctx_req_``, one flush
  marker on ``dma_pf_req_`` and one on ``dma_wb_``. It sends nothing else
  on each of these ports until that port's flush response has come back,
  and discards every response and write-done until then, so that an old
  fill cannot be installed for the wrong queue. A flush response that
  arrives while the block is not waiting for one is discarded.
* It then clears all 256 sets of the tag macro in 256 cycles, with STATUS
  bit 0 high, before ``fe_req_ready`` and ``fe_cpl_ready`` may rise.

The registers keep their values. Register reads during a core reset
return the register values and zero for every counter.

A register reset (``reg_rst_n``) alone returns CTRL, MERGE and PREFETCH
to their reset values, holds the AXI4-Lite readies and valids low, and
leaves the core running. The core sees the reset values within four core
cycles.

A core reset while BIST_CTRL is set has no effect on the memory test
(see Memory test).

A TAP reset (``trst_n``) alone resets the TAP to Test-Logic-Reset with
IDCODE selected and clears BIST_CTRL, which ends a running memory test.

Memory test
-----------

Setting BIST_CTRL runs a March C- test with two data backgrounds on all
eight macros at once, in under 50,000 core cycles. While it runs, the
functional logic is held as in a core reset, STATUS bit 1 is high, and
BIST_STATUS shows done 0. The result stays in BIST_STATUS until BIST_CTRL
is cleared. Clearing BIST_CTRL releases the functional logic, which
behaves as after a core reset (flushes and tag clear included), or stays
held while ``core_rst_n`` is still low.

BIST_CTRL and the instruction register take new values on the falling
edge of ``tck`` in Update-DR and Update-IR, so a test starts and ends with
TCK stopped low after that edge. The functional logic is held about four
core cycles after the falling edge that sets BIST_CTRL.

A core reset has no effect on the test. During a test the march goes on
and its result is valid. After it, done, pass and the fail bits stay in
BIST_STATUS, and the functional logic stays held, until BIST_CTRL is
cleared.
