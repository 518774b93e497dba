Closes by queue, stores after CPL_ADVANCE
=========================================

Runs 20 and 21 lay out the RTL that mends two faults seen at the ports.
INIT and INVALIDATE of an idle queue were answered RETRY for as long as
other queues' completions went on, because the write-back unit counted
staged runs per ``qid[3:0]`` and took every queue as busy while a
completion waited in the pin register's second entry. An ENABLE read
after an earlier read's store was skipped as already cached, because the
store decision took the cached flags from the run's CPL_ADVANCE, and a
store issued after it had replaced them. The queue IDs of the staged runs
are now kept in flops beside the staging macro, and a store marks the
runs of its queue whose CPL_ADVANCE went before it.

The fix costs about 4,100 cells in the write-back unit (``make
unit-size``: 13,138 against 9,051 before), mostly 1,536 flops of queue ID
with a clock gate for each of the 128 staging slots and a 12-bit compare
each. The starting utilization in the frozen outline rose from 55.2% to
58.2%, and the floorplan check, which again holds the 53% target within
1%, fails on that item alone. ``signoff/pending`` lists the miss.

Run 20
------

Run 20 is ``make signoff SIGNOFF_ARGS=--record`` in an empty clone of
``acdebe6``. Its placement already showed the new logic on the pipeline's
ready path: the event entries' marks and the new CPL_ADVANCE table were
loaded from the write-back unit's operation-register handshake, whose
ready comes from the pipeline's issue decision.

.. code-block:: text

    placement   -1.6 ps  u_lookup.s3_valid -> u_notify.entry_enabled[3]
    clock tree  -30.6 ps u_lookup.s3_replay -> u_writeback.flight_qid[0][11]
    global route, before repair: core_clk -103.3 ps setup, -28.8 ps hold,
                tns -13,384 ps (run 19: -49.4 ps, tns -1,927 ps)

The run was stopped in the global-route repair. In ``60e8605`` the table
and the marks take each CPL_ADVANCE and EVENT_STORE a cycle later, from
the operation and store registers, which still hold them then.

Run 21
------

Run 21 is ``make signoff SIGNOFF_ARGS=--record`` in an empty clone of
``8194252`` (RTL of ``60e8605``). Placement met setup with ideal clocks
(+36.9 ps, hold at FF -7.3 ps). The first global route stopped in the
first repair round's incremental route:

.. code-block:: text

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (415, 84) usage=65534 limit=3300

That is an unsigned underflow in the router's cost of nets with a
non-default rule, not congestion. The clone was moved to ``cf8eb80``,
which takes the tree builder's double-spacing rules off its 436 clock
nets before global route, and make redid global route and everything
after it. Global route then had no overflow, and its repair took setup
from -148.8 ps to +0.1 ps; the last slew repair inserted about 400
buffers and left -32.2 ps. Detailed routing took 31 minutes to 0
violations and read -46.8 ps on the extracted wires, and the timing
ECO's 21 flavour swaps brought that to +2.8 ps at SS with +1.0 ps of hold
at FF.

The whole sign-off run then failed on electrical alone:

.. code-block:: text

    FAIL  electrical   13 of 25 items passed
          fail slew/func/SS: 3 pins over; worst _066914_/A1 0.4032 ns (at most 0.32)

The three pins are loads of one net, a BUFx2 SLVT buffer from placement
driving 38 fF of routed wire to five loads. The strongest flavour is
already in place, and a BUFx6f would still leave 315 ps. The new slew ECO
stage (``708e3aa``) gives such a driver the smallest stronger cell that
brings its net to 300 ps on the timing ECO's extraction, here a BUFx12,
places it with every other cell locked, and routes its nets again. The
clone was moved to ``708e3aa``, and make ran that stage and everything
after it.

The slew stage gave ``place9705`` a BUFx12 (297.1 ps on the timing ECO's
extraction), and its detailed route took 11 minutes to 0 violations.

.. code-block:: text

    qcc slew ECO: 3 pins over 320 ps: _066914_/A1 _089986_/B _100578_/B
    qcc slew ECO: place9705 BUFx2_ASAP7_75t_SL -> BUFx12_ASAP7_75t_SL, net net9704 at 297.1 ps
    PASS  electrical   25 of 25 items passed
    SIGNOFF PASS qcc: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 19 (RTL of ``beaad9b``)
     - Run 21 (RTL of ``60e8605``)
   * - Starting utilization
     - 55.2%
     - 58.2%
   * - Placement, func (setup SS / hold SS / hold FF, ps, ideal clocks)
     - +50.8 / +17.8 / -7.1
     - +36.9 / +12.3 / -7.3
   * - Hold buffers at the tree (functional, scan input, both, macro)
     - 1,357 / 286 / 32 / 284
     - 1,654 / 420 / 48 / 258
   * - Global route, before repair (setup / hold, ps)
     - -49.4 / -23.0
     - -148.8 / -36.2
   * - Global route, after its last slew repair (setup / hold, ps)
     - +1.4 / +4.9
     - -32.2 / +4.1
   * - Instances after global route
     - 68,548
     - 74,646
   * - Detailed route
     - 47 min, 0 violations
     - 31 min, 0 violations, and 11 min in the slew ECO
   * - Sign-off setup at SS (ps)
     - +6.4
     - +2.8
   * - Sign-off hold at FF / TT / SS (ps)
     - +1.1 / +5.1 / +13.2
     - +1.0 / +8.0 / +6.5
   * - core_clk latency at SS, port skew at SS, clock-pin slew at TT (ps)
     - 343.3, 22.0, 35.1
     - 372.2, 35.9, 43.6
   * - Workload power, IR drop on VDD / VSS
     - 45.84 mW, 2.25% / 1.50%
     - 47.19 mW, 2.25% / 1.69%
   * - Cells and cell area in sign-off's count
     - 64,782, 9,881 um2
     - 70,880, 11,156 um2

The 1,700 new flops deepen the core_clk tree: its mean latency before
balancing is 392.7 ps against 361.8 ps in run 19. On the worst path at
the clock tree stage, from ``u_lookup.s3_replay`` to way 2's address,
the flop is clocked 85.9 ps after the macro, against 59.1 ps in run 19. The margins are smaller than run 19's: +2.8
ps of setup and +1.0 ps of hold at FF.

On the same build ``make checks`` passes: four-state simulation, scan
shift through 16 chains of 879 and 880 flops with 10 lockup latches, the
chain trace, SLVT at 7.8% of 70,880 cells, and the floorplan check with
its one listed miss (58.2%). ``make test-dft`` passes: the launch-on-
capture pattern through all chains, the memory test through the TAP
(done seen 5,238 core cycles after the update) and the stuck-bit runs.
The proof against the RTL pairs all 14,186 registers and 951 macro
inputs. Coverage is 100% of lines and 99.9% of branches, and the
mutation check catches 28 of 30 and 19 of 20.

What was not run: ``make views`` and ``signoff run --release`` on this
build, since the design is not signed off while the utilization target
is missed.
