Standing macros, clock tree and routing
=======================================

Run 7 took the RTL of ``00d5b6a`` from synthesis to a routed database
with the macros standing upright. Every stage after placement ran on 8
threads, placement on 4.

Pin access
----------

Run 6 stopped in the router's pin access on the rotated macros::

    [ERROR DRT-0073] No access point for u_desc0.u_ram/rd_out[0] (fakeram_256x128).

A pin access run on the floorplan alone (no cells placed, no grid) gave
the same error on every rotated orientation of all three macro types,
for any pin once the first was disconnected, and for any shift of the
macros along their rows. Each macro pin is a 24 nm square on M4, inside
an M4 obstruction that covers the whole macro. The only via onto M4
(VIA45) has an M4 enclosure 46 nm long in the M4 direction. On a rotated
macro that direction runs along the pin edge, so the enclosure always
reaches into the obstruction, and no access point exists. Aligning the
pins to the M4 tracks as well as the M5 tracks removed the 876
``DRT-0419`` warnings but not the error.

The core is 90.18 um tall, so the macros now stand in R0 and MY with
their pins on a vertical edge, reached by M4 wires along their own
tracks (design review, layout finding L1). Every origin sits on the
48 nm grid that puts the pins on M4 tracks. The pin access run then
finished all 135 unique instance patterns without an error. The macro
grid changed with the orientation: M5 straps across the macros' M4
supply stripes, joined to the core grid's M8. Both supply nets pass
``check_power_grid``.

Placement and clock tree
------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Instances
     - Setup (ps)
     - Hold (ps)
   * - Placement, ideal clocks (run 5, rotated)
     - 56,514
     - +24.8
     - -8.6
   * - Placement, ideal clocks (run 7)
     - 57,303
     - +45.1
     - -2.3
   * - Clock tree, after hold repair
     - 70,834
     -
     -
   * - Global route, after two repair rounds
     - 73,436
     - -14.3
     - +8.2

Stitching put the 11,652 scan flops into 16 chains of 728 and 729 flops
(0.14%). The clock tree came out with a mean latency of 342.5 ps on
``core_clk`` at the slow corner, and eight buffers at the ``reg_clk``
root brought that clock from 149.3 to 336.8 ps. Hold repair after the
tree found 6,064 failing endpoints and inserted 11,231 buffers, most of
them on scan inputs, where a flop's output reaches the next flop's SI
pin directly. Global routing had no overflow (21% of the resources,
615,305 um of wire), and its two repair rounds added 1,888 and 662 hold
buffers.

The macros hang on the register tree after it is built, each on the
leaf nearest its clock pin. Their clocks arrive 30 to 100 ps after the
registers' mean (``u_desc0`` 440.8 ps, 41.8 um from its leaf buffer,
because its pins face the back of ``u_desc1``). A trial that gave each
macro its own buffer, fed from higher in the tree until it arrived
20 ps before the registers, inserted 11,925 hold buffers against
11,231, so it was not kept.

Detailed route and fill
-----------------------

Detailed routing converged without a violation left, in the same
counts per iteration on 8 and on 14 threads:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Violations
     - 25,222
     - 3,691
     - 2,622
     - 93
     - 6
     - 6
     - 0

It took 1 h 47 min on 8 threads and 1 h 10 min on 14, peaking at 27 GB,
with 507,334 um of wire and 739,461 vias. The first run's database was
lost because fill then stopped::

    [ERROR DPL-0050] No fillers found for RVTN.

Each threshold flavour has its own implant, and only the LVT fillers
were offered. The route stage now writes its own database before a
separate fill stage, which offers the fillers of all three flavours, and
detailed routing runs on 14 threads. The routed database holds 73,436
cells and 401,861 fillers. The GDS streams with the platform's layer
map, and the macros stay empty cells, since the kit's fakeram macros
have no layout.

Sign-off run
------------

One whole ``signoff run`` (all checks, every mode at SS, TT and FF) ran
on the routed database of run 7, with the configuration of ``dbd153c``.
It took 20 minutes. Setup and hold after extraction:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS (ps)
     - Setup at FF (ps)
     - Hold at FF (ps)
     - Hold at SS (ps)
   * - func
     - -46.7
     - +207.2
     - +3.4
     - +18.8
   * - capture
     - -46.7
     - +207.2
     - +3.4
     - +18.8
   * - mbist
     - +12.3
     - +207.2
     - +3.4
     - +18.8
   * - shift
     - +748.9
     - +928.1
     - +3.4
     - +18.8

The one failing endpoint in func and capture is
``u_mbist.bist_active`` to ``u_desc0.u_ram/wd_in[51]``: the BIST select
starts at the west end and fans out to the write-data multiplexers of
all eight macros, and ``u_desc0`` stands at the east end. Repair by
buffering on the routed database is the next step, together with the 39
pins over the 0.32 ns slew limit (worst 0.379 ns).

Other figures: clock latency 331.6 ps, skew 82.5 ps, port-register skew
20.8 ps; 46.3 mW on the sustained workload (28.4 mW of it the macros'
estimate); static drop 2.13% (14.9 mV) against 2.4%, fed from the two
bump rows; 507,334 um of signal wire and no router marker. The bench's
BIST run takes 5,595 core cycles on the RTL, the synthesized and the
routed netlist alike.

Passed: lock, design, bench, coverage, mutants, gatesim (every run on
both netlists from four starts), size, equiv, placement, macros, grid,
routing, antenna, power, ir, lvs, corners, parasitics, constrained,
exceptions, rebuilt and goals. Open, with their figures in
signoff/pending: slack, electrical, clocks (20 clock pins over 60 ps of
slew at TT, worst 105.9 ps), drc (249 M6.W.2 markers at the core grid's
M5-to-M8 via stacks, whose M6 pad is as tall as the 1.6 um M8 strap),
rtl (45 re-encoded state registers left unpaired, with their fan-out
unproved), sdc (TAP port delays counted from the tck pin rather than
the mean arrival, 79 ps earlier) and record (first figures written).

The structure check listed 84 constant outputs and 51 unread inputs,
and crossings found the five crossing groups with no entry. Both now
have entries with their reasons in signoff/qcc.toml, and each passed a
run of its own (``--only structure`` and ``--only crossings``) on the
same database. The TAP port delays in ``constraints/interfaces.sdc``
are now 100 ps wider than the tester's 2 ns, and ``--only sdc`` passes
with them.

The own checks in ``make checks`` ran on the same database: four-state
simulation after reset, scan shift through all 16 chains of the routed
netlist (728 and 729 flops, chains 0 to 3 inverting), chain trace, SLVT
share (8.4%) and the floorplan check, each with its failing case.
