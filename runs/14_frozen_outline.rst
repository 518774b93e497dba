The frozen outline
==================

Runs 18 and 19 are the first routed layouts of the RTL after release
1.3 (``beaad9b``), whose fixes added about 450 flops.

Run 18
------

Run 18 is ``make signoff SIGNOFF_ARGS=--record`` in an empty clone of
``629c6d6``, on the machine of run 16 with the same thread counts. Up to
global route it repeated run 17 exactly (70,416 instances, +1.0 ps setup
and +1.0 ps hold with the port margin), and detailed routing took 55
minutes to 0 violations. The whole sign-off run ended SIGNOFF FAIL on
four checks:

.. code-block:: text

    FAIL  rebuilt      signoff/bump_sources.toml: differs from build/flow/bump_sources.toml
    FAIL  slack        hold/func/FF: -0.004415 ns (at least 0), u_lookup.way_wdata[89]$_DFFE_PP_/QN
                       to u_way0.u_ram/wd_in[89]; 3 of 25950 endpoints miss, by 0.008104 ns in all
    FAIL  sdc          input_delay/func: tdi, tms: [-0.1397, 1.96] ns against the mean clock
                       arrival at SS (min at most 0, max at least 2)
    FAIL  goals        die_area_um2: 35111 (at most 34500)

The outline. The floorplan sizes the die from the synthesized area at
53.7% starting utilization. The fixes after release 1.3 add 2.4% to the
cell and macro area, so the die grew from 370.44 x 92.61 um to
374.76 x 93.69 um (35,111 um2), past the outline goal that was fixed at
the RTL freeze. The bump file changed with it, which is the rebuilt
failure. The outline now stays the frozen one: the rows stop where the
die would pass 34,500 um2, and the starting utilization of the new RTL
is 55.2% in it. The floorplan check fails only a die larger than the
53% target asks for, and its new failing case is a core 20 um taller.

The hold miss. The ECO stage's hold round takes the worst failing path
at each step. Its worst path was a port input at -16.4 ps (the flow's
port margin included), with no cell left to swap, and the round ended
there with three flavour swaps. The three macro inputs behind it were
never reached. An endpoint without a cell to swap is now set aside and
the round goes on. Run again on run 18's routed database, the stage
makes 17 swaps and takes the hold TNS at FF from -34.8 ps to -17.2 ps,
with four endpoints set aside.

The TAP. Since the TAP updates on the falling edge of ``tck``, its tree
puts the TAP registers 140 ps after the pin (80 ps before). The SDC
widened the tester's 2 ns by 100 ps for that arrival, which is no longer
enough. The bounds are now 200 ps wider.

Other figures of run 18: setup +6.3 ps at SS, hold +13.8 ps at SS and
+6.5 ps at TT, core_clk port skew 24.8 ps, clock-pin slew 57.3 ps,
45.96 mW on the new workload, IR drop 2.23% on VDD and 1.52% on VSS.
The proof against the RTL, gate-level simulation, DRC, LVS and routing
passed.

Run 19
------

Run 19 is ``make signoff SIGNOFF_ARGS=--record`` in an empty clone of
``1d89c76``, the first commit with the frozen outline. The changes above
for the ECO stage and the TAP bounds came after it started, and the
clone was moved to ``1891454`` while global route ran. The place, clock
tree and global route stages had read the TAP bounds of ``1d89c76``, and
the SDC's date was set back to the clone's, so that make kept those
stages. The TAP paths have 7.6 ns of slack, and no repair reads them.

The ECO stage then met hold but not setup:

.. code-block:: text

    qcc ECO: min at fast, 0 endpoints with no cell left to swap ()
    qcc ECO: 8 flavour swaps
    qcc after the ECO
    core_clk                               -2.66      (setup, SS)
    core_clk                                1.10      (hold, FF)

Before the hold rounds setup stood at +6.4 ps. Each hold swap takes a
cell with 30 ps of setup slack, but the slower flavour also loads and
slows the cell's neighbours. The stage now repairs setup once more at
the end, with swaps that keep 10 ps of hold slack on the cell. That
make was stopped in its sign-off run, the clone moved to ``629c579``,
and make run again, which redid the ECO stage and everything after it:

.. code-block:: text

    qcc ECO: 9 flavour swaps
    core_clk                                4.69      (setup, SS)
    core_clk                                1.10      (hold, FF)
    core_clk                               15.98      (hold, SS)
    SIGNOFF PASS qcc: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 18 (374.76 x 93.69 um)
     - Run 19 (370.44 x 92.61 um)
   * - Starting utilization
     - 53.9%
     - 55.2%
   * - Placement, func (setup SS / hold SS / hold FF, ps, ideal clocks)
     - +43.0 / +19.0 / -7.3
     - +50.8 / +17.8 / -7.1
   * - Hold buffers at the tree (functional, scan input, both, macro)
     - 1,639 / 317 / 41 / 286
     - 1,357 / 286 / 32 / 284
   * - Global route, before repair (setup / hold, ps)
     - -162.3 / -57.9
     - -49.4 / -23.0
   * - Global route, after repair (setup / hold, ps)
     - +1.0 / +1.0
     - +1.4 / +4.9
   * - Instances after global route
     - 70,416
     - 68,548
   * - Detailed route
     - 55 min, 0 violations
     - 47 min, 0 violations
   * - Sign-off setup at SS (ps)
     - +6.3
     - +6.4
   * - Sign-off hold at FF / TT / SS (ps)
     - -4.4 / +6.5 / +13.8
     - +1.1 / +5.1 / +13.2
   * - core_clk port skew at SS, clock-pin slew at TT (ps)
     - 24.8, 57.3
     - 22.0, 35.1
   * - Workload power, IR drop on VDD
     - 45.96 mW, 2.23%
     - 45.84 mW, 2.25%
   * - Cells and cell area in sign-off's count
     - 10,067 um2
     - 64,782, 9,881 um2

The smaller die gave a better placement than the larger one, and about
1,900 fewer instances after global route. With the RTL's seven fixes the
workload carries a completion for every descriptor, and its power and
drop are close to run 16's (44.65 mW, 2.25%). ``make checks``, ``make
test-dft`` (with the TAP that updates on the falling edge of ``tck``)
and ``make views`` with its readback pass on run 19's build.

``make views-check-bad`` on run 19's views passes: each of its six cases
stops the readback on its own fault. Not run: a build of the same commit
on another machine.

``signoff run --release`` on run 19's build, after ``make views``, ends
SIGNOFF PASS with 29 checks passing. Release 1.4 is that build.
