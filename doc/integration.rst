Integration notes
=================

``qcc`` sits between a cluster's front end (north) and the DMA engine
(south), with the AXI4-Lite register bus and the MSI-X unit on the north
edge and the test access on the west. It holds no host addresses. The
DMA engine maps a queue ID to the queue's host context, ring and
event-suppression structure. The MSI-X unit maps ``ntf_qid`` to a
vector. The port list, payloads and ordering rules are in the Interface
document. This note lists what the chip must provide around the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Requirement
   * - ``core_clk``
     - 850 MHz
     - Main clock
   * - ``reg_clk``
     - 425 MHz
     - Divided from ``core_clk`` outside the block, with its rising edges
       aligned to every second ``core_clk`` rising edge. The AXI4-Lite
       master must use this same clock.
   * - ``tck``
     - up to 50 MHz
     - Asynchronous to both

Paths between ``core_clk`` and ``reg_clk`` are timed as synchronous, with
no synchronizer. The block balances its register clock tree to its core
tree from the pins, so the chip must deliver the two clocks to the pins
with aligned edges, as it does for any pair of synchronous clocks. Both
functional clocks run at 100 MHz from the same pins during scan shift.

The block's own trees, in run 23, are given below. The latency is the
mean arrival at the registers from the clock pin, and the top must
balance its own trees to it. The port skew is the largest distance of a
port register's arrival from that mean.

.. list-table::
   :header-rows: 1

   * - Clock
     - Latency SS (ps)
     - Latency TT (ps)
     - Latency FF (ps)
     - Port skew SS (ps)
   * - ``core_clk``
     - 350.4
     - 264.9
     - 220.1
     - 30.6 (limit 58.8)
   * - ``reg_clk``
     - 378.9
     - 282.1
     - 225.9
     - 3.3 (limit 117.6)
   * - ``tck``
     - 116.4
     - 85.9
     - 69.1
     - 3.1

Sign-off's clock-skew figure (``clock_skew_ns``) reads 83.2 ps. Each
macro takes its clock from a buffer of its own, fed next to
the leaf buffer nearest to it, so the macros see about the flops'
insertion delay. The worst clock-pin slew of a register is 39.3 ps at TT
against 60 ps.

Resets
------

``core_rst_n``, ``reg_rst_n`` and ``trst_n`` are active low and may be
asserted and released in any order and at any time. The first two are
synchronized inside the block for assertion as well as release, so each
must be held low for at least three cycles of its own clock. The effect
of each reset alone is given in the Interface document, section Resets.
For the chip the points to note are:

* A core reset drops every cached context, dirty ones included. The chip
  must flush the queues it cares about (INVALIDATE) before it resets the
  core on purpose.
* After a core reset the block clears its tags for 256 cycles, with
  ``fe_req_ready`` and ``fe_cpl_ready`` low and STATUS showing the clear.
  Each DMA request port sends a flush and nothing else until that flush
  is answered, and everything returned before it is discarded. The
  context port's FLUSH carries a token in its queue ID, which the DMA
  engine must return unchanged.
* A register reset alone leaves the core running with the reset values
  of CTRL, MERGE and PREFETCH.
* ``trst_n`` must be low during scan. In mission mode it should be held
  low unless the TAP is in use, so that a stray TAP sequence cannot start
  a memory test.

DMA engine
----------

The block relies on these rules. A violation can corrupt a context or a
ring, and the block does not detect it.

* Context port. Every FILL, EVICT, EVENT and FLUSH request gets exactly
  one response, with the request's op and queue ID. Responses may come
  in any order, except that a FLUSH is answered after every request sent
  before it. An EVICT response means the host copy is written, and a
  later FILL of that queue must return it.
* Descriptor port. A read returns exactly ``count`` beats, slot after
  slot, with ``dma_pf_rsp_last`` on the final beat, and reads return in
  request order. A flush marker is answered with one beat that has
  ``dma_pf_rsp_flush`` and ``dma_pf_rsp_last`` high, after every earlier
  read. The block never asks for a slot past the ring's end, so the
  engine needs no wrap inside a burst.
* Used-descriptor port. One write-done per write, in write order, sent
  only once the write is visible to the driver and ordered ahead of any
  later MSI-X write from the chip. A flush marker writes nothing and is
  answered with a write-done that has ``dma_wb_done_flush`` high.
* EVENT reads the driver's event-suppression structure of the queue at
  the time of the read, not a cached copy.

The block never has two FILL, two EVICT or two EVENT requests outstanding
for one queue, and never sends a FILL for a queue before the response to
its earlier EVICT.

Front end
---------

* Completions of a queue whose context has ``in_order`` set must come in
  ring order, because the block merges them into one used descriptor.
  On other queues the order is free and nothing is merged.
* ``full`` may be set only when the whole buffer was written, because
  the driver takes every buffer of a merged run but the last as full.
  The descriptor count in a completion must be the chain's length.
* Every driver notification for a queue must reach the block as a KICK.
  A queue that ran dry and was released only comes back on a KICK. A
  queue released by force to make room for another is bound again by
  the block itself.
* A KICK answered RETRY has no effect and must be sent again later. It
  is refused when 23 queues are already served or eight wait, and while
  the queue is being released for an INIT or INVALIDATE. Beyond 23
  queues that never run dry, a KICK stays refused for as long as that
  traffic lasts.
* INIT and INVALIDATE of a queue are answered RETRY while prefetch still
  serves the queue and while its earlier completions are still in the
  block (Interface, Closing a queue). The front end repeats them, and
  after the OK repeats every KICK of that queue that was refused in
  between. After the OK, nothing of the queue's earlier completions
  appears at the ports, so the chip can then reset the core or run the
  memory test without losing them.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Interfaces
     - Outside delay
   * - North
     - ``fe_req_``, ``fe_rsp_``, ``fe_desc_``, ``fe_cpl_``, ``ntf_``,
       ``axil_``, and the clocks and resets at the centre
     - 590 ps (front end and MSI-X), 1,060 ps (AXI4-Lite)
   * - South
     - ``dma_ctx_req_``, ``dma_ctx_rsp_``, ``dma_pf_req_``,
       ``dma_pf_rsp_``, ``dma_wb_``, ``dma_wb_done_``
     - 470 ps
   * - West
     - ``scan_en``, ``test_mode``, ``scan_in[15:0]``,
       ``scan_out[15:0]``, ``tck``, ``tms``, ``tdi``, ``tdo``,
       ``trst_n``
     - Test timing

Every port has a register at the pin, so the neighbours get the full
cycle less the outside delays above, with a minimum of zero.

Pin order
~~~~~~~~~

The pins follow the data flow through the block, whose macros and units
sit west to east: the register logic, ways 2 and 0, the lookup channel
with the tag macro at its foot and the completion macro at its head,
ways 1 and 3, the miss, write-back, notification and prefetch logic, and
the descriptor banks. On the north edge the AXI4-Lite pins lie over the
register logic, and the front-end request and response pins over way 0
and the west end of the lookup channel, where a request enters the
pipeline. The clocks and resets stand near the middle of the channel.
Completions leave the pipeline for the write-back unit east of the
channel, so the completion and notification pins lie over way 3, and
the descriptor pins follow just east of them over the prefetch logic.
On the south edge the context port lies under way 0 and the west half of
the channel, opposite the front-end request pins, the used-descriptor
port under ways 1 and 3, and the descriptor port under the west end of
the prefetch logic. The scan and TAP pins stand together near the middle
of the west edge.

Each interface is packed at the smallest pin pitch (0.096 um) next to
the logic that it serves, so it takes only 1 to 15 um of its edge. A
neighbour that places its own pins in the same order, facing these,
connects to the block without crossings.

The 84 output bits that never change (82 of ``dma_wb_data`` and bit 0
of ``axil_bresp`` and ``axil_rresp``) are held low, each by a tie cell
of its own next to its pin.

.. include:: pin_order.rst

Port timing
-----------

Every port has a register at the pin, and the constraints of each mode
give the outside delays below from the mean register arrival of the
port's clock. The pin registers of a port therefore all sit within the
port skew of that mean.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay
     - Registers at the pin
   * - ``fe_req_``, ``fe_rsp_``, ``fe_desc_``, ``fe_cpl_``
     - ``core_clk``
     - 590 ps
     - request and completion skid buffers in ``qcc_fe_port``, the
       response queue, the descriptor output register in ``qcc_prefetch``
   * - ``ntf_``
     - ``core_clk``
     - 590 ps
     - notification pin register in ``qcc_notify``
   * - ``dma_ctx_``, ``dma_pf_``, ``dma_wb_``
     - ``core_clk``
     - 470 ps
     - request registers and response skid buffers in ``qcc_miss``,
       ``qcc_prefetch`` and ``qcc_writeback``, write-done register in
       ``qcc_notify``
   * - ``axil_``
     - ``reg_clk``
     - 1,060 ps
     - AXI4-Lite skid buffers in ``qcc_regs``
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - ``tck``
     - test timing
     - TAP registers, ``tdo`` on the falling edge

Power
-----

The block has one supply pair, VDD and VSS, at 0.7 V nominal and 0.63 V
at the slow corner. The grid is M1 and M2 rails, M5 and M6 straps, and
a mesh of 1.6 um straps on M8 and M9 at a 10.8 um pitch, with VDD and VSS
alternating. The top must feed the M9 straps from bumps on a 50 um pitch
in two rows at the centre line plus and minus 25 um, as the sign-off
analysis assumes. The abstract carries the M8 and M9 straps as supply
pins, so the top's grid can join them anywhere.

In run 23 the sustained workload (``+test=workload``, 7,068 ns at TT,
with a completion for every descriptor) draws 47.14 mW, of which
28.35 mW is the eight macros, 6.69 mW the clock trees and 1.15 mW
leakage. The drop limit is 3% at 1.25 times the
workload's power, which is 2.4% at the workload's power itself. The
block's own drop, fed from the bumps as above, is 2.24% (15.7 mV) on VDD
at ``u_cpl.u_ram`` and 1.51% on VSS. Scaled to 1.25 times the power, VDD
drops 2.80%, which leaves 0.20% of the 3% for the top's grid between the
bumps and the block's M9 straps. The SRAM macros have only a typical
view in the kit, so their power, and the drop and total that rest on it,
are estimates. That view gives the eight macros 28.35 mW, well above the
8.2 mW of the planning assumption (1.2 mW for each 256x128 macro and
0.5 mW for each smaller one), so the drop above errs high.

Hand-off views
--------------

``make views`` builds, from the routed database, the GDS, an abstract
LEF with the M8 and M9 supply pins, the netlist with and without fill
and tap cells, the SPEF (the kit has one extraction corner, so one SPEF
serves SS, TT and FF), each mode's constraints with the block's own
exceptions and their reasons, and Liberty timing models at SS, TT and FF.
Each model is written in a session of its own corner, from constraints
without a driving cell, and each view is read back by the tool that
consumes it. ``make views`` fails when a view does not load. The model
timing is compared with the block's own timing at each corner, and the
run record gives the differences. The models write only the late
clock-to-output, so a top that times hold from the models should keep
the margin that the comparison shows, or time hold flat from the netlist
and SPEF.

Scan and TAP
------------

The 16 scan chains start at ``scan_in`` and end at ``scan_out``. They
shift on ``core_clk`` and ``reg_clk`` at 100 MHz with ``scan_en`` and
``test_mode`` high, and capture at speed with ``scan_en`` low and
``test_mode`` high. Both tie to 0 in mission mode. The chains contain
every ``core_clk`` and ``reg_clk`` flop, with lockup latches where they
cross between the two trees. Each chain begins and ends on a flop of an
ungated ``core_clk`` leaf, so that the scan ports count from registers
near the ``core_clk`` mean arrival. The TAP is not on the chains, and the
tester holds ``trst_n`` low during scan.

The TAP is a plain IEEE 1149.1 port (``tck``, ``tms``, ``tdi``, ``tdo``,
``trst_n``) with a 4-bit instruction register, and ``tdo`` changes on the
falling edge of ``tck``. It can be chained with other TAPs on the chip.
The memory test is started and read through its BIST_CTRL and BIST_STATUS
instructions and finishes in under 50,000 core cycles with ``core_clk``
running at speed.

``make test-dft`` writes the test hand-off files from the routed
database: the chain definition (scan ports, length, order of cells,
inversions and lockup latches of each chain), a STIL protocol (shift at
100 MHz, launch-on-capture at 850 MHz, the pin states of each mode) and
the capture-mode slack of every scan endpoint at SS, so that a pattern
generator can aim delay-defect patterns at the longest paths
(Small-delay-defect testing, sections SDD ATPG and Timing is
everything). It also
simulates one launch-on-capture pattern and the memory test through the
TAP on the routed netlist, the latter once more with a stuck bit in one
macro of each type.

Not done by the block
---------------------

* It never writes the device's event-suppression structure, so the
  driver's kicks are never suppressed.
* It keeps no host addresses and no MSI-X vectors.
* Nothing in the core survives a core reset or a memory test. Dirty
  contexts, open runs and pending notifications are lost.
* It does not check descriptors beyond the AVAIL and USED flags.

Open items
----------

The whole sign-off run on run 23, built from an empty checkout, ends
SIGNOFF PASS, and ``signoff/pending`` lists no timing item. Its margins
are small (setup +5.2 ps at SS, hold +2.9 ps at FF). The block is not
signed off, because it misses the starting utilization target (58.2%
against 53% in the outline fixed at the RTL freeze), which
``signoff/pending`` lists. The outline and the die-area goal are
unchanged. Every figure in this document is run 23's.

``signoff/pending`` also lists the bench's known weaknesses, each with
what it leaves unchecked.

The design review lists the open functional rows (C9 and V4), each of
which is stated in the Interface document.
