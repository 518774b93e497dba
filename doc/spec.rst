Queue context cache
===================

The queue context cache (``qcc``) keeps the working state of 1,024 of a
host-interface cluster's 4,096 Virtio packed-ring queues next to the
DPU's front end. The DPU has four of these blocks, one per cluster. Every
front-end request, prefetch bookkeeping step and completion that touches
a queue goes through one lookup pipeline, which reads the queue's 128-bit
context, applies the operation and writes the context back. A miss is
filled from the host copy, and a dirty victim is evicted, through the DMA
engine. Beside the pipeline, prefetch streams read descriptors ahead of
the device and hand them to the front end at one per cycle, and a
write-back unit merges completions into used descriptors and decides when
the driver must be interrupted.

The block is one flat level with top module ``qcc``, in ASAP7 at 850 MHz.
The plan expected about 50,000 placed instances and eight SRAM macros,
and the block places as about 60,000 (see Units). A flat
block of that size routes in well under two hours on eight threads, so we
harden no partitions. What is seen at the ports and registers is fixed in
the Interface document, and the signals between units in the Unit
boundaries document. This document explains how the block meets them.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Memories
     - Cells (plan)
     - Cells (run 21)
   * - Front-end ports and skid buffers
     - ``qcc_fe_port``
     -
     - 2,500
     - 4,004
   * - Source arbiter and slot timer
     - ``qcc_arbiter``
     -
     - 1,000
     - 1,455
   * - Lookup pipeline, tag compare, way select, forwarding
     - ``qcc_lookup``
     - tag, way 0 to 3
     - 6,000
     - 8,880 with context arithmetic
   * - Context arithmetic (wrap-aware)
     - ``qcc_ctx_update``
     -
     - 2,500
     - (in the lookup pipeline)
   * - Miss entries, eviction buffer, DMA context port
     - ``qcc_miss``
     -
     - 4,000
     - 9,997
   * - Prefetch streams, descriptor banks, write buffer
     - ``qcc_prefetch``
     - desc 0 and 1
     - 12,500
     - 22,638
   * - Completion runs, staging, used-descriptor stream
     - ``qcc_writeback``
     - cpl
     - 5,500
     - 13,138
   * - Event suppression and MSI-X request
     - ``qcc_notify``
     -
     - 1,000
     - 9,317
   * - AXI4-Lite registers and counters
     - ``qcc_regs``
     -
     - 4,000
     - 2,792
   * - March BIST, TAP, SRAM wrappers
     - ``qcc_mbist``, ``qcc_tap``, ``qcc_sram_*``
     -
     - 5,000
     - 3,661
   * - Clock gates, synchronizers, reset synchronizers
     - ``qcc_clock_gate``, ``qcc_sync``, ``qcc_reset_sync``
     -
     - 500
     - 10
   * - Clock tree, repair, port buffers, hold buffers
     - (flow)
     -
     - 10,000
     - see below

The run 21 column comes from a synthesis that keeps each unit's hierarchy
(``make unit-size``) of the RTL that runs 21 and 22 laid out, and adds up to
75,912 cells. The flat synthesis that the flow places merges logic
across the units and gives 65,660 cells for the same RTL, so the column
gives each unit's share rather than its placed count. The queue IDs of
the staged runs (see Prefetch) take about 4,100 of
the write-back unit's cells.

The plan expected about 50,000 placed instances, with the flow line
counting about five hold buffers on each of the 943 macro inputs, one
buffer on each of the 1,221 ports, and hold buffers on the shift paths.
The first synthesis at 32 streams gave 69,181 cells, because the fixed
parts of the prefetch, write-back and notification units and the park
buffer are larger than planned, so ``PF_STREAMS`` went to 16, the
smallest allowed count (see Prefetch). The fixed parts then set the
size. At the RTL freeze the block synthesized to 54,489 cells and placed
as 57,303 instances. The closure changes (the prefetch wait list and
forced release, merged event decisions, and the BIST select in each
memory wrapper) and the state encodings that synthesis now keeps add about
2,900 cells, which is why the prefetch and notification units stand
furthest above the plan. Keeping every register of the RTL for the proof
against it (one register per array row, and unreset registers that load
only ones) adds about 900 more, and splitting every net of more than 64
loads in placement about 130 more. The corrected size is the measured
one: 60,861 placed instances in run 13 (3,758 of them taps), and 65,371
after the clock tree, hold repair and routing, of which 2,464 are hold
buffers.

Lookup pipeline
---------------

The five lookup macros (tag and four ways) are single-port, and every
operation reads its context once and writes it once. We therefore split
time into read slots and write slots that alternate every cycle, and
issue at most one operation every two cycles. An operation issues in a
read slot, and its write lands three cycles later, which is always a
write slot, so reads and writes never meet on a macro.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - S1 issue and read
     - n (read slot)
     - The arbiter picks a source. The set index (queue ID bits 7:0) goes
       to the tag macro and all four way macros.
   * - S2 compare and select
     - n+1
     - Tag compare on four ways, tag word forwarded from the operation
       ahead, hit way, victim choice on a miss, compare of the set against
       the four miss entries, the 128-bit four-to-one way select (with a
       fill and an INIT as further inputs), and the queue-ID match against
       the operation ahead.
   * - S3 forward and update
     - n+2
     - Forwarding select between the S2 context and the result register,
       wrap-aware update into the result register.
   * - S4 write and respond
     - n+3 (write slot)
     - Context into its way, tag word into the tag macro, result into the
       queue of its destination.

The tag word is 32 bits. Each way has a 4-bit tag (queue ID bits 11:8), a
valid bit and a dirty bit, and an 8-bit LRU field holds a 2-bit age per
way. Fill-pending state is not in the tag word. Each miss entry holds the
set and way it is filling, and S2 compares the set index against the four
entries.

Hit latency at the pins
~~~~~~~~~~~~~~~~~~~~~~~

A request transferred at the ``fe_req_`` pins on edge 0 spends cycle 0 in
the pin register and the front-end port, and issues at the first read
slot from cycle 1. That slot is cycle 1 or cycle 2, depending on the slot
phase when the request arrives. S2 and S3 follow, S4 writes the response
into the ``fe_rsp_`` pin register through the front-end response queue,
and ``fe_rsp_valid`` is high in the next cycle. An uncontended hit
therefore raises ``fe_rsp_valid`` five cycles after edge 0 in the good
phase and six in the bad one. The limit is six, so no stage can be added
anywhere on this path. The cycle-by-cycle table that the testbench checks
is in the Interface document, section Front-end responses.

Forwarding
~~~~~~~~~~

Take two operations A and B on the same queue, A issued at cycle n and B
at n+2. B reads the macros in its S1 at n+2, but A only writes them at
n+3, so B always reads a copy without A's update. An operation issued at
n+4 or later reads after A's write, so only the operation directly ahead
needs forwarding. Two paths cover it:

* The tag word that A decided in its S2 (hit way, dirty bit, LRU ages,
  and the new line on a fill) is forwarded by set index into B's S2.
* A's updated context, registered at the end of A's S3, is forwarded by
  queue ID into B's S3.

The second path is the forwarding loop: result register, forwarding
select, wrap-aware increment, result register. It closes in one cycle and
is the design's critical logic path. To keep it short, the queue-ID match
is computed in B's S2 from registered values (A is then in S4) and
registered, so S3 holds only a 2:1 select in front of the increment. The
result register keeps A's context through B's S3, because no other
operation reaches S3 in between.

The stale-victim case needs the same care. Say three ways of a set are
waiting for fills, A hits the fourth way and issues at n, and B misses in
the same set at n+2. B's only possible victim is the way A is writing,
and B's S1 read of it misses A's update. When the victim's set and way
match the operation ahead, the eviction data is taken from A's result
register instead of the S1 read. Without this the eviction would carry
the stale copy and A's update would be lost when the fill overwrites the
way.

Result queues
~~~~~~~~~~~~~

The result register stays inside the forwarding loop and never waits.
Every destination that can stall has its own queue: front-end responses,
CPL_ADVANCE results (which lead to used-descriptor writes and
notifications) and the eviction buffer. KICK and PF_SAVE results are
always taken by the prefetch unit. An operation reserves its entry
before it issues, and when its queue is full it is sent back. The
front-end response queue writes through into the ``fe_rsp_`` pin
register, so an empty queue adds no cycle to the hit latency.

Tag clear
~~~~~~~~~

The tag macro powers up with random contents, and a memory test leaves
its last pattern in it. After ``core_rst_n`` is released, and again after
a memory test, a clear sequencer writes a zero tag word to all 256 sets,
one a cycle, while every core-domain ready is held low. That takes 256
cycles. A core reset therefore drops every cached context, dirty ones
included.

Arbitration and order
---------------------

The arbiter serves fill replays from the miss unit first, then completion
operations, then prefetch operations, then front-end requests. A
front-end request that has been passed over in three issue slots takes
the fourth, so the front end always gets at least one issue slot in four.
Prefetch operations age the same way, with the front end first when both
are due. Without that, completions offered in every slot would hold a
forced release's PF_SAVE, and every queue on the wait list behind it, for
as long as they kept coming.

An operation that finds its resources busy is sent back and retried. The
causes are all four miss entries taken, all four ways of its set waiting
for fills, and no free entry in its destination queue. The arbiter owns
the retry and keeps the sent-back operation at the head of its source.
Every later operation from that source waits behind it, whatever queue it
is for, so nothing from one source can overtake a sent-back operation.
Without this, a CPL_ADVANCE sent back on a full result queue could be
passed by the next run of the same queue, and used descriptors would be
written out of order.

Misses
------

A miss in S2 allocates one of four miss entries. The entry records the
queue and the victim's set and way, which are then fill-pending. The
victim is an invalid way of the set first, otherwise the least recently
used way that is not fill-pending. A dirty victim's context (from the S1
read, or from the result register in the stale-victim case) goes to the
eviction buffer and is sent as an EVICT. A clean victim is dropped. The
fill request waits until the DMA engine has answered any earlier EVICT of
the same queue, so a fill never returns data older than the eviction.

Operations on a queue that has a miss entry are parked behind it in arrival
order, including operations that arrive while the entry is replaying.
Operations on other queues go on (hit under miss). When the FILL response
returns it enters the pipeline as a fill operation with top priority,
writes the context and the tag word, and the parked operations are then
replayed in their order before the entry is freed. Up to eight parked
operations are held in a buffer shared by the four entries. A replay
issues ahead of every other source except a fill, and while a replay
waits for room in its result queue no other source issues, so a new
operation never overtakes a parked one of its own source. An operation
that finds the park buffer full is sent back like one that finds every
entry busy.

A context becomes dirty when an INIT, SET_CHAIN, PF_SAVE, CPL_ADVANCE or
EVENT_STORE writes it, whether or not the value changes, and stays dirty
until it is evicted. An INIT answered RETRY sets the dirty bit although
its way write is blocked. INVALIDATE sends a dirty context
through the eviction buffer and clears the way's valid bit.

Protocol model
~~~~~~~~~~~~~~

Three Murphi models are checked with rumur (``make model``). The first is
the FILL and EVICT exchange with the DMA engine. The second is the
pipeline with its forwarding, victim choice, parking and replay. The third
is the notification path from the write-back unit's operation source to
the event entries and back through EVENT_STORE, with the store wait, the
refresh read and the store marks. Each runs at the smallest size where
requests collide, and checks ownership, data, order, deadlock and, in the
third, that a stale cached ENABLE is read again and that the last value
read ends up in the context. The Protocol models document gives
their findings, the rules they forced, what they leave out, their run
times and the counterexamples, each with the bench test that stands
for it.

Prefetch
--------

A prefetch stream is bound to a queue by a KICK. The KICK's own result
carries the context, so the stream takes the ring size, the available
position and the in-order bit from it without a second operation. The
stream then asks the DMA engine for descriptors in bursts of the PREFETCH
burst length, cut short at the ring's end and at its free slots. A
returned descriptor is available when its AVAIL flag equals the stream's
wrap counter and its USED flag does not. The first one that is not
available ends the burst, and the stream polls again between one and two
poll intervals later, because the streams share one poll tick and a
stream waits for two. A stream is released after a poll finds nothing
available and every descriptor it holds has been transferred on
``fe_desc_``. It first saves its position with a PF_SAVE operation. A
KICK on a bound queue makes its stream poll at once.

Sixteen queues whose drivers keep refilling would never see an empty poll,
so we cannot wait for a stream to drain before serving a 17th queue.
Instead a KICK that finds every stream bound puts its queue on a wait
list of nine queue IDs, and while the list is not empty and no stream is
free, we release one stream by force. The victim starts no further burst,
hands out what it holds, saves its position with PF_SAVE and goes to the
end of the list itself, so it comes back later from its saved position
without a new KICK. Victims are taken in turn by stream number, and only
after their first burst since binding has ended, so every binding makes
progress. When a stream is free and the list is not empty, the head is
bound through a PF_BIND operation, which reads its context like a READ.
Only a PF_BIND result, or a KICK while the list is empty, binds a stream.
The PF_BIND result takes whichever stream is free when it comes back, and
only while its queue is still on the list. An INIT or INVALIDATE can remove
the head while its PF_BIND is out, and a KICK can then take the free
stream, so the result may find its queue gone or no stream free. It then
binds nothing, and a queue still at the head gets a new PF_BIND or a
forced release. A served count limits the list and the streams to 23
queues, which leaves room for the bench's 20 queues that never run dry. A
list of 17 entries (31 queues) cost about 450 cells more. For example, with 20 queues that never run dry, four or five wait
at any time. A force takes at most the victim's last DMA round trip, its
drain of up to 32 descriptors at one per round of 16 deliveries, and two
pipeline operations, which is where the L + 640 cycles per waiting queue
of the interface bound come from.

The list costs one 12-bit compare per entry. The compare runs on
``pf_query_qid``, the S3 queue of the pipeline, and serves the S4 result
of the same operation too, since issue is at most every second cycle and
the S3 registers still hold that queue during its S4 cycle.

INIT and INVALIDATE of a served queue are answered RETRY and end the
queue's service. A bound stream leaves as in a forced release but does
not rejoin the list, and a list entry is removed. The core blocks the
INIT's way write, so the refused INIT changes no field of the context.
The front end repeats the request, and the repeat is answered OK once the
PF_SAVE has finished, so no PF_SAVE can land on top of an INIT or after
an INVALIDATE.

Completion work is handled the same way. In S2 the write-back and
notification units compare the queue against every place where its work
waits and register the result for S3. INIT and INVALIDATE are answered
RETRY while it is set. The places are the pin register's two entries, the
merge stage, the open runs, the staging write, the staged runs, the
read-back FIFO, the operation register, the CPL_ADVANCE operations out at
the core, the result register, the decision stages, the pending
write-dones, the event entries and the store register. Each compare is by
the whole queue ID, so another queue's traffic never holds a close. The
staging macro cannot be searched, so the queue ID of each staged run is
also kept in flops beside it, 128 entries of 12 bits with a clock gate
each, from the staging write until the run is read back. That costs about
1,700 flops and a 12-bit compare per entry. Counting the staged runs per
``qid[3:0]`` was cheaper, but it refused a close for as long as any queue
with the same low bits kept completing. The CPL_ADVANCE operations out at
the core are held in a table with one entry per credit, since results can
return out of order behind a fill. An INVALIDATE that writes back holds its
response in a register until its EVICT has been transferred, so an OK
means that the context has left the block.

A KICK that finds its stream leaving for an INIT or INVALIDATE is answered
RETRY and does nothing. If it set the stream to rejoin the list like a KICK
during a forced release, the queue would be bound again from the saved old
position, the repeated INIT would be refused again for as long as the
driver kept kicking, and every such pair would add a list entry that the
served count does not allow for. The
prefetch unit flags the case with ``pf_query_closing``, from the stream
match that also drives ``pf_query_served`` and the stream's leaving and
rejoin bits.

A stream has at most one PF_SAVE out at a time. It sets its saving bit when
the PF_SAVE is picked and clears it on the result, and it starts no burst
and no other PF_SAVE while the bit is set, so the stream number is enough
as the PF_SAVE tag.

The delivery pick gives every stream that holds a descriptor one turn per
round, and lets the bank preference choose only among the streams still
due in the round. The earlier pointer sweep let a preferred stream pull
the pointer back past one that was not. An exhaustive search of the pick
alone, with the preference and the requests chosen freely, finds the
lowest of n streams passed 2^(n-1) times by one other stream (checked up
to seven streams), which would be 32,768 at 16. With rounds no stream is
passed more than twice, and the interface promises eight at the port to
cover the four credits of picks already in flight and the two cycles
from a beat at the pins to its stream's request.

Descriptor banks
~~~~~~~~~~~~~~~~

Accepted descriptors are kept in two 256x128 macros. Each stream owns
``D = floor(512 / PF_STREAMS)`` slots, numbered locally from 0. Local
slot ``j`` lives in bank ``j mod 2``, so each stream has ``D / 2`` words
in each bank. In every cycle one bank can take a write from the DMA side
and the other a read for the front end.

``D`` must be even. A stream reads and writes its slots in a circle, and
with an odd ``D`` the last slot and slot 0 are in the same bank. For
example at 24 streams ``D`` is 21, and over 21 descriptors bank 0 sees
11 writes and 11 reads, 22 accesses in 21 cycles, which caps the stream
at 0.955 descriptors a cycle. With an even ``D`` each bank sees exactly
``D`` accesses in ``D`` cycles. Between 16 and 48 streams this leaves the
following counts:

.. list-table::
   :header-rows: 1

   * - ``PF_STREAMS``
     - Slots a stream (``D``)
   * - 16, 17, 18, 19
     - 32, 30, 28, 26
   * - 21, 23, 25
     - 24, 22, 20
   * - 27, 28
     - 18
   * - 31, 32
     - 16
   * - 35, 36
     - 14
   * - 40, 41, 42
     - 12
   * - 47, 48
     - 10

Within these counts the throughput does not depend on the count.

Write buffer
~~~~~~~~~~~~

When a descriptor arrives for the bank that the front end is reading in
that cycle, it waits in a write buffer. A front-end read of a slot that
is still in the buffer is served from the buffer (the read bypass), and
the entry is dropped.

We size the buffer for the worst stream mix. Say all 32 streams hold
descriptors and every one has its next slot even. With a plain round
robin on both sides, the front end would read bank 0 for 32 cycles in a
row while half the arriving descriptors want bank 0 too, which takes 16
entries. We avoid that mix instead of buffering it:

* The burst issue prefers a stream whose first slot continues the bank
  alternation of the last burst, so arrivals alternate banks even at a
  burst length of one.
* The delivery arbiter picks one cycle ahead of the bank access and
  prefers the bank with fewer writes waiting. After one even read a
  stream's next slot is odd, so it can be read next.

An arriving descriptor then waits one cycle, or two when its bank is read
in the cycle it arrives, and the beat arriving meanwhile takes a third
entry. Each bank's buffer therefore holds three entries. A full buffer
holds ``dma_pf_rsp_ready`` low and loses nothing, so a mix that the
arbiters cannot avoid costs throughput, never data. The unit bench ran
32 streams all starting on even slots, at burst lengths 1 and 16 and DMA
latencies from 4 to 60 cycles, and the buffers peaked at three entries.

Write-back
----------

A completion is 64 bits: queue ID (12), buffer ID (16), the chain's
descriptor count (8), written length (27) and the full flag. While
merging is enabled, completions that carry ``full``, on a queue that is
bound to a stream and has ``in_order`` set, are merged in flops ahead of
the staging macro. There is one open run per bound stream, so runs form
even when completions of several queues interleave. Only such
completions are merged, because the driver takes every buffer of a run
but the last as completely used, and on a queue without in-order use it
would wait for a used descriptor for each buffer.

A run closes when it reaches the MERGE descriptor limit, when its timer
runs out, on a completion without ``full`` (which is added and ends the
run), and when its stream is released. Every other completion is a run of
its own. A closed run is staged in the 128x64 macro, then becomes one
CPL_ADVANCE operation, which advances the used position by the sum of the
run's descriptor counts, and one used descriptor written on ``dma_wb_`` at
the old used position. For example, buffers 0 and 1 with three
descriptors each merge into one run that moves ``used_idx`` by 6, and the
used descriptor carries buffer ID 1 and its length.

Merge factor
~~~~~~~~~~~~

At one descriptor a cycle and one-descriptor chains, completions arrive at
one a cycle. The pipeline issues one operation every two cycles (0.5 a
cycle), shared by front-end, prefetch and completion operations, and the
front end is guaranteed one slot in four (0.125 a cycle). That leaves
0.375 operations a cycle for completions and prefetch. Prefetch also ages
into one slot in four, but it offers an operation only on a release or a
bind, at most two for each release, and a forced release takes hundreds
of cycles. Its share is negligible under sustained traffic. Each run
costs one CPL_ADVANCE, so the merge factor ``M`` (completions per run)
must satisfy ``1 / M <= 0.375``, which is ``M >= 2.67``. We take
**three completions per run** as the figure the operation budget needs.
The staging macro needs only ``M >= 2``, because each run costs it one
write and one read.

One case needs more. When a queue's cached flags suppress notification,
every run is followed by an EVENT read. Each decision on a value read
issues one EVENT_STORE unless the value and the cached flags are both
ENABLE, but the runs of
a queue merge into one read per EVENT round trip, so such a driver costs
at most one extra operation per round trip. Completions on queues without
in-order use, or without ``full``, are not merged, and such queues are
limited to 0.375 runs a cycle in total.

The run timer must let a run collect those completions. With ``N``
queues completing in turn, a queue sees a completion every ``N`` cycles,
so a run whose timer counts from its first completion holds ``M``
completions only when the timer is more than ``(M - 1) N`` cycles. At
16 bound queues in turn that is more than 32 cycles for ``M = 3``. The
MERGE reset value of the timer is 128 cycles, which holds eight
completions a run at 16 queues in turn and three for up to 63. The
bench's workload run measures ``op_cycles`` 2.0 and ``desc_cycles`` 1.0.

Notification
------------

The DMA engine returns a write-done for each used-descriptor write once
the write is visible to the driver and ordered ahead of any later MSI-X
write. Notification is decided only after it, from the context's event
fields and the run's old and new used positions:

* ENABLE: notify.
* DESC: notify when the distance from the old position to the event
  position is less than the distance from the old position to the new
  one.
* DISABLE, or DESC without a notification: read the driver's
  event-suppression structure again with an EVENT request, decide again
  on the value read, and store it in the context with an EVENT_STORE
  operation.

The re-read closes a race. The cached flags can say DISABLE while the
driver re-enables notifications and goes to sleep with the used write
still in flight, and a decision on the cached flags would then never
interrupt it. Because the re-read follows the write-done, either it sees
the driver's new flags, or the driver's own check of the ring after
re-enabling sees the used descriptor.

A run that needs a read takes one of four event entries, each held by one
queue. While the read is in flight, later runs of that queue merge into
the entry instead of waiting, so a queue that closes a run every few
cycles costs one EVENT read per round trip and never holds the write-done
path. The response decides for the span that its read covers, from the
first merged run's old position to the position when the request went
out. A notification stands for every merged run, because their
write-dones all came before it. Without one, the runs merged after the
request went out are read again. For example, a queue at DISABLE with a
60-cycle EVENT round trip and a run every four cycles makes about one
read and at most one EVENT_STORE per 15 runs.

A run that needs a read when all four entries belong to other queues is
notified at once. Holding its write-done until an entry frees would hold
every queue's write-dones for an EVENT round trip, and with five queues
at DISABLE completing in turn that happens again each time the entries
free, so only about 0.1 runs a cycle would be decided against the 0.375
that the operation budget allows. A notification is always allowed,
because the driver takes a spurious one as a look at the used ring that
finds nothing new. These notifications are counted in NOTIFICATIONS with
the others. A write-done now waits only for room at the notification
output.

The distances are taken modulo twice the ring size, so a span of that
many descriptors or more wraps and the event position can look outside a
span that passed it. A slow response lets the span grow that far, as a
ring of 8 with a run every three cycles shows over a 60-cycle round trip.
Each entry therefore keeps the room left before its runs reach the ring
size, taking off each run's length (the run's distance from the decision
pipeline, carried with the pending write). Once the room is used up, the
entry's next decision notifies without the comparison. This costs a
16-bit subtractor, and per entry a 16-bit register and a flag.

The notification enable is registered with each write-done in the
write-done pin register, and only the write-dones taken while it is set
are decided. Entries go on to their responses and notifications after the
enable clears. Dropping them would lose a notification that a response
asks for, for runs whose write-dones were already taken.

A cached ENABLE would otherwise never be read again, because only the
cached flags that ask for no notification lead to a read. So a run
notified on its cached flags also takes a free entry when its queue holds
none, and that entry reads the driver's structure once more and covers no
run. Once the driver asks for no notification, at most one more run is
notified on the old value while entries are free. A value that is ENABLE,
like the cached flags it would replace, is not stored, so these reads
cost no operation slots.

The skip compares against the flags that the run's CPL_ADVANCE read, and
a store of an earlier decision can land after that CPL_ADVANCE. For
example, a DISABLE stored for one run while the next run waits for its
write-done leaves the next run holding a cached ENABLE that the context no
longer has, and skipping its ENABLE would leave DISABLE in the context. So
every store that is issued marks the runs of its queue whose CPL_ADVANCE
has already gone, wherever they wait (out at the core, in the result
register, in the decision stages or among the pending write-dones), and a
marked run always stores its value. An entry that is open when the store
is issued takes the stored value as its cached flags.

The value goes to a one-entry register in front of the write-back unit's
operation source. An entry decides only while that register is empty, so
no store is dropped, and a dropped store cannot leave a stale ENABLE in
the context. The wait cannot close a loop, because write-dones never wait
for an entry (a run that finds none is notified at once) and the
write-back unit's credits (one per result-queue entry) keep a
CPL_ADVANCE from waiting for write-dones.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Kit macro
     - Words x bits
     - Size (um)
     - Use
   * - ``u_tag``
     - ``fakeram7_256x32``
     - 256 x 32
     - 8.36 x 42.0
     - Tags, valid, dirty, LRU
   * - ``u_way0`` to ``u_way3``
     - ``fakeram_256x128``
     - 256 x 128
     - 16.72 x 84.0
     - Contexts, one macro per way
   * - ``u_desc0``, ``u_desc1``
     - ``fakeram_256x128``
     - 256 x 128
     - 16.72 x 84.0
     - Prefetched descriptors, even and odd local slots
   * - ``u_cpl``
     - ``fakeram7_128x64``
     - 128 x 64
     - 16.72 x 21.6
     - Completion staging

The eight macros cover 9,139 um2. Each sits in a wrapper
(``qcc_sram_256x128``, ``qcc_sram_256x32``, ``qcc_sram_128x64``) that
holds the BIST multiplexer and holds chip enable low while ``scan_en`` is
high, so that shift patterns never write a macro. The kit's
``fakeram7_128x64`` is a black box without a simulation model, so the
project has its own. The macros have typical-corner Liberty only. Sign-off
derates them by 10%, and every figure that rests on them is an estimate.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock (SDC name)
     - Port
     - Frequency
     - Relation
   * - ``core_clk``
     - ``core_clk``
     - 850 MHz (1.176 ns)
     - Main clock
   * - ``reg_clk``
     - ``reg_clk``
     - 425 MHz (2.352 ns)
     - Divided from the core clock outside the block, rising edges
       aligned with every second ``core_clk`` edge
   * - ``tck``
     - ``tck``
     - 50 MHz
     - Asynchronous to both

The register clock comes in on its own port, so the AXI4-Lite neighbour
and the block use the same clock at the boundary. Paths between
``core_clk`` and ``reg_clk`` are timed as synchronous, and the register
clock tree is balanced to the core tree's insertion delay. Signals
between these two domains need no synchronizer, and only the crossings
to and from ``tck`` have one.

``core_rst_n`` and ``reg_rst_n`` are asynchronous at the pin. Each is
synchronized in its own domain by two plain flops, which then drive
synchronous resets, because ASAP7's scan flops have no asynchronous
reset. Each takes effect within three cycles of its clock after assertion
and is released three cycles after deassertion. The TAP uses ``trst_n``
asynchronously. The three resets are independent and may come in any
order, and no port accepts a transfer while the logic behind it is in
reset. What each does alone:

* A core reset drops every cached context, dirty ones included, unbinds
  every stream, loses open runs, staged runs and pending notifications,
  and clears the counters. While it is asserted, every ready and every
  output valid of the core ports is low, and a request that was not yet
  transferred is withdrawn. After it, all 256 tag sets are cleared in 256
  cycles with STATUS bit 0 high, and ``fe_req_ready`` and
  ``fe_cpl_ready`` stay low until the clear ends. Each DMA request port
  then sends one flush (a FLUSH with a token on ``dma_ctx_req_``, a
  marker on ``dma_pf_req_`` and ``dma_wb_``) and nothing else until that
  flush is answered, and every response and write-done before it is
  discarded. This keeps a fill requested before the reset from being
  installed as another queue's context. The registers keep their values,
  and register reads during a core reset return them, with zero for every
  counter.
* A register reset returns CTRL, MERGE and PREFETCH to their reset
  values and holds the AXI4-Lite readies and valids low. The core keeps
  running and sees the reset values within four core cycles.
* A TAP reset puts the TAP in Test-Logic-Reset with IDCODE selected and
  clears BIST_CTRL, which ends a running memory test.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
     - Purpose
   * - ``func``
     - ``core_clk`` 1.176 ns, ``reg_clk`` 2.352 ns, ``tck`` 20 ns
     - ``scan_en`` 0, ``test_mode`` 0
     - Mission mode
   * - ``shift``
     - ``core_clk`` and ``reg_clk`` both 10 ns
     - ``scan_en`` 1, ``test_mode`` 1
     - Scan load and unload
   * - ``capture``
     - ``core_clk`` 1.176 ns, ``reg_clk`` 2.352 ns
     - ``scan_en`` 0, ``test_mode`` 1
     - At-speed launch and capture
   * - ``mbist``
     - as ``func``
     - BIST owns the macros
     - Memory test at speed, started from the TAP

Test
----

Every ``core_clk`` and ``reg_clk`` flop is a scan flop. The flow swaps
them for ``SDFH`` cells and stitches 16 chains by placement, with the
longest and shortest chain within 2% of each other. Where a chain passes
from one clock tree to the other, a ``DLLx1`` lockup latch delays the
data by half a cycle so that skew between the trees cannot cause a hold
failure. The chains run the full 340 um of the outline, so hold in shift
is closed at FF with buffers, which are in the flow line of the
estimate. The TAP and its ``tck`` registers stay off the chains, because
the tester holds ``trst_n`` low during scan, and are covered by their own
1149.1 test. Clock gates are ``ICGx1`` cells inside ``qcc_clock_gate``,
with the test enable tied to ``scan_en`` so that every gated flop shifts.
The scan flop count and chain lengths will be recorded in runs/.

The tester drives the scan inputs and strobes ``scan_out`` with half the
shift period outside the block. On the TAP it changes ``tms`` and ``tdi``
2 ns after the falling edge of ``tck`` and samples ``tdo`` 2 ns before
the rising edge.

At-speed capture is a timed mode at the functional period. The
production program screens delay defects, and most of them add far less
delay than a cycle (Small-delay-defect testing, section "Why SDDs?"), so
capture must be constrained as tightly as mission mode, with its own
launch and capture constraints (same source, section "Timing is
everything").

One march controller tests all eight macros in parallel at 850 MHz. It
runs March C- (10 operations a word) with two data backgrounds. The
deepest macros have 256 words, so the test takes ``2 x 10 x 256 = 5,120``
operations, and even at two cycles an operation it stays far below the
limit of 50,000 core cycles. The TAP (instruction register, BYPASS,
IDCODE, BIST_CTRL and BIST_STATUS) starts the test and reads done, pass
and fail per macro. BIST_CTRL crosses into ``core_clk`` through a
synchronizer. The results are held stable once done is set, and done
reaches the TAP through its own synchronizer. While BIST_CTRL is set, the
functional logic is held as in a core reset. The march controller has no
core reset, so a core reset neither restarts the test nor clears its
result. The cycle count on the routed
netlist will be recorded in runs/.

Floorplan
---------

From the estimate of about 6,200 um2 of cells and the 9,139 um2 of
macros, a starting utilization of 53% needs a core of
``15,340 / 0.53 = 28,940`` um2. A 4:1 rectangle of that area is
``sqrt(4 x 28,940) = 340`` um by 85 um, with the long side east-west. The
first synthesis fixed the real outline. At 16 streams the cells take
8,409 um2 at their scan-flop size, so the core is 33,110 um2 and the die
369.36 um by 92.34 um (runs/, placement record). The closure changes
after the RTL freeze brought the cells to 8,751 um2, and the synthesis
that keeps every register of the RTL to 8,830 um2. With the outline held
to the goal of 34,500 um2, the floorplan aims at 53.7% and rounds the
core down to whole rows, which gives a core of 33,311 um2 (53.9%) and a
die of 370.44 um by 92.61 um in runs 11 to 16. At 53.5% the rows rounded up to
a die of 34,507 um2 (run 10).

That outline is now fixed, and later RTL changes must fit inside it. The
fixes after release 1.3 add 2.4% to the cell and macro area, and at 53.7%
they gave a die of 374.76 um by 93.69 um (35,111 um2, run 18). The
floorplan therefore stops the rows at the outline goal, which keeps the
die at 370.44 um by 92.61 um and raises the starting utilization to
55.2% (run 19). The queue IDs kept beside the staging macro (see
Prefetch) add about 1,000 um2 of cells more, and run 21 starts at 58.2%.
The floorplan check still holds the design to the 53% target within 1%,
so the design misses it, and the miss stands in ``signoff/pending``. At
53% the die would be about 37,600 um2, past the outline goal.

The plan laid the 256x128 macros on their side, since at 84 um they
were too tall to stand in an 85 um core. The first synthesis made the
core 90.18 um tall, and rotated macros turned out to have no pin access
(design review, layout finding L1): each pin is a 24 nm square on M4
inside an obstruction that covers the whole macro on M1 to M4, and the
only via onto it has an M4 enclosure 46 nm long in the M4 direction,
which for a rotated macro runs along the pin edge into the obstruction.
So every macro stands upright, R0 or MY, with its pins on a vertical
edge reached by M4 wires along their own tracks, and 3 um of rows
above and below the 84 um macros.

.. list-table::
   :header-rows: 1

   * - West to east
     - Orientation
     - Pin edge faces
   * - Register, test and reset logic (20 um)
     -
     -
   * - ``u_way2``, then ``u_way0``
     - MY
     - East, the lookup channel
   * - Lookup channel (93.6 um) with ``u_tag`` at its foot and ``u_cpl``
       at its head
     - R0
     - West, the channel's west half
   * - ``u_way1``, then ``u_way3``
     - R0
     - West, the lookup channel
   * - Miss, write-back, notification and prefetch logic (140.4 um)
     -
     -
   * - ``u_desc1``, then ``u_desc0``
     - R0
     - West, the prefetch logic

The lookup channel takes 40% of the width that the macros leave between
the way columns and the descriptor banks. Macros that stand back to
back are two keep-outs (4.32 um) apart, so no row and no core grid lies
between them. Ways 2 and 3 and descriptor bank 0 face the back of
another macro and reach the logic over it on M5 to M7, which the macros
leave free. A way's 128 read pins fill the lowest 37 um of its pin edge,
so the tag macro stands at the foot of the channel next to them; the
completion macro stands at its head, near the front-end completion pins.
Read data travels at most about 47 um from ways 0 and 1 and 68 um from
ways 2 and 3 to the tag macro's centre (floorplan check).

A standing macro's pins sit 60 nm plus multiples of 288 nm above its
origin, and the M4 tracks 12 nm plus multiples of 48 nm above the die's.
The floorplan stage therefore puts every macro origin on the 48 nm grid,
and the floorplan check measures the pin centres themselves. The
macros' M4 supply stripes run east-west; a macro grid lays M5 straps
across them and joins those to the core grid's M8 straps through
stacked vias.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - North
     - ``fe_req_``, ``fe_rsp_``, ``fe_desc_``, ``fe_cpl_``, ``ntf_``,
       ``axil_``, with ``core_clk``, ``core_rst_n``, ``reg_clk`` and
       ``reg_rst_n`` at the centre
     - 566
   * - South
     - ``dma_ctx_req_``, ``dma_ctx_rsp_``, ``dma_pf_req_``,
       ``dma_pf_rsp_``, ``dma_wb_``, ``dma_wb_done_``
     - 616
   * - West
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, ``tck``,
       ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - 39

Along each edge the pins follow the data flow: front-end request and
response pins over the west ways and the west half of the lookup
channel, clocks and resets at its centre, completion and notification
pins over its east half and the east ways, descriptor pins over the
prefetch logic, and register pins over the register logic in the west.
On the south edge the context port sits under the west ways and the
channel, the used-descriptor port under its east half and the east
ways, and the descriptor port under the prefetch logic. The 616 south pins on
340 um need an average pitch of 0.55 um, which is easy on M5. A check in
CI holds the placed design to the utilization, keep-outs, pin sides,
macro orientation, chains and routing layers.

Power grid and IR drop
----------------------

Signals use M1 to M7, and M8 and M9 carry power only. The grid is M1 and
M2 rails, M5 and M6 straps, and a mesh on M8 and M9 fed from bumps on a
50 um pitch, VDD and VSS alternating in a checkerboard. The block is fed
from its own bumps and has no lower level, so it takes the whole drop
limit.

The limit is a static drop of 3% of each rail at 1.25 times the sustained
workload's power. Drop is linear in current, so that is
``3% / 1.25 = 2.4%`` at the workload's own power, or 15 mV of the 0.63 V
rail. Sign-off ``ir`` checks 2.4% with the workload's activity.

A bump array centred on the die puts only one row inside an 85 um core.
One row of single-point sources scales to 4.7 to 6.1% drop, so we place
the array with two rows inside the die, at the centre line plus and minus
25 um, about seven bumps a row. Each bump is modelled as source points on
the M9 straps under a 20 um pad. At an expected 0.7 to 0.9 W/mm2 (20 to
26 mW on 0.029 mm2), two rows put the drop near 1.3%. That figure is an
estimate scaled from the kit's notes, and it shows that the bump origin
matters more than the strap width. The macros draw 1.2 mW each for the
six 256x128 macros and 0.5 mW each for the two smaller ones, 8.2 mW in
all, which is part of that estimate. The workload's power and the
measured drop will be recorded in runs/.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Derivation
   * - Setup
     - 1,141 ps a core cycle
     - 1,176 ps less 35 ps uncertainty, with a 5% derate on cells and
       nets at SS, 0.63 V, 100 C (about 1,087 ps before derate)
   * - Hold
     - 8 ps uncertainty
     - At SS and FF, in every mode
   * - Macro read path (estimate)
     - 240 ps macro, 901 ps for the rest
     - 218 ps clock-to-output plus 10% derate, then about 80 um of wire,
       the tag compare and the way select before the S2 register
   * - Front-end ports
     - 551 ps inside the block
     - 1,176 ps less 590 ps outside and 35 ps uncertainty
   * - DMA ports
     - 671 ps inside the block
     - 1,176 ps less 470 ps outside and 35 ps uncertainty
   * - AXI4-Lite ports
     - 1,257 ps inside the block
     - 2,352 ps less 1,060 ps outside and 35 ps uncertainty
   * - Vt mix
     - SLVT at most 32% of cells
     -
   * - Scan
     - 16 chains within 2%, 100 MHz shift
     - Hold met at FF in ``shift``
   * - BIST
     - under 50,000 core cycles
     - About 5,120 operations, all eight macros at once
   * - Hit latency
     - 5 or 6 cycles at the pins, limit 6
     - Pin register, slot wait, S1 to S4, pin register
   * - Throughput
     - one queue operation every two cycles, one descriptor every cycle
     - Sustained, with a completion for every descriptor and a merge
       factor of at least three

The outside delays hold in ``func``, ``capture`` and ``mbist``, with a
minimum of zero. Every port has a register at the pin, so a port path is
one flop and a buffer. The achieved slack, hold, Vt mix, chain lengths,
BIST cycles and workload figures will be recorded in runs/.

RTL freeze
----------

The RTL was frozen at ``00d5b6a``, and run 7 was built from it. From
there an RTL change needs a reason from a report, a review or a failing
test, and each one is recorded in runs/ with that reason. The closure
changes (design review rows C5, C7, C8, C12, C13 and V1 to V15, and the
memory-test select in each wrapper for the one failing setup path) were
made that way, and ``5c8511e`` holds the RTL that runs 9 to 11 and
releases 1.0 and 1.1 are built from (runs/, closure record).
