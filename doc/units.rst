Unit boundaries
===============

The block is one flat level, but the RTL is split into units that meet at
the signals below. Every unit in the core domain takes ``clk``
(``core_clk``), ``rst`` (synchronous, active high) and ``scan_en`` (the
test enable of its clock gates). ``rst`` is the synchronized core reset
ORed with the memory test's ``bist_active``, so that a memory test holds
the functional logic as a reset does.

Pipeline operations
-------------------

A source hands operations to the arbiter over a valid/ready port with
these fields. The arbiter handles the retry of a sent-back operation, so
a source sees only a normal handshake. Operations from one source always
issue in the order they were handed over.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``*_op_valid``, ``*_op_ready``
     - 1
     - Handshake
   * - ``*_op_code``
     - 4
     - Opcode, table below
   * - ``*_op_qid``
     - 12
     - Queue ID
   * - ``*_op_arg``
     - 64
     - Argument
   * - ``*_op_tag``
     - 8
     - Returned with the result

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Source
     - Argument and result
   * - 0 to 4
     - READ, INIT, KICK, SET_CHAIN, INVALIDATE
     - front end
     - As in the interface. ``arg[39:0]`` is ``fe_req_data[63:24]``
   * - 8
     - PF_SAVE
     - prefetch (``pf_``)
     - ``arg[14:0]`` avail index and ``arg[15]`` avail wrap, both
       written into the context. The tag is the stream number
   * - 11
     - PF_BIND
     - prefetch (``pf_``)
     - No argument and no change. Reads the context of the head of the
       wait list for its binding. The tag is 0x80
   * - 9
     - CPL_ADVANCE
     - write-back (``cpl_``)
     - ``arg[7:0]`` descriptor count of the run (1 to 255),
       ``arg[23:8]`` last buffer ID, ``arg[50:24]`` last length. Advances
       the used position by the count
   * - 10
     - EVENT_STORE
     - write-back (``cpl_``), for the notification unit
     - ``arg[17:0]`` as ``dma_ctx_rsp_data[17:0]`` of an EVENT
       response. Writes ``event_off``, ``event_wrap`` and
       ``event_flags``
   * - 12
     - FILL
     - miss unit, internal to the core
     - Installs a context returned by the DMA engine

Results
-------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (from the core)
     - Description
   * - ``kick_valid``
     - out
     - A KICK finished. One cycle, always taken
   * - ``kick_qid``, ``kick_ctx[127:0]``, ``kick_bind``
     - out
     - Queue and context of the operation in S4, and a bind flag that
       is 0 when the queue was served at its query. Prefetch decides the binding from its
       own state and does not use ``kick_bind``
   * - ``pf_query_qid[11:0]``
     - out
     - Queue of the operation in S3. It still holds that queue in the
       operation's S4 cycle, because issue is at most every second cycle
   * - ``pf_query_served``, ``pf_room``
     - in
     - The first is high when the queue is bound to a stream or on the
       wait list, and the second when a queue that is not served can be
       taken. The core answers a KICK RETRY when neither is high, and
       sends no ``kick_valid``. It answers INIT and INVALIDATE RETRY
       when the queue is served
   * - ``pf_query_closing``
     - in
     - The queue's stream is being released by INIT or INVALIDATE. The
       core answers a KICK RETRY and sends no ``kick_valid``
   * - ``pf_res_valid``, ``pf_res_tag[7:0]``
     - out
     - A PF_SAVE or PF_BIND finished. One cycle, always taken.
       ``kick_qid`` and ``kick_ctx`` carry its queue and context
   * - ``pf_cancel_valid``
     - out
     - An INIT or INVALIDATE of a served queue was answered RETRY. One
       cycle, always taken, with the queue on ``kick_qid``
   * - ``cpl_res_valid``, ``cpl_res_ready``
     - out, in
     - A CPL_ADVANCE finished. The core keeps a result queue for these
       and reserves an entry before the operation may finish
   * - ``cpl_res_qid``, ``cpl_res_arg[63:0]``, ``cpl_res_tag[7:0]``
     - out
     - As issued
   * - ``cpl_res_ctx[127:0]``
     - out
     - The context after the operation
   * - ``cpl_res_old_used[15:0]``
     - out
     - ``{used_wrap, used_idx}`` before the operation

EVENT_STORE has no result. The core sends ``kick_valid`` and the
front-end response of a KICK from the same operation, so a KICK's
binding and its OK are never separated.

Event reads
-----------

The notification unit reads the driver's event-suppression structure over
the core's DMA context port.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (from notify)
     - Description
   * - ``evt_req_valid``, ``evt_req_ready``, ``evt_req_qid[11:0]``
     - out, in, out
     - EVENT request
   * - ``evt_rsp_valid``, ``evt_rsp_qid[11:0]``, ``evt_rsp_data[17:0]``
     - in
     - The response. One cycle, always taken

Prefetch and write-back
-----------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (from write-back)
     - Description
   * - ``cpl_query_qid[11:0]``
     - out
     - Queue of the completion being merged
   * - ``cpl_query_hit``, ``cpl_query_stream[5:0]``,
       ``cpl_query_in_order``
     - in
     - The queue is bound, the stream it is bound to, and its
       ``in_order`` bit. All three are combinational
   * - ``pf_release_valid``, ``pf_release_stream[5:0]``
     - in
     - A stream is being released. Its open run closes in this cycle,
       ahead of any completion taken in the same cycle

Write-back and notification
---------------------------

The write-back unit hands each CPL_ADVANCE result to the notification
unit as one run, and issues the notification unit's EVENT_STOREs as
operations of its own source.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (from write-back)
     - Description
   * - ``run_valid``, ``run_ready``
     - out, in
     - Handshake, one run per CPL_ADVANCE result
   * - ``run_qid[11:0]``, ``run_ring_size[15:0]``
     - out
     - Queue and ring size
   * - ``run_old_used[15:0]``, ``run_new_used[15:0]``
     - out
     - ``{used_wrap, used_idx}`` before and after the run
   * - ``run_event[17:0]``
     - out
     - Event offset and flags as the run's CPL_ADVANCE read them
   * - ``run_stored``
     - out
     - An EVENT_STORE of the queue was issued after the run's
       CPL_ADVANCE, so ``run_event`` may no longer be what the context
       holds
   * - ``store_valid``, ``store_ready``, ``store_qid[11:0]``,
       ``store_event[17:0]``
     - in, out, in, in
     - EVENT_STORE request, taken into the operation register when it
       is free

Work query
----------

INIT and INVALIDATE ask whether completion work of their queue is still
in the block. The lookup sends its stage-2 queue as ``work_qid[11:0]`` to
both units, and each returns ``work_busy`` registered, in stage 3. The
lookup ORs the two as ``cpl_work_busy``. Every term compares the whole
queue ID, so the answer never depends on other queues.

Registers
---------

The miss unit also takes ``reg_rst``, the register reset synchronized on
``reg_clk``, whose edges are aligned with those of ``core_clk``. Its FLUSH token counter is cleared
only while both resets are asserted.

The register unit keeps the counters in the core domain and the rest in
the register domain. Every event is a one-cycle pulse in the core domain.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (to regs)
     - Description
   * - ``ev_op``, ``ev_hit``, ``ev_miss``, ``ev_evict``, ``ev_desc``,
       ``ev_cpl``, ``ev_wb``, ``ev_ntf``, ``ev_retry``,
       ``ev_kick_refused``
     - in
     - Counter events
   * - ``st_clear_busy``, ``st_bist_running``, ``st_core_reset``
     - in
     - STATUS bits
   * - ``ctl_pf_enable``, ``ctl_merge_enable``, ``ctl_ntf_enable``
     - out
     - CTRL bits
   * - ``ctl_merge_limit[7:0]``, ``ctl_merge_timer[7:0]``
     - out
     - MERGE fields, with the limit already at least 1
   * - ``ctl_pf_burst[4:0]``, ``ctl_pf_poll[7:0]``
     - out
     - PREFETCH fields, with the burst already 1 to 16

SRAM wrappers
-------------

The eight wrappers sit in ``qcc`` itself, so that the macros are
``u_tag/u_ram``, ``u_way0/u_ram`` and so on. A unit drives the functional
side, and the memory test drives the other side.

.. list-table::
   :header-rows: 1

   * - Signal
     - Description
   * - ``clk``, ``scan_en``
     - Clock, and the scan shift enable, which blocks chip enable during
       shift
   * - ``ce``, ``we``, ``addr``, ``wdata``, ``rdata``
     - Functional port. ``rdata`` is valid in the cycle after a read
   * - ``bist_sel``, ``bist_ce``, ``bist_we``, ``bist_addr``,
       ``bist_wdata``
     - Memory-test port, used while ``bist_sel`` is high
