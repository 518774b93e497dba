Design review
=============

The initial design was reviewed against the requirements before the
detailed design began. Each fault below was shown with a concrete failing
case. The last column names the bench run (``+test=NAME``) or flow check
that covers it. Bench runs pass in CI (``make test``), and flow checks
name their run in runs/. A row stays planned until its run exists.

Initial design
--------------

Every fault in this table is fixed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The result register doubled as the response register. A hit loads
       it, ``fe_rsp_ready`` drops for two cycles, and the next operation,
       issued before the stall was seen, overwrites the waiting response.
       Used writes, notifications and evictions fail the same way.
     - high
     - Every destination has its own result queue. An operation reserves
       its entry before it issues or is sent back, and the result
       register never waits.
     - ``+test=backpressure``, random back-pressure on ``fe_rsp_``,
       ``dma_wb_``, ``ntf_`` and ``dma_ctx_req_`` against the model
       (passes)
   * - R2
     - Hit latency left out the pin registers. Counted at the pins it is
       five or six cycles, and the bad slot phase sits on the limit of
       six.
     - medium
     - The interface states five or six cycles and gives the path cycle
       by cycle. No stage may be added to it.
     - ``+test=hits``, latency assertion on every uncontended hit in
       both slot phases (passes)
   * - R3
     - The used index moved by the number of completions. Two merged
       three-descriptor buffers moved it by 2, and the second used
       descriptor landed inside the first chain.
     - high
     - The completion carries its chain's descriptor count, and a run
       advances the used position by the sum of the counts.
     - ``+test=ring``, chains of 1, 3 and 255 descriptors across a ring
       wrap (passes)
   * - R4
     - The MSI-X write could reach the host before the used write. A
       driver that re-enables notifications while the used write is in
       flight could also be left asleep by a decision on cached flags.
     - high
     - Notification waits for the used write's write-done. When the
       cached flags suppress, the event-suppression structure is read
       again after the write-done and the fresh value decides.
     - ``+test=notify``, driver flipping its flags with used writes
       outstanding, and an assertion that ``ntf_valid`` never precedes
       its write-done (passes)
   * - R5
     - With an odd per-stream depth the last slot and slot 0 share a
       bank. At 24 streams (21 slots) one bank needs 22 accesses in 21
       cycles, 0.955 descriptors a cycle.
     - high for those counts
     - ``PF_STREAMS`` is taken only from counts with an even depth.
     - ``+test=workload``, ``desc_cycles`` at the chosen count (passes)
   * - R6
     - The descriptor write buffer had no depth. With 32 streams whose
       next slots are all even, bank 0 is read for 32 cycles while
       arrivals for it wait, and a read can ask for a slot still in the
       buffer.
     - medium
     - Both arbiters keep the banks alternating, which bounds the wait
       to two cycles. Each bank's buffer therefore holds three entries
       and has a read bypass. A full buffer holds back the DMA port and
       loses nothing.
     - ``+test=prefetch``, that mix at full rate with no descriptor lost
       or reordered (passes)
   * - R7
     - A miss could evict a stale copy. The operation ahead writes the
       only free way of a set at n+3, the miss reads it at n+2, picks it
       as victim and evicts the copy without the update, which the fill
       then overwrites.
     - high
     - When the victim matches the set and way of the operation ahead,
       the eviction data comes from its result register.
     - Pipeline model property, with its counterexample as a test in
       the ``+test=misses`` directed case (passes)
   * - R8
     - The tag macro was never cleared. After reset or a memory test the
       first request reads unknown valid and dirty bits, and can hit
       falsely or evict garbage over a host copy.
     - high
     - A clear sequencer zeroes all 256 sets after a core reset and
       after a memory test, with the core readies low for 256 cycles. A
       core reset drops every cached context.
     - Four-state simulation after reset, and ``+test=resets`` and
       ``+test=bist`` with a request in the first cycle after each
       (passes)
   * - R9
     - Completions could not keep up. Thirty-two queues of
       one-descriptor buffers completed in turn never merge when only
       neighbours merge, and completions cap at 0.375 to 0.5 a cycle.
     - high
     - Completions merge per queue in flops ahead of the staging macro,
       one open run per bound stream. The operation budget needs three
       completions a run.
     - ``+test=workload``, a completion for every descriptor with
       ``desc_cycles`` 1.0 and ``op_cycles`` 2.0 (passes)
   * - R10
     - Fill-pending state had no room in the full tag word, and a flop
       for each set and way would cost about 2,000 cells.
     - medium
     - Each miss entry holds its set and way, and S2 compares the set
       against the four entries.
     - Pipeline model, and ``+test=misses`` with four misses in one set
       (passes)
   * - R11
     - Rotation put each way's 37 um of read pins at one end of its
       edge, so two ways were about 126 um from the way select.
     - medium
     - Each way is mirrored so that its read pins face the tag macro,
       about 80 um at worst.
     - Superseded by layout finding L1. The macros now stand upright,
       and the floorplan check holds each way's pin edge toward the tag
       macro (passes)
   * - R12
     - With the origin on a track, rotated macro pins fell 12 nm off the
       M5 tracks and every pin needed off-grid access.
     - medium
     - Origin at 0.024 um modulo 0.048 in R90 and on the 0.048 um grid in
       R270.
     - Superseded by layout finding L1. Standing macros put their pin
       centres on M4 tracks, which the floorplan check in CI measures
       (passes). The check has been seen to fail on a shifted macro
   * - R13
     - A bump array centred on the die left one bump row inside the
       85 um core. One row of point sources scales to 4.7 to 6.1% drop
       against 2.4%.
     - medium
     - Two rows at the centre line plus and minus 25 um, each bump fed
       as points on the M9 straps under a 20 um pad.
     - Sign-off ``ir`` with those sources, with the drop recorded in
       runs/ (planned)
   * - R14
     - The flow's own cells were counted as 7,000. Hold buffers on 943
       macro inputs, buffers on about 1,250 ports and shift-path hold
       buffers come to about 10,000, which would set ``PF_STREAMS`` too
       high.
     - medium
     - The flow line is 10,000, and ``PF_STREAMS`` is set from the first
       synthesis and checked after the first clock tree.
     - Cell counts at synthesis, at placement and after the clock tree
       and hold repair are in runs/. With standing macros the flow adds
       18,947 cells by the end of global routing (54,489 synthesized,
       73,436 placed), almost all of them hold buffers, against the line
       of 10,000 (runs/, standing macros record). ``PF_STREAMS`` is
       already at 16, the smallest allowed count, so the size stays a
       missed target

Second review
-------------

A second review of the design gave five more cases. Their resolutions
are part of the Interface document.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - S1
     - Completions were merged on a queue whose driver did not negotiate
       in-order use. The driver expects a used descriptor for every
       buffer and waits forever for the one in slot 1.
     - high
     - The context has an ``in_order`` bit, set by INIT, and no
       completion is merged on a queue without it.
     - ``+test=ring``, in-order and other queues side by side (passes)
   * - S2
     - A merged run reports only the last buffer's written length, so
       the driver takes every earlier buffer as full and reads short
       packets as full ones.
     - high
     - A completion carries a full flag. Only full completions merge, and
       a completion without it closes the run.
     - ``+test=ring``, short buffers inside runs (passes)
   * - S3
     - Streams were never released, so a 33rd active queue was never
       served. A release also has to keep the stream's position.
     - high
     - A stream is released after an empty poll once its descriptors
       have left the pins, and saves its position into the context
       first. A KICK with no free stream is answered RETRY and repeated
       by the front end.
     - ``+test=prefetch``, one queue more than there are streams, refused
       and then served after a release, and rebinding from the saved
       position (passes)
   * - S4
     - After a core reset alone, a fill response requested before the
       reset could be installed as another queue's context.
     - high
     - After a core reset the block sends a flush on each DMA request
       port, nothing else until it is answered, and discards every
       response until the flush's own. The context port's FLUSH carries a
       token that only a full reset clears, so a second reset during the
       wait cannot take an old answer as its own.
     - ``+test=resets``, core reset with fills, descriptor reads and
       used writes outstanding, and a second reset during the wait,
       with the context port model's counterexamples (passes)
   * - S5
     - An operation sent back to its source could be overtaken by a
       later one on the same queue, so used descriptors were written out
       of order.
     - high
     - A sent-back operation holds every later operation from its
       source behind it, and a replay waiting for room holds every
       source but fills.
     - ``+test=misses``, all four miss entries taken and a fifth miss
       that must not be overtaken, with the pipeline model's
       counterexample (passes)

Changes made with the RTL
-------------------------

The changes made while the RTL was written were reviewed the same way,
against the specification alone. They are the forwarding select, 16
streams, the FLUSH token, one notification decision a run, replays
first, the 128-cycle run timer and release after the last transfer. The
rows that are open are listed in signoff/pending.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - C1
     - With the forwarding select in S2, the loop from the result
       register through the select and the increment back took two
       registers, against the requirement that it closes in one cycle.
     - high
     - Fixed. S2 computes the queue-ID match from registered values, and
       S3 holds a 2:1 select in front of the increment.
     - Bench, all runs (passes), and placed timing in runs/
   * - C2
     - The interface's cycle table put forwarding in S3 while the RTL
       had it in S2.
     - low
     - Fixed by C1.
     - ``+test=hits``
   * - C3
     - A stream costs about 900 cells, not 375, so even 16 streams place
       about 57,000 instances against about 50,000.
     - medium
     - Open. The size is recorded as a missed target. The fixed parts
       (prefetch buffers and tracker, notification table, park buffer)
       have not been trimmed.
     - runs/, stream count record
   * - C4
     - One queue alone gets at most 32 slots per DMA round trip, about
       0.52 descriptors a cycle at 60 cycles of latency.
     - low
     - The interface now states that the rate of one a cycle is for the
       bound streams together, and that one queue alone gets at most one
       burst per DMA read round trip.
     - ``+test=workload``
   * - C5
     - Sixteen queues whose drivers keep refilling never see an empty
       poll, so no stream is released and a 17th queue is refused for as
       long as the traffic lasts.
     - high
     - A KICK that finds every stream bound puts its queue on a wait
       list. While queues wait, one stream at a time is released by force
       and its queue rejoins the end of the list, to go on later from its
       saved position without a new KICK. Up to 23 queues are served, and
       the interface gives a delivery bound for queues that never run
       dry.
     - ``+test=prefetch`` with 23 queues, 21 of them never dry, each
       served within the bound (fails on ``00d5b6a``)
   * - C6
     - The token looks unnecessary, because a FLUSH answer follows every
       earlier response.
     - low
     - Kept. The context port model gives two counterexamples without it
       (a reset during the flush wait, and three resets in a row), and a
       power-on reset asserts both resets, which clears the counter.
     - Context port model and ``+test=resets``
   * - C7
     - A queue without in-order use and with notifications off closes a
       run every few cycles. Its third run holds the write-done path
       for an EVENT round trip, and every other queue's write-dones wait
       with it.
     - high
     - Fixed. Later runs of a queue merge into its event entry, and one
       EVENT response decides for all of them, so a queue with an entry
       never holds a write-done. A write-done now waits only when all
       four entries belong to other queues. The model's per-run count of
       notifications and reads became a per-decision count.
     - ``+test=notify`` with other queues' write-dones taken within 8
       cycles beside a queue that closes runs every few cycles (fails on
       ``00d5b6a``)
   * - C8
     - A decision that waits to store a fresh event value can sit behind
       a CPL_ADVANCE that cannot issue until write-dones drain, while
       the write-done path is held by that decision's queue (C7), so
       nothing moves.
     - high
     - Not reachable as built, because the write-back unit loads a
       CPL_ADVANCE only with a free credit, and there are as many credits
       as result-queue entries. The notification model deadlocks once a
       credit is added. Decisions wait for the store register again
       since the fix of V6. That wait cannot deadlock, because a
       write-done never waits for an entry (C7), and the notification
       model passes with the spare credit.
     - Notification model, with and without a spare credit. The bench
       step that evicts the queue's context under slow EVENT reads did
       not reach the state
   * - C9
     - A fill followed by eight replays, or a replay waiting for room,
       holds a front-end request longer than the one-slot-in-four
       guarantee.
     - medium
     - The interface now states the exception. Letting other sources
       issue while a replay waits is open. The closure changes leave it
       as it was. Prefetch operations now age like front-end requests,
       but a replay waiting for room still holds every other source.
     - ``+test=misses``
   * - C10
     - The 128-cycle timer covers three completions for up to 63 queues
       in turn, and with 16 streams only 16 queues merge.
     - low
     - Fixed in the specification. At 16 queues in turn, 128 cycles
       hold eight completions a run.
     - ``+test=workload``
   * - C11
     - A KICK racing a releasing stream's PF_SAVE could bind from a
       stale position or be lost.
     - high
     - The RTL keeps a releasing stream bound until its PF_SAVE result,
       and a KICK that finds it bound makes it poll again. The interface
       now states the rule.
     - ``+test=misses`` sends the KICK 0 to 40 cycles after the
       ``fe_desc_`` transfer that starts a release, first with the
       PF_SAVE free (the KICK meets it at the first two or three
       offsets), then with ``dma_pf_req_ready`` held low so that the
       save waits before its pick and after it. Every KICK is answered
       OK, and the descriptors that follow come from the live position
       (passes)
   * - C12
     - The front end cannot see when a stream is released, so an INIT
       or INVALIDATE sent when descriptors stop can be overwritten by a
       late PF_SAVE.
     - medium
     - Fixed. INIT and INVALIDATE of a served queue are answered RETRY
       and end its service, and the repeat is answered OK once the
       stream's PF_SAVE has finished, so no PF_SAVE lands after it. A
       refused INIT changes no field of the context.
     - ``+test=misses`` with a READ after INIT and the host copy after
       INVALIDATE (fails on ``00d5b6a``)
   * - C13
     - The delivery pick swept a pointer and let a stream in the
       preferred bank pull it back. In a model of the pick with free
       preference and requests, the lowest of 16 streams holding a
       descriptor could wait while another stream was delivered 2^15
       times, so no useful order could be promised.
     - medium
     - The pick now serves every holding stream once per round, with the
       bank preference among the streams still due. The interface
       promises at most eight deliveries of any other queue while a
       queue has a descriptor waiting.
     - Every bench run checks that no other queue appears more than 8
       times on ``fe_desc_`` while one waits. The most seen is 5

Review of the closure changes
-----------------------------

The prefetch and notification changes above (C5, C7, C8, C12, C13) were
reviewed once more from the documents and the requirements alone. Each
row gives the failing case briefly.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - V1
     - INIT(Q) of a bound queue is answered RETRY, and a KICK(Q) one
       cycle later finds the stream leaving by INIT, is answered OK and
       puts Q back on the wait list. The new ring is then served from the
       saved old position, each INIT repeat is refused again, and eight
       such pairs overflow the nine-entry list.
     - high
     - Fixed. A KICK that finds its stream leaving for an INIT or
       INVALIDATE is answered RETRY and has no effect, and the front end
       repeats it after the OK. A KICK after the PF_SAVE and before the
       repeat is still accepted, as the interface states.
     - ``+test=resets`` sends a KICK in the window. A unit simulation
       before and after the fix was not kept
   * - V2
     - INIT(Q) removes the list head while its PF_BIND is still queued.
       The list is empty and the stream looks free, so KICK(X) binds X
       to it, and then the PF_BIND result for Q arrives for the same
       stream.
     - high
     - Not reachable as built. A PF_BIND result binds only while its
       queue is on the list and a stream is free, and takes whichever
       stream is free then, so a result for a removed head binds
       nothing. The specification no longer claims otherwise.
     - Unit simulation of the case, not kept, and no bench run
   * - V3
     - Completion operations rank above prefetch operations and have no
       bound. With completions offered every cycle (no ``in_order``,
       quick write-dones), a forced release's PF_SAVE never issues and
       the waiting queue is never bound.
     - high
     - Fixed. Prefetch operations age like front-end requests and take
       the fourth issue slot, the front end first when both are due.
     - Unit simulation of the arbiter (prefetch 0 of 1,000 slots before,
       250 after), not kept. The bench passes
   * - V4
     - With 24 queues that never run dry, the 24th KICK is answered
       RETRY for as long as the traffic lasts.
     - high
     - Stated limit. The interface says that beyond 23 queues that never
       run dry, a KICK is answered RETRY for as long as that traffic
       lasts, with no bound. A larger list costs about 60 cells a
       queue.
     - Interface (Prefetch)
   * - V5
     - Five queues that need EVENT reads, with completions round robin,
       take all four event entries and hold every other write-done for
       an EVENT round trip, again and again (about 0.1 runs a cycle).
     - high
     - Fixed. A run that needs a read while every entry belongs to
       other queues is notified at once (the driver tolerates a spurious
       notification), so no write-done waits for an EVENT response.
     - ``+test=notify``, whose seven-queue step now expects 4 to 7
       reads, and the notification model
   * - V6
     - A queue set up by INIT caches ENABLE, and the block reads the
       driver's event-suppression structure only when the cached fields
       do not notify, so a driver that switches to DISABLE or DESC is
       never read and every run is notified.
     - high
     - Fixed. A run notified on its cached flags also takes a free
       entry to read the driver's structure again, so at most one more
       run is notified on the old value. A value read is stored unless
       it and the cached flags are both ENABLE, which keeps the reads
       free of operation slots, and a decision waits for the store
       register, so no store is dropped. A run whose CPL_ADVANCE came
       before a store of its queue always stores, since its cached
       flags are out of date.
     - ``+test=notify``, DISABLE and DESC drivers after four ENABLE
       runs, at most one of 16 runs notified (16 of 16 before), an
       ENABLE read after an earlier read's DISABLE was stored, and the
       notification model, whose counterexamples 10 to 12 show a stale
       ENABLE kept without the refresh read, and the value read lost
       with a replaced store or without the store marks
   * - V7
     - A merged span of 2N descriptors or more (N the ring size) wraps
       the DESC distance, so a notification the driver waits for is
       lost.
     - medium
     - Fixed. Each entry counts the descriptors merged since it was
       taken, and once they reach the ring size its next decision
       notifies without the comparison.
     - ``+test=notify`` (ring of four, fails with the span flag tied
       off)
   * - V8
     - An EVENT_STORE or a staged CPL_ADVANCE of a queue can land after
       an INIT or INVALIDATE answered OK, and the front end cannot see
       when a completion stops being outstanding.
     - medium
     - Fixed. INIT and INVALIDATE are answered RETRY while the queue
       has completion work anywhere in the write-back or notification
       units, found by its whole queue ID (the staged runs' IDs are kept
       in flops beside the staging macro), and an INVALIDATE that writes
       back is answered only after its EVICT has been transferred.
     - ``+test=ring`` (INIT with used writes held, INVALIDATE with
       write-dones held, idle queues closed at the first try beside
       other queues' runs, every queue of a full staging FIFO refused)
       and ``+test=misses`` (EVICT before the answer); the model checks
       in every run that nothing of earlier completions follows an OK
   * - V9
     - With every stream holding descriptors, the round pick reads one
       bank sixteen times in a row, so the three-entry write buffer
       fills and ``dma_pf_rsp_ready`` is low for about half of each
       round.
     - medium
     - Not a loss of throughput at the bench's DMA latency. Sixteen full
       streams that start in one bank hold ``dma_pf_rsp_ready`` low
       under a waiting beat in 429 of 2,048 cycles, and still deliver
       one descriptor a cycle at a DMA latency of 24 cycles. Other
       latencies have not been run.
     - ``+test=prefetch``, first after the reset, every descriptor
       delivered once and in order, with ``aligned_desc_cycles`` 1.0
       (passes)
   * - V10
     - Clearing the prefetch enable releases bound streams and waiting
       queues that still have descriptors, and their drivers do not kick
       again.
     - medium
     - Fixed. The enable gates only the start of bursts, so streams
       stay bound and waiting queues keep their places while it is
       clear.
     - ``+test=prefetch``, three queues of 120 descriptors across a
       clear and set of the enable, every descriptor delivered (16, 16
       and 8 before)
   * - V11
     - Clearing the notification enable drops an entry whose merged runs
       were already taken, which contradicts the rule that a new control
       value never applies to a run that has started.
     - medium
     - Fixed. The enable is taken with each write-done, so entries and
       write-dones from before the clear finish normally.
     - ``+test=notify`` with the enable cleared while a read is out
       (fails with the enable applied at the decision)
   * - V12
     - The conditions of the service bound leave out other served queues,
       ``fe_rsp_ready`` and misses of other requests, and each of them
       breaks the bound.
     - medium
     - Fixed in the interface. The bound now counts every served queue,
       holds ``fe_rsp_ready`` high and allows no other miss.
     - Interface (Prefetch)
   * - V13
     - Two PF_SAVEs of one stream carry the same tag, so the first one's
       result can end a release and let an INIT be answered OK before the
       second one lands.
     - medium
     - Not reachable. A stream starts no burst and no PF_SAVE while its
       saving bit is set, from the pick of a PF_SAVE to its result.
     - Reading of the RTL (``qcc_pf_stream``)
   * - V14
     - The 24-cycle write-done bound does not hold while ``ntf_ready`` is
       low.
     - low
     - Fixed with V5. The 24-cycle bound is gone, and the 8-cycle bound
       holds with ``ntf_ready`` high.
     - Interface (Write-done timing)
   * - V15
     - The integration notes still say that a refused KICK found no free
       stream and that a released stream only comes back on a KICK.
     - low
     - Fixed. The integration notes follow the new rules.
     - Integration notes (Front end)

Layout findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - L1
     - Detailed routing of the rotated floorplan stopped in pin access
       (DRT-0073 on every rotated orientation of all three macro types).
       Each macro pin is a 24 nm square on M4 inside an M4 obstruction
       over the whole macro, and the only via onto it (VIA45) has an M4
       enclosure 46 nm long in the M4 direction, which on a rotated
       macro runs along the pin edge into the obstruction.
     - high
     - Fixed. The core is 90.18 um tall, so every macro stands upright
       (R0 or MY) with its pins reached by M4 wires along their tracks,
       and every origin sits on the 48 nm grid that puts the pins on M4
       tracks. The Queue context cache document (Floorplan) gives the
       order.
     - Floorplan check in CI (passes), with pin access and detailed
       routing in runs/ (layout record)

