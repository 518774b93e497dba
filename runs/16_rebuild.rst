Rebuilt on another machine, and one tie cell for each constant output
=====================================================================

Run 22 is ``make signoff SIGNOFF_ARGS=--record`` in an empty clone of
``bc1665f``. It has the RTL and flow of run 21, but it ran on a machine
that had been set up again. Two bench commits landed while it was
routing: ``47e24b3`` (stores beside a run on its way to the write-done
buffer) and ``06d127e`` (forced releases taken in turn). Neither touches
an input of a flow stage, so the clone was moved to ``06d127e`` ahead of
the sign-off run, and the sign-off run's bench and mutants include them.

Global route does not repeat exactly across machines, and run 22 parts
from run 21 at placement already. It needed no step beyond the committed
flow. Detailed routing took 31 minutes on 14 threads to 0 violations,
and the extracted wires read -0.6 ps of setup at SS before the timing
ECO. The ECO's 19 flavour swaps brought that to +2.4 ps in the stage's own
timing. The slew ECO stage found no pin over 320 ps and changed nothing.

.. code-block:: text

    qcc global route worst setup -30.6 ps, worst hold 4.1 ps
    qcc ECO: 19 flavour swaps
    qcc slew ECO: 0 pins over 320 ps:
    SIGNOFF PASS qcc: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21
     - Run 22
   * - Placement, func setup SS (ps, ideal clocks)
     - +36.9
     - +41.6
   * - Global route, setup before repair and after the last slew repair (ps)
     - -148.8, -32.2
     - -182.6, -30.6
   * - Instances after global route
     - 74,646
     - 74,726
   * - Sign-off setup at SS, func (ps)
     - +2.8
     - +2.2
   * - Sign-off setup at SS, shift (ps)
     - +681.5
     - +672.4
   * - Sign-off hold at FF / TT / SS (ps)
     - +1.0 / +8.0 / +6.5
     - +2.4 / +8.9 / +16.1
   * - core_clk latency at SS / TT / FF (ps)
     - 372.2 / 277.7 / 227.2
     - 368.8 / 275.5 / 226.2
   * - Port skew core_clk at SS, clock-pin slew at TT (ps)
     - 35.9, 43.6
     - 21.4, 43.4
   * - Workload power, IR drop VDD / VSS
     - 47.19 mW, 2.25% / 1.69%
     - 47.20 mW, 2.25% / 1.70%
   * - Cells and cell area in sign-off's count
     - 70,880, 11,156 um2
     - 70,960, 11,163 um2
   * - Wire length
     - 594,569 um
     - 594,995 um

On the same build, ``make checks`` and ``make test-dft`` pass. Scan
shift works through 16 chains of 879 and 880 flops with 10 lockup
latches, and the launch-on-capture pattern passes for both reg_clk
phases. The memory test through the TAP reports done 5,238 core cycles
after the update, and the stuck-bit runs fail only the macro with the
stuck bit. ``check_vt.tcl`` gives 7.8% SLVT of 70,960 cells. The floorplan
check fails on its one listed item, the starting utilization of 58.2%.
That check's own threshold-mix item counted fill and decaps too and read
6.5% of 434,525 cells. Since ``fe0156a`` it leaves them out as
``check_vt.tcl`` does. It was run again on this database and reads 7.8% of
70,960 cells. The mutation check catches 28 of 30 and 20 of 20, and its
two survivors are listed in ``signoff/pending``.

What was not run or not traced: ``make views`` and ``signoff run
--release`` (the design is not signed off while the utilization target
is missed).

The timing ECO prints 82 pins over 320 ps, against sign-off's 0. Read
again on the ECO's database and extraction, all 82 are ``dma_wb_data``
output ports (3.4 to 3.8 ns). They are bits that the design holds
constant, listed among the constant outputs in the sign-off
configuration, and they share one tie-low net of 42 fF with the two
constant AXI4-Lite response bits. Their slew changes no value, but the
neighbours' own timing would see several nanoseconds of transition at
their inputs.

Run 23
------

In ``4949444`` placement gives each load of the tie-low cell a tie of its
own (``repair_tie_fanout``) right after it removes the synthesis buffers.
On run 22's power-grid database, global placement put all 100 ties (84
outputs and the 16 ``scan_out`` ties that the stitch removes) within
1.8 um of their pins. Run 23 is ``make signoff SIGNOFF_ARGS=--record`` in
an empty clone of ``4949444``. It needed no step beyond the committed
flow. Detailed routing took 23 minutes to 0 violations, the extracted
wires read +2.9 ps of setup and -2.3 ps of hold at FF before the timing
ECO, and its 33 flavour swaps closed both.

.. code-block:: text

    [INFO RSZ-0042] Inserted 100 tie TIELOx1_ASAP7_75t_L instances.
    qcc global route worst setup -19.8 ps, worst hold 3.0 ps
    qcc ECO: 0 pins over the 320 ps limit after the slew swaps
    qcc ECO: 33 flavour swaps
    SIGNOFF PASS qcc: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22
     - Run 23
   * - Placement, func setup SS (ps, ideal clocks)
     - +41.6
     - +38.1
   * - Global route, setup before repair and after the last slew repair (ps)
     - -182.6, -30.6
     - -49.0, -19.8
   * - Sign-off setup at SS, func / shift (ps)
     - +2.2 / +672.4
     - +5.2 / +676.2
   * - Sign-off hold at FF / TT / SS (ps)
     - +2.4 / +8.9 / +16.1
     - +2.9 / +7.6 / +13.2
   * - core_clk latency at SS / TT / FF (ps)
     - 368.8 / 275.5 / 226.2
     - 350.4 / 264.9 / 220.1
   * - Port skew core_clk at SS, clock-pin slew at TT (ps)
     - 21.4, 43.4
     - 30.6, 39.3
   * - Workload power, IR drop VDD / VSS
     - 47.20 mW, 2.25% / 1.70%
     - 47.14 mW, 2.24% / 1.51%
   * - Cells and cell area in sign-off's count
     - 70,960, 11,163 um2
     - 70,966, 11,157 um2
   * - Tie-low cells in the routed block
     - 1
     - 84

On the same build ``make checks`` and ``make test-dft`` pass. Scan
shift works through 16 chains of 878 to 880 flops with 12 lockup
latches, the launch-on-capture pattern passes for both reg_clk phases,
and the memory test through the TAP reports done after 5,238 core cycles.
``check_vt.tcl`` and the floorplan check both give 7.8% SLVT of 70,966
cells, and the floorplan check fails on its one listed item (58.2%). The
proof against the RTL pairs 14,184 registers and 951 macro inputs. As
for run 22, ``make views`` and ``signoff run --release`` were not run.
