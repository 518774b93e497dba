Closure: RTL changes, hold repair and sign-off items
====================================================

Runs 8 and 9 took the RTL after the closure changes from synthesis to
GDS. Run 8 (``942aa77``) stopped at the placement gate, and run 9
(``5c8511e``) is the run that the sign-off figures come from. Placement
ran on 4 threads, the later stages on 8 and detailed routing on 14.

RTL changes after the freeze
----------------------------

The RTL was frozen at ``00d5b6a``. Each change below answers a review
row or a sign-off miss, and the design review gives its failing case.
The directed tests were written from the interface before the changes
and seen to fail on the frozen RTL.

.. list-table::
   :header-rows: 1

   * - Row
     - Change
     - Shown on the frozen RTL by
     - Result after the change
   * - C5
     - Wait list of nine queues, forced release in turn, PF_BIND, up to
       23 queues served
     - ``+test=prefetch``: the 17th KICK of queues that never run dry
       is refused for as long as the traffic lasts
     - every queue served within the stated bound
   * - C7
     - Later runs of a queue merge into its event entry
     - ``+test=notify``: other queues' write-dones wait 165 cycles behind
       one queue's EVENT reads
     - every write-done within 8 cycles
   * - C8
     - The decision no longer waits for its event store
     - notification model: deadlock with a spare credit, none as built
     - no deadlock with or without the credit
   * - C12
     - INIT and INVALIDATE of a served queue answered RETRY until the
       stream's PF_SAVE has finished
     - ``+test=misses``: a READ after INIT returns the late PF_SAVE's
       position
     - READ returns the INIT context
   * - C13
     - Delivery in rounds among the streams
     - a model of the pick alone: one stream passed 2^15 times
     - at most 8 deliveries of another queue while one waits (5 seen)
   * - V1, V3, V5, V7, V11
     - The review of the changes (design review, V rows)
     - unit simulations, not kept
     - bench and model pass
   * - slack
     - Each memory wrapper registers its own copy of ``bist_active``
     - sign-off run on run 7: -46.7 ps, ``u_mbist.bist_active`` to
       ``u_desc0.u_ram/wd_in[51]``
     - the path is local to each wrapper

The synthesized count went from 54,489 cells (run 7) to 57,424 (run 9).

Hold repair at its cause
------------------------

Run 7 added 13,781 hold buffers to 57,303 placed instances. Grouped by
the endpoints that each buffer serves (traced forward through buffers on
the routed database):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Run 7, routed
     - Run 9, after the tree
     - Run 9, routed
   * - Scan inputs only
     - 6,503
     - 225
     - 280
   * - Scan inputs and functional logic
     - 2,555
     - 39
     - 51
   * - Functional logic and D pins
     - 3,623
     - 1,693
     - 2,037
   * - Macro inputs
     - 1,099
     - 272
     - 270
   * - Other
     - 1
     - 0
     - 0
   * - All
     - 13,781
     - 2,229
     - 2,638

Scan inputs. With ideal clocks and no uncertainty, a shift path from
one SDFH flop's QN to the next one's SI had 25 to 35 ps of hold slack at
FF (a sample of 3,000 pins on the placed database). The 8 ps uncertainty
and the 10 ps flow margin left 7 to 17 ps for skew, and the chains,
stitched by placement in horizontal bands, changed clock leaf every few
flops. So nearly every SI pin needed a buffer or two. The chains are now
stitched again after the tree, leaf by leaf in a serpentine over four
stripes of the core, and only the 757 changes of leaf along the chains
remain as shift paths with two leaves' skew. The chain wire grew from
about 800 um to 1,450 to 3,280 um a chain, and the chains hold 749 and
750 flops (0.13%). Chains 7 and 15 change clock domain and carry 2 and 6
lockup latches, 8 in all against 6 before.

Macro inputs. The fakeram views ask 50 ps of hold at every corner, and
the macros hang on leaves of the register tree, so a pin register one
leaf away still needs a delay. The HB delay cells, which the platform's
``*xp*`` pattern had barred, now go into hold repair, and one of them
holds what took two or three BUFx2.

Margin. The flow kept 10 ps of hold in hand on top of the 8 ps
uncertainty, and run 7 left sign-off with 3.4 ps to spare. The flow now
keeps 5 ps, and the ECO stage repairs what is left on extracted wires.

Macro clocks. Hanging the macros higher in the tree was tried in run 7
and gave 11,925 buffers against 11,231, because the macro inputs then
see the pin registers' full insertion delay, so the macros stay on the
register leaves.

Sign-off items
--------------

Electrical. The 39 pins over 320 ps in run 7 were the 64 loads of one
select net (``net6303``, a BUFx6f placed by repair driving OA211 A1
pins over about 25 um), whose routed wire came out above its estimate.
Every ``repair_design`` of the flow now keeps 20% of slew and 10% of
load in hand.

Clocks. The 20 clock pins over 60 ps at TT were the flops of
``u_miss.g_evict[2]``, behind their clock gate, on leaves with 10 sinks
spread over 70 um. The tree builder now caps a leaf cluster at 30 um
across.

DRC. The 249 M6.W.2 markers stood at the core grid's stacked vias from
M5 to M8, whose M6 and M7 pads were as tall as the 1.6 um M8 strap (the
deck allows M6 640 nm across). Each stack now has five rows of cuts and
a 510 nm pad. The deck judges a fifth of the die's 10 um windows (74 of
370 in run 7) by its own rule. The via definitions of run 9's grid
(``write_def`` of ``2_pdn.odb``) put every M5 to M8 stack, core and
macro grids alike, at five rows, with M6 pads of 488 to 510 nm, so the
windows it judges stand for the rest.

Proof against the RTL. The 45 RTL registers and 48 netlist registers
that the proof left unpaired were state registers that synthesis
re-encoded: ``u_notify.entry_state[0..3]`` went from three bits each to
a one-hot six, and ``u_miss.entry_state`` and ``u_arbiter.cpl_space``
lost their names the same way. Synthesis now runs with ``-nofsm``.

ECO. The ECO stage first repaired on parasitics that
``extract_parasitics`` left in the session, and timing read 41 ps of
hold misses on macro inputs that sign-off did not see, with every wire
at zero delay (91 ps of clock latency at FF against sign-off's 178).
The extraction only reaches the timing corners through SPEF, so the
stage now writes the SPEF and reads it back for each corner. On run 7's
database its timing then equalled sign-off's (-46.70 ps setup, +3.52 ps
hold). An incremental detailed route of its first repair (4 slew
buffers, 5 hold buffers) ran past 30 minutes and 30 GB with a million
markers open and was stopped. The stage now only swaps threshold
flavours, which keeps every wire: on run 7 it took setup from -46.70 to
+1.50 ps with 17 swaps, hold +1.32 ps.

Run 9
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Instances
     - Setup (ps)
     - Hold (ps)
   * - Placement, ideal clocks
     - 59,831
     - +7.5
     -
   * - Clock tree, after repair
     - 63,712
     - -8.4
     - -1.6
   * - Global route, after two repair rounds
     - 64,334
     - -6.7
     - +2.0
   * - Detailed route (flow extraction, scan enable free)
     - 64,334
     - -8.1
     - -9.6
   * - ECO, 18 flavour swaps
     - 64,334
     - +6.2
     - -2.7
   * - Sign-off, every mode
     - 60,568 cells
     - +6.2 (SS)
     - +0.8 (FF)

The flow's own timing after routing keeps ``scan_en`` free in one mode,
so its hold figure mixes shift and functional paths that sign-off times
in separate modes. Detailed routing reached 0 violations in 8 iterations
(23,767 after the first). The global route had no overflow.

The whole sign-off run on the final database ends SIGNOFF OPEN, with 27
checks passing and two open:

.. code-block:: text

    PASS  lvs          7 of 7 items passed
    PASS  electrical   25 of 25 items passed
    PASS  slack        78 of 78 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    OPEN  rtl          4 of 6 items passed
    PASS  routing      6 of 6 items passed
    OPEN  clocks       40 of 44 items passed
            fail slew/func/TT: 174.84 ps (at most 60), u_prefetch.bypass_data[106]$_DFFE_PP_/CLK; 101 of 12059 pins over
    PASS  goals        3 of 3 items passed
    SIGNOFF OPEN qcc (not signed off): 27 passed; open: rtl, clocks

The first sign-off run of this database stopped on the ECO's first
version, which wrote the database after extraction: LVS found 7 wires
missing from the GDS, and DRC 16,914 V1.M2.EN.2, 1,557 M3.S.6, 257
M2.S.6 and 7 V1.S.3 markers that stock blocks do not have, all at the
router's dropped patch wires. With the swaps applied to a fresh copy of
the routed database, both pass. That first run also read the bump
sources of the old outline (IR 2.42% at ``u_desc0.u_ram``, where the
old outline had no bump column). With the sources of this outline, VDD
drops 2.25% (15.8 mV).

Clock-pin slew is worse than in run 7 (174.8 ps on 101 pins against
105.9 ps on 20). The tree now builds leaves at most 30 um across, but the
macro clock pins are then hung on the nearest leaf, and
``clknet_leaf_84`` carries both descriptor banks 55 and 34 um from its
buffer along with 31 flops. A clock buffer of its own at each macro's
clock pin, driven from the leaf's parent, is the fix for the next run of
the clock tree stage. Runs 10 and 11 carry it (sign-off record).

Figures and what was not checked
--------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 9
   * - Worst setup, SS (ps)
     - -46.7
     - +6.2
   * - Worst hold, FF (ps)
     - +3.4
     - +0.8
   * - Clock latency / skew (ps)
     - 331.6 / 82.5
     - 343.5 / 116.1
   * - Clock-pin slew at TT (ps)
     - 105.9
     - 174.8
   * - Slew pins over 320 ps
     - 39
     - 0
   * - DRC markers beyond stock
     - 249
     - 0
   * - IR drop, VDD
     - 2.13%
     - 2.25%
   * - Workload power (mW)
     - 46.3
     - 43.97
   * - Cells after routing (sign-off count)
     - 69,684
     - 60,568
   * - Hold buffers
     - 13,781
     - 2,638
   * - Die (um2)
     - 34,107
     - 34,306

The DRC deck ran on 76 of the die's 380 windows of 10 um in the whole
run, as the command chooses, and two more runs of the drc check alone
with other seeds (``--seed 2`` and ``--seed 3``) drew 76 windows each
and passed too. The windows of the three draws may overlap, and the
deck has not run over the whole die. The hold groups come from
``make hold-groups`` on ``6_final.odb``. The own checks (``make checks``)
and the test runs (``make test-dft``) passed on the same database.
