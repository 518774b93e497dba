Chain ends and port-register clock arrival
==========================================

Run 14 failed one sign-off check, the port skew of core_clk (82.2 ps at
SS against 58.8 ps, the record of the clean checkout). This record gives
the cause that was found after it, the two changes of ``0327641`` and
run 15, which is ``make signoff SIGNOFF_ARGS=--record`` in an empty
clone of that commit.

Why the two registers were port registers
-----------------------------------------

The two registers over the limit, ``u_miss.g_evict[2].victim_context[119]``
and ``[103]``, have no functional path to a port. In an OpenROAD session
on run 14's routed database, the fan-in of every output and the fan-out
of every input of core_clk's ports (``fe_``, ``ntf_``, ``dma_``,
``scan_in``, ``scan_out``) gave 1,890 registers, the count that sign-off
reports, and showed why these two are among them:

.. code-block:: text

    IN scan_in[7] -> u_miss.g_evict[2].victim_context[119]$_DFF_P_/SI
    OUT scan_out[6] <- u_miss.g_evict[2].victim_context[103]$_DFF_P_/CLK
    IN scan_in[9] -> u_lookup.s4_arg[28]$_DFF_P_/SI

They are the head of chain 7 and the tail of chain 6. The chains are
stitched again by clock leaf after the clock tree, along one sequence
of leaves that is cut into 16 equal parts, so each chain end fell on
whichever flop stood at a cut. The cut fell inside the gated tree of way
2's eviction buffer, which came out late on the routed wires. The third
register, the head of chain 9, sits behind the lookup's gated stage-4
tree and was 55.0 ps from the mean in the same session. Of the 32 chain
ends of run 14, 19 sat on gated trees or more than 30 ps from the
estimated mean.

Fix at the cause: chain ends on ungated leaves
----------------------------------------------

``flow/scan_order.tcl`` now checks each chain end after the cut. An end
that is not on an ungated core_clk leaf within 30 ps of the core_clk
mean (placement estimate, at SS) gives its place to the flop of its
chain nearest to it that is; that flop moves to the end. The ungated
leaves are balanced by the tree builder, while a gated tree's arrival
before routing is known poorly (run 12's estimate was 41 ps off, and in
run 14's tree the estimate put at least 19 gated trees more than 44 ps
after the mean, the one that failed not among them). Synchronizer stages keep their
places. Chain lengths do not change.

The clock tree stage of run 14's placement (``4_stitch.odb``) was run
again with the new rule, in a build folder of its own:

.. code-block:: text

    qcc scan order: chain 6 tail u_fe_port.u_responses.entries\[1\]\[5\]$_DFFE_PP_ for u_miss.g_evict\[2\].victim_context\[103\]$_DFF_P_, 17.2 ps from the core_clk mean, 7.7 um away
    qcc scan order: chain 7 head u_fe_port.u_responses.entries\[0\]\[0\]$_DFFE_PP_ for u_miss.g_evict\[2\].victim_context\[119\]$_DFF_P_, 18.1 ps from the core_clk mean, 10.6 um away
    qcc scan order: chain 9 head u_miss.entry_queue\[3\]\[3\]$_DFFE_PP_ for u_lookup.s4_arg\[28\]$_DFF_P_, 25.1 ps from the core_clk mean, 19.5 um away
    qcc scan order: 19 chain ends moved onto ungated core_clk leaves
    qcc scan order: chains of 748 to 750 flops, 908 leaves, 928 leaf changes

The moved flops travel 1 to 63 um. The stage's figures hardly moved:

.. list-table::
   :header-rows: 1

   * - Clock tree stage on run 14's placement
     - Run 14
     - New chain ends
   * - Leaf changes along the chains
     - 909
     - 928
   * - Instances after repair
     - 64,395
     - 64,406
   * - Hold buffers at the tree (functional, scan input, both, macro)
     - 1,280 / 260 / 30 / 256
     - 1,279 / 269 / 31 / 256

A first version let a chain's tail take the flop just moved to its head
(chain 11); the other end is now excluded. An earlier version asked the
timer for arrivals after the old chains were cut, and OpenROAD crashed
(signal 11 in ``PathVisitor::visitFaninPaths``); arrivals are now read
before the netlist is changed.

Backstop in the ECO stage
-------------------------

A gated tree that comes out late on the routed wires can still hold a
functional port register. ``flow/eco.tcl`` now begins with a step that
takes the port register farthest from its clock's mean and, while it is
more than 40 ps away in the stage's own timing, tries the cells of its
clock path from the register towards the root. A cell whose port
registers all lie more than 20 ps from the mean on the same side takes
the next faster threshold flavour (slower for an early register), and
keeps it only if the largest offset falls by 0.5 ps or more. The 40 ps
target sits 18.8 ps inside the limit, because sign-off's extraction of
run 14 put the worst register 10.2 ps farther from the mean than the
stage's (82.2 against 72.0 ps at SS).

On run 14's routed database, with run 14's chains (``6_route.odb``, in a
build folder of its own):

.. code-block:: text

    qcc ECO: core_clk 1890 port registers, worst +72.0 ps from the mean at u_miss.g_evict[2].victim_context[119]$_DFF_P_/CLK
    qcc ECO: core_clk clkbuf_4_4__f_u_miss.g_evict[2].evict_clock to BUFx12f_ASAP7_75t_SL, worst port register +72.0 to +68.5 ps
    qcc ECO: core_clk clkbuf_3_2_0_u_miss.g_evict[2].evict_clock to BUFx12f_ASAP7_75t_SL, worst port register +68.5 to +62.9 ps
    qcc ECO: core_clk clkbuf_0_u_miss.g_evict[2].evict_clock to BUFx12f_ASAP7_75t_SL, worst port register +62.9 to +59.5 ps
    qcc ECO: core_clk u_miss.g_evict[2].u_evict_gate.u_icg to ICGx1_ASAP7_75t_L, worst port register +59.5 to +55.2 ps
    ...
    qcc ECO: core_clk port registers within 46.2 ps of the mean (u_miss.g_evict[2].victim_context[119]$_DFF_P_/CLK) after the clock swaps, target 40.0
    qcc ECO: 9 flavour swaps on port-register clock paths

With the nine swaps the stage still closed setup and hold, at +3.38 ps
and +1.79 ps (run 14's own ECO: +3.38 and +1.52). By the 10.2 ps
difference above, 46.2 ps would read about 56 ps at sign-off, just
inside the limit: the swaps alone would not have been a sound fix, which
is why the chain ends are the fix and the swaps a backstop. That
database was not taken further, so the swaps have no sign-off figure of
their own.

Tried and not kept: without the same-side rule, the step went on to swap
buffers up to the root of core_clk, which gained 3 ps more (43.5 ps) and
left setup at -24.4 ps before the stage's repair, against -12.2 ps with
the rule (hold -7.2 ps in both; -6.2 ps before any swap).

Run 15
------

Run 15 is ``make signoff SIGNOFF_ARGS=--record`` in an empty clone of
``0327641`` (RTL of ``5c8511e``), on the machine of run 14, with the same
thread counts (4 for synthesis and placement, 8 for the later stages, 14
for detailed routing). CI (``.ci/run`` with an empty HOME) passed on a
clean clone of the same commit.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 14
     - Run 15
   * - Placement
     - 60,861 placed
     - the same (the inputs up to the scan stitch are unchanged)
   * - Clock tree, after repair: instances
     - 64,395
     - 64,406
   * - Hold buffers at the tree (functional, scan input, both, macro)
     - 1,280 / 260 / 30 / 256
     - 1,279 / 269 / 31 / 256
   * - Global route, before repair (setup / hold, ps)
     - -78.0 / -52.7
     - -114.1 / -57.2
   * - Global route, after repair (setup / hold, ps)
     - -22.7 / +3.3
     - -4.5 / +5.0
   * - Instances after global route and routing
     - 66,424
     - 65,769 after global route
   * - Detailed route, violations after the first pass
     - 24,182
     - 24,045
   * - Detailed route, time on 14 threads
     - 114 min
     - 81 min, 0 violations
   * - ECO (flow timing, setup / hold at FF, ps)
     - -12.2 / -6.2 before, +3.4 / +1.5 after 27 swaps
     - +4.9 / +3.9 with no swap
   * - Port registers of core_clk in the ECO stage's timing
     - worst +72.0 ps (1,890 registers)
     - worst +21.7 ps (1,883 registers), no clock swap

Global routing repeats on one machine
-------------------------------------

Run 13 and run 14 built the same clock-tree database and then parted at
global route. To see whether the global route stage repeats, it was run
a second time, on 8 threads as in the flow, on a clock-tree database
that the clock tree stage wrote in a build folder of its own from run
14's placement with this commit's chain rule. That database and run
15's are the same file (MD5 ``7ca814e4...``), and so are the two global
route databases that came out (MD5 ``b6835ef5...``), with the same
figures in each log. The stage repeats exactly on one machine. Run 13
was built on another machine than runs 14 and 15, which is the one
difference found between the builds that parted; which part of the
machine makes the difference was not looked for.

Sign-off of run 15
------------------

The whole sign-off run ended SIGNOFF FAIL on one timing path. The port
skew, which failed run 14, passed at every corner and in every mode:

.. code-block:: text

    FAIL  slack        66 of 78 items passed, 746 s
            fail hold/func/SS: -0.004343 ns (at least 0), scan_in[15] to u_fe_port.u_requests.entries[1][37]$_DFFE_PP_/SI; 1 of 25041 endpoints miss, by 0.004343 ns in all
            fail hold/func/TT: -0.000409 ns (at least 0), scan_in[15] to u_fe_port.u_requests.entries[1][37]$_DFFE_PP_/SI; ...
            fail hold/func/FF: -0.00043 ns (at least 0), scan_in[15] to u_fe_port.u_requests.entries[1][37]$_DFFE_PP_/SI; ...
    FAIL  clocks       44 of 45 items passed, 1568 s
            fail pending/*: nothing fails under the pending row qcc:clocks: remove the row
    SIGNOFF FAIL qcc (not signed off): 26 passed; failed: slack, clocks; not applicable: lock, frozen, antenna, levels, faults, record

The same hold path fails in shift, capture and mbist. The clocks check
failed only because ``signoff/pending`` still held the row of run 14's
miss; the row is gone. ``make checks`` and ``make test-dft`` passed on
this build (chains of 748 to 750 flops with 10 lockup latches, shift
through all 16 chains, the launch-on-capture pattern, the memory test
through the TAP with and without a stuck bit, capture slack of 11,978
scan flops with 4.9 ps the worst).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 15
   * - Setup at SS, func, capture and mbist (ps)
     - +3.4
     - +4.9
   * - Setup at SS, shift (ps)
     - +768.0
     - +759.9
   * - Hold at FF / TT / SS (ps)
     - +1.5 / +4.0 / +7.1
     - -0.4 / -0.4 / -4.3
   * - Port skew of core_clk at SS (ps, limit 58.8)
     - 82.2
     - 21.7
   * - Register skew at SS (ps)
     - 144.8
     - 120.2
   * - Clock-pin slew at TT (ps, limit 60)
     - 55.1
     - 52.7
   * - Mean latency at SS / TT / FF, core_clk (ps)
     - 300.9 / 228.9 / 191.4
     - 312.9 / 232.3 / 188.8
   * - Workload power (mW)
     - 44.71
     - 44.64
   * - IR drop on VDD
     - 2.25%
     - 2.25%
   * - Placed cells / cell area (um2)
     - 62,658 / 9,524
     - 62,003 / 9,458
   * - Wire length (um)
     - 526,247
     - 524,150

The hold miss
-------------

Sign-off times the path from the register that its SDC reading puts
nearest the core_clk mean, ``u_prefetch.fe_desc_data[66]``:

.. code-block:: text

                    0.0240    0.0030    0.2886 ^ u_prefetch.fe_desc_data[66]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                              0.0000    0.2886 v input external delay
     1    6.2277    0.0319    0.0151    0.3038 v scan_in[15] (in)
     1   14.0052    0.0404    0.0341    0.3378 v scan_in15_buffer/Y (BUFx4f_ASAP7_75t_L)
                    0.0534    0.0113    0.3492 v u_fe_port.u_requests.entries[1][37]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
    ...
                    0.0252    0.0023    0.3373 ^ u_fe_port.u_requests.entries[1][37]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                       -0.0043   slack (VIOLATED)

The head of chain 15 is on an ungated leaf, kept by the rule above (its
estimate was within 30 ps of the mean), and its clock arrives 48.7 ps
after the reference register in this check. The scan input reaches it
through its port buffer alone. The ECO stage read the SDC right after
the routed database, before the extracted wires, so the SDC chose its
reference register without wires: ``u_regs.counters[148]``, which the
stage's own timing on the extracted wires puts 11.6 ps later at SS than
``u_prefetch.fe_desc_data[66]``. An OpenROAD session on run 15's routed
database and the stage's parasitics (not a sign-off run) gives the path
+7.7 ps at SS and +11.5 ps at FF against that reference, before the
stage's 6 ps port margin. The stage repaired hold at FF alone, and saw
nothing to repair.

After run 15, in ``flow/eco.tcl``:

* the constraints are read after the extraction, so that the SDC
  chooses the reference register on the extracted wires, as sign-off
  does;
* hold is repaired at SS as well as at FF.

The changed stage was run on run 15's routed database in a build folder
of its own (not a sign-off run, and nothing of it went further). The SDC
now chose ``u_miss.u_response.spare_data[1]``. The stage's worst hold
figures include its 6 ps port margin; less the margin they are +0.4 ps
at FF and -3.2 ps at SS, against sign-off's -0.4 and -4.3 ps on
scan_in[15]. The stage's log prints slacks only, so that these are the
same path was not seen:

.. code-block:: text

    qcc port hold margin: 430 core_clk inputs against u_miss.u_response.spare_data[1]$_DFFE_PP_/CLK
    qcc before the ECO      setup +4.91 ps; hold -5.64 ps at FF, -9.19 ps at SS
    qcc ECO: 2 flavour swaps
    qcc after the ECO       setup +4.91 ps; hold -1.93 ps at FF, +1.64 ps at SS

Without the margin that is about +4.1 ps at FF and +7.6 ps at SS. The
hold repair stops at the first path that has no cell left to swap, which
at FF left the worst path at -1.93 ps with the margin. How sign-off
times the result will show only in the next run.

Not done in this session: a new run from an empty checkout with these
changes, and the hand-off views and ``signoff run --release`` on run
15's build, which is not signed off. The chain-end rule keeps a head
that its estimate puts up to 30 ps late; a head at or before the mean
would give its scan input more hold slack, and the rule does not prefer
one.

Mended after run 15 as well: ``flow/port_hold.tcl`` now stops the stage
when the SDC has chosen no reference register for a clock after the
clock tree, instead of leaving that clock's ports without the margin
(seen to fail on a session with no recorded choice); before the tree it
says that the clock is ideal.

The layout picture of run 15's final database, as the flow's final
stage wrote it, is ``runs/layout_run15.png``. The README keeps run 13's,
the build that signed off.
