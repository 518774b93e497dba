Runs
====

One row for each run that reached a stage worth recording. Timing is at
the slow corner (SS, 0.63 V, 100 C) with 5% derates and 35 ps setup
uncertainty; hold is at the fast corner. Before the clock tree, clocks
are ideal and wires are placement estimates, so these are placement
figures, not sign-off figures. Placement used 4 threads, the later
stages 8, and detailed routing 14 from run 7 on.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - 1
     - working copy before ``ea3c33d``, 32 streams
     - synthesis
     -
     -
     -
     -
     -
     - 9,425
     - 69,181
   * - 2
     - working copy before ``ea3c33d``, 32 streams
     - placement, timing repair
     - +4.6 (func)
     - 0
     - -11.2
     - not run
     - not run
     - 10,606
     - 69,181 before repair
   * - 3
     - ``bc1f9b5`` with the ``2dd56da`` lookup change, 16 streams
     - global placement without timing-driven mode, then repair
     - -667 before repair
     -
     -
     - not run
     - not run
     -
     -
   * - 4
     - ``f9900c8``, 16 streams
     - placement, timing repair
     - +23.6 (func, capture)
     - 0
     - -9.7
     - not run
     - not run
     - 8,409 at start
     - 54,773 synthesized, 56,740 placed

   * - 5
     - ``00d5b6a``, 16 streams, forwarding select back in S3
     - placement, timing repair
     - +24.8 (func, capture)
     - 0
     - -8.6
     - not run
     - not run
     - 8,393 at start
     - 54,489 synthesized, 56,514 placed

   * - 6
     - ``f9900c8``, run 4 placement
     - scan stitch, clock tree, global route with repair; detailed route
       stopped in pin access
     - +3.7 after global route
     - 0
     - +9.9
     - 0
     - not reached
     -
     - 68,083 instances

   * - 7
     - ``00d5b6a``, standing macros
     - placement, scan stitch, clock tree, global route, detailed route,
       fill, GDS
     - +45.1 placed, -14.3 after global route
     - -14.3 after global route
     - -2.3 placed, +8.2 after global route
     - 0
     - 0 router; 249 M6.W.2 in GDS
     - 8,480 placed
     - 57,303 placed, 73,436 after global route
   * - 8
     - ``942aa77``, closure changes
     - synthesis, placement; stopped at the placement gate (242 macro
       address paths from outside ``u_mbist`` in mbist mode)
     - +7.5 placed
     -
     -
     - not run
     - not run
     - 8,649 synthesized
     - 57,099 synthesized
   * - 9
     - ``5c8511e``, closure changes and review fixes
     - placement, scan stitch by leaf, clock tree, global route,
       detailed route, ECO, fill, GDS
     - +7.5 placed, -6.7 after global route, +6.2 sign-off
     - -28.0 after global route, 0 sign-off
     - +2.0 after global route, +0.8 sign-off (FF)
     - 0
     - 0 router; 0 in GDS beyond stock
     - 9,311 after routing
     - 59,831 placed, 64,334 after routing
   * - 10
     - ``5c8511e``, flow of ``8340e85`` from a clean checkout
     - synthesis to GDS and the whole sign-off run
     - +7.8 placed, +0.2 after global route, +1.5 sign-off
     - 0 after global route, 0 sign-off
     - +5.0 after global route, +2.2 sign-off (FF)
     - 0
     - 0 router; 0 in GDS beyond stock
     - 9,386 after routing
     - 60,839 placed, 65,312 after routing
   * - 11
     - ``5c8511e``, flow of ``17bee7f`` from a clean checkout
     - synthesis to GDS and the whole sign-off run; the first global
       route stopped at the flow's gate (hold -28.0 ps) and was run
       again from the clock tree's database
     - +30.2 placed, +3.1 after global route, +4.3 sign-off
     - 0 after global route, 0 sign-off
     - +5.0 after global route, +1.1 sign-off (FF)
     - 0
     - 0 router; 0 in GDS beyond stock
     - 9,396 after routing
     - 60,735 placed, 65,298 after routing
   * - 12
     - ``5c8511e``, flow of ``6f1ac63``, from placement on in a copy
       of run 11's checkout
     - placement to GDS and the whole sign-off run
     - +4.8 placed, +0.8 after global route, +3.2 sign-off
     - 0 after global route, 0 sign-off
     - +5.0 after global route, -3.0 sign-off (FF)
     - 0
     - 0 router; 0 in GDS beyond stock
     - 9,420 after routing
     - 60,861 placed, 65,382 after routing
   * - 13
     - ``5c8511e``, flow of ``3f82740``, from the clock tree on in the
       checkout of run 12
     - clock tree to GDS and the whole sign-off run: SIGNOFF PASS
     - +0.4 after global route, +2.2 sign-off
     - 0 after global route, 0 sign-off
     - +0.9 after global route (6 ps port margin included), +1.3
       sign-off (FF)
     - 0
     - 0 router; 0 in GDS beyond stock
     - 9,416 after routing
     - 60,861 placed, 65,371 after routing
   * - 14
     - ``5c8511e``, flow of ``3f82740``, empty checkout of ``1ce95d8``
     - every stage to GDS and the whole sign-off run: SIGNOFF FAIL on
       port skew (82.2 ps at SS, limit 58.8)
     - -22.7 after global route, +3.4 sign-off
     - -299.1 after global route, 0 sign-off
     - +3.3 after global route (6 ps port margin included), +1.5
       sign-off (FF)
     - 0
     - 0 router; 0 in GDS beyond stock
     - 9,524 after routing
     - 60,861 placed, 66,424 after routing
   * - 15
     - ``5c8511e``, flow of ``0327641`` (chain ends on ungated leaves),
       empty checkout
     - every stage to GDS and the whole sign-off run: SIGNOFF FAIL on
       one hold path (scan_in[15], -4.3 ps at SS); port skew 21.7 ps
     - -4.5 after global route, +4.9 sign-off
     - -31.0 after global route, 0 sign-off
     - +5.0 after global route (6 ps port margin included), -4.3
       sign-off (SS), -0.4 (FF)
     - 0
     - 0 router; 0 in GDS beyond stock
     - 9,458 after routing
     - 60,861 placed, 65,769 after routing
   * - 16
     - ``5c8511e``, flow of ``08bd0ee`` (ECO constraints after
       extraction, hold repair at SS and FF), empty checkout, pending
       list of ``741f15b``
     - every stage to GDS and the whole sign-off run: SIGNOFF PASS
     - -0.9 after global route, +3.3 sign-off
     - -1.3 after global route, 0 sign-off
     - +5.0 after global route (6 ps port margin included), +2.2
       sign-off (FF)
     - 0
     - 0 router; 0 in GDS beyond stock
     - 9,444 after routing
     - 60,861 placed, 65,612 after global route
   * - 17
     - ``beaad9b``, flow of ``08bd0ee``, empty checkout of ``fb1713b``
     - global route: stopped by RSZ-3006 in the last slew repair; with
       that repair changed, global route of the same tree database
     - +43.0 at placement, +1.0 after global route
     - 0 after global route
     - +1.0 after global route (6 ps port margin included)
     - 0
     - not routed
     - not routed
     - 61,260 after synthesis, 70,416 after global route
   * - 18
     - ``beaad9b``, flow of ``629c6d6``, empty checkout
     - every stage to GDS and the whole sign-off run: SIGNOFF FAIL on
       the outline (35,111 um2), its bump file, three macro-input hold
       paths at FF and the TAP port bounds
     - +1.0 after global route, +6.3 sign-off
     - 0 after global route, 0 sign-off
     - +1.0 after global route (6 ps port margin included), -4.4
       sign-off (FF)
     - 0
     - 0 router; 0 in GDS beyond stock
     - 10,067 after routing
     - 61,252 after synthesis, 70,416 after global route
   * - 19
     - ``beaad9b``, flow of ``1d89c76`` (frozen outline), empty
       checkout; ECO and TAP bounds of ``1891454`` from detailed route
       on, ECO of ``629c579``
     - every stage to GDS and the whole sign-off run: SIGNOFF PASS
     - -49.4 before and +1.4 after global route repair, +6.4 sign-off
     - -1,926.7 before global route repair, 0 sign-off
     - +4.9 after global route (6 ps port margin included), +1.1
       sign-off (FF)
     - 0
     - 0 router; 0 in GDS beyond stock
     - 9,881 after routing
     - 61,252 after synthesis, 68,548 after global route
   * - 20
     - ``acdebe6``, empty checkout
     - global route, stopped in its repair: the new work-query table and
       store marks hung on the operation register's ready
     - +36.9 at placement (-1.6 into the event entries), -103.3 before
       global route repair
     - -13,384 before global route repair
     - -28.8 before global route repair
     - 0
     - not routed
     - not routed
     - 65,453 after synthesis
   * - 21
     - ``60e8605``, empty checkout of ``8194252``; from global route on
       ``cf8eb80`` (clock-tree rules off), from the slew ECO on
       ``708e3aa``
     - every stage to GDS and the whole sign-off run: SIGNOFF PASS (electrical failed before the slew ECO stage)
     - +36.9 at placement, -148.8 before and +0.1 after global route
       repair, -32.2 after its last slew repair, +2.8 sign-off
     - -18,377 before global route repair, 0 sign-off
     - +4.1 after global route, +1.0
       sign-off (FF)
     - 0
     - 0 router; 0 in GDS beyond stock
     - 11,156 after routing
     - 65,660 after synthesis, 74,646 after global route
   * - 22
     - ``60e8605``, empty checkout of ``bc1665f`` (run 21's RTL and flow);
       sign-off run on ``06d127e`` (bench only)
     - every stage to GDS and the whole sign-off run: SIGNOFF PASS
     - +41.6 at placement, -182.6 before global route repair, -30.6
       after its last slew repair, -0.6 before the timing ECO, +2.2
       sign-off
     - -27,232 before global route repair, 0 sign-off
     - +4.1 after global route, +2.4 sign-off (FF)
     - 0
     - 0 router; 0 in GDS beyond stock
     - 11,163 after routing
     - 65,660 after synthesis, 74,726 after global route
   * - 23
     - ``60e8605``, empty checkout of ``4949444`` (a tie cell for each
       constant output)
     - every stage to GDS and the whole sign-off run: SIGNOFF PASS
     - +38.1 at placement, -49.0 before global route repair, -19.8
       after its last slew repair, +2.9 before the timing ECO, +5.2
       sign-off
     - -18,450 before global route repair, 0 sign-off
     - +3.0 after global route, -2.3 before the timing ECO, +2.9
       sign-off (FF)
     - 0
     - 0 router; 0 in GDS beyond stock
     - 11,157 after routing
     - 65,660 after synthesis, 74,732 after global route

Records:

* ``01_stream_count.rst``: runs 1 and 4, the prefetch stream count.
* ``02_placement.rst``: runs 2 to 5, timing-driven placement and the
  paths that are left.
* ``03_mutant_netlist.rst``: the mutant check's netlist simulation that
  hung, and the RTL change that followed.
* ``04_clock_tree_and_global_route.rst``: run 6, the chains, the clock
  trees, the cell count after them and why detailed routing stopped.
* ``05_standing_macros.rst``: run 7, pin access on rotated macros, the
  standing floorplan, the clock tree, routing and the sign-off run.
* ``06_closure.rst``: runs 8 and 9, the RTL changes after the freeze,
  hold repair by endpoint group, the sign-off items and the ECO stage.
* ``07_handoff.rst``: the hand-off views with their readback, the
  models against the block, and the scan and memory test results.
* ``08_signoff.rst``: runs 10 and 11 from a clean checkout, the proof
  against the RTL, the clock-pin slew and the outline.
* ``09_clock_leaves.rst``: runs 12 and 13, the fanout limit, the clock
  leaves, the synchronizers in the scan chains and input-port hold.
* ``10_clean_checkout.rst``: run 14, the release flow from an empty
  checkout, where it parted from run 13 and the late gated branch.
* ``11_chain_ends.rst``: run 15, the chain ends that made run 14's port
  registers, the ECO stage's clock swaps, the global route repeated on
  one machine, and the hold miss at scan_in[15].
* ``12_clean_pass.rst``: run 16, the first ``make signoff`` from an empty
  checkout that ends SIGNOFF PASS, and release 1.3.
* ``13_new_rtl.rst``: run 17, the first layout of the RTL after release
  1.3, to global route, and the hold cells in the last slew repair.
* ``14_frozen_outline.rst``: runs 18 and 19, the outline held to the
  goal fixed at the RTL freeze, the ECO stage's hold and setup rounds,
  the TAP port bounds, and release 1.4.
* ``15_own_work.rst``: runs 20 and 21, closes judged by the whole queue
  ID, stores after a run's CPL_ADVANCE, the clock-tree rules taken off
  before global route, the slew ECO stage and the utilization miss.
* ``16_rebuild.rst``: runs 22 and 23, run 21's design rebuilt from an
  empty checkout on another machine, the constant outputs on one tie
  net, and a tie cell for each of them.
