# qcc: Virtio packed-ring queue context cache

`qcc` keeps the working state of 1,024 of a host-interface cluster's 4,096
Virtio packed-ring queues next to the DPU's front end. One lookup pipeline
serves front-end queue operations, 16 descriptor prefetch streams and the
completion write-back, with misses filled and dirty contexts evicted over
the DMA engine's context port. It is one flat block in ASAP7 at 850 MHz,
with eight SRAM macros, full scan, memory BIST and an IEEE 1149.1 TAP.

![Routed qcc, 370 x 93 um](runs/layout.png)

The specification is in `doc/`: `spec.rst` (the plan, with its floorplan
and clocking), `interface.rst` (ports, registers and behaviour),
`units.rst` (signals between units), `integration.rst` and
`design_review.rst`. The protocol models are in `formal/murphi/`.

## Status

Not signed off: the design misses the starting utilization target of
53%, at 58.2% in the outline fixed at the RTL freeze. The whole sign-off
run itself ends SIGNOFF PASS, and `signoff/pending` lists the miss
(`floorplan-utilization`).

Run 23 is `make signoff SIGNOFF_ARGS=--record` in an empty clone of
`4949444`, on the RTL of `60e8605`. That RTL mends two faults seen at
the ports: INIT and INVALIDATE of an idle queue were answered RETRY for
as long as other queues' completions went on, and an ENABLE read after
an earlier read's store was left out of the context. The whole sign-off
run ends SIGNOFF PASS with 28 checks passing, among them setup and hold
in every mode at SS, TT and FF, port skew, the proof of the final
netlist against the RTL (every one of 14,184 registers and 951 macro
inputs), clock-pin slew, electrical, crossings, DRC, LVS, IR drop and
the outline goal. `make checks` and `make test-dft` pass on the same
build, with the floorplan check's one listed miss (runs/, record
"Rebuilt on another machine, and one tie cell for each constant
output"). `make views` and `signoff run --release` were not run on it.

The same RTL was laid out in run 21, and in run 22 with the flow of
`bc1665f` on another machine. Run 23's flow differs from run 22's in the
placement stage alone, which gives each constant output a tie cell of
its own next to its pin, and in a comment of the slew ECO stage. In runs
21 and 22 one tie net reached all 84 constant outputs on both long
edges. The commits after `4949444` change documents, runs/ and the
bench, and no input of a flow stage. The bench changes are shared tasks
(`fd5a381`), a core reset at the start of the prefetch run (`435f9c0`),
READs beside a completion flood at the end of the hits run
(`dac749b`) and a named hit-latency limit (`12e1beb`). After them
`make test` gives the same prefetch figures and hit latencies.

The outline stays the one fixed at the RTL freeze, which the die-area
goal of 34,500 um2 holds. The RTL changes since the freeze added about
1,850 um2 of cells, 1,014 um2 of them in the fixes that runs 21 to 23
lay out, mostly the queue IDs of the staged runs kept in flops beside
the staging macro. At 53% the die would be about 37,600 um2. The
floorplan check holds the 53% target within 1%, and CI passes it only
while `signoff/pending` lists the miss.

The margins are small (run 23: setup +5.2 ps, hold +2.9 ps at FF), and
global route does not repeat exactly across machines, so a build on
another machine can give other figures from the same commit.

Besides the utilization miss, `signoff/pending` lists the bench's known
weaknesses and the design review's open functional rows (C9 and V4),
each of which is stated in the Interface document. It lists no timing
item.

The block is one flat level, so flat timing is the sign-off timing
itself. The RTL was frozen at `00d5b6a`. The closure changes after it
are recorded in runs/ (closure record) and the design review, and the
fixes after release 1.3 in their commits.

Every figure in the table comes from run 23 (flow of `4949444`, RTL of `60e8605`).

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock, setup | 1.176 ns at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | +5.2 ps at SS in func, capture and mbist, +676.2 ps in shift; routed and extracted | sign-off run on run 23 |
| Hold | 8 ps uncertainty, SS and FF, every mode | +2.9 ps worst at FF, +7.6 ps at TT, +13.2 ps at SS, in every mode | sign-off run on run 23 |
| Modes | func, shift, capture, mbist | all four constrained and timed at SS, TT and FF | sign-off run on run 23 |
| Port budgets | front end 590 ps, DMA 470 ps, AXI4-Lite 1,060 ps | in the SDC at those values, port skew 30.6 ps at SS (core_clk, limit 58.8 ps) | `constraints/interfaces.sdc`, sign-off run on run 23 |
| Clock-pin slew | 60 ps at TT | 39.3 ps worst, none of 14,140 pins over | sign-off run on run 23 |
| Vt mix | SLVT at most 32% of cells | 7.8% of 70,966 cells | `make checks` on run 23 |
| Outline | 4:1 at 53% starting utilization | 370.44 x 92.61 um (34,306 um2, goal at most 34,500), the outline fixed at the RTL freeze; starting utilization 58.2%, **missed** (listed in `signoff/pending`) | floorplan check on run 23 |
| Layers | signals M1 to M7, M8 and M9 for power | no signal wire above M7; router 0 violations, DRC clean | floorplan check and sign-off routing on run 23 |
| Size | about 50,000 placed instances (plan), corrected to the measured count | 65,660 cells after synthesis, 70,584 after the clock tree, 74,732 after hold repair and global route; 70,966 cells and 11,157 um2 in sign-off's count | runs/ run 23 |
| Throughput | one operation every 2 cycles, one descriptor a cycle | `op_cycles` 2.0, `desc_cycles` 1.0 with a completion for every descriptor, `aligned_desc_cycles` 1.0 | bench, `+test=workload` and `+test=prefetch`, sign-off run on run 23 |
| Hit latency | at most 6 cycles at the pins | 5 and 6; 9 or 10 for an INVALIDATE that writes back (answered after its EVICT) | bench, `+test=hits`, sign-off run on run 23; the INVALIDATE figure from a `+test=misses` run at acdebe6 that printed the response time of four such requests, two in each issue phase, with `dma_ctx_req_ready` high |
| MBIST | under 50,000 cycles on the routed netlist | 5,595 core cycles on the routed netlist, all eight macros; through the TAP, done seen after 5,238 cycles, one stuck bit in a macro of each type reported | sign-off gatesim `test=bist` and `make test-dft` on run 23 |
| Scan | 16 chains, lengths within 2% | 16 chains of 878 to 880 flops (0.23%), 12 lockup latches, shift clean through the routed netlist; one launch-on-capture pattern matches the synthesized netlist, which the proof against the RTL pairs register by register | `make checks` and `make test-dft` on run 23 |
| IR drop | 3% at 1.25 times the workload's power | 2.24% (15.7 mV) on VDD, 1.51% on VSS, at the workload power of 47.14 mW, against 2.4% | sign-off run on run 23 |
| Coverage | 90% of lines and branches | 100% of lines, 99.9% of branches | sign-off run on run 23 |
| Mutants | 85% of 30, 70% of 20 in control logic | 28 of 30 (93.3%), 20 of 20 (100%) | sign-off run on run 23 |

## Releases

No release follows runs 21 to 23, since the design misses the starting
utilization target.

Release 1.4 is the commit tagged `qcc-1.4`. It carries the RTL of
`beaad9b` and the flow of `629c579`, and run 19, built from an empty
checkout, ends SIGNOFF PASS as the Status section says. The hand-off
views (`make views`) were built and read back from run 19's database,
and the test hand-off files (`make test-dft`) come from the same build.
`signoff run --release` on run 19's build ends SIGNOFF PASS with 29
checks passing (runs/, frozen outline record).

Release 1.3 is the commit tagged `qcc-1.3`. It carries the RTL of
`5c8511e` and the flow of `08bd0ee`, and run 16, built from an empty
checkout, ends SIGNOFF PASS as the Status section says. The hand-off
views (`make views`) were built and read back from run 16's database,
and the test hand-off files (`make test-dft`) come from the same build.
`signoff run --release` on run 16's build ends SIGNOFF PASS with 29
checks passing (runs/, clean pass record).

Release 1.2 (tag `qcc-1.2`, flow of `3f82740`) is run 13, which ends
SIGNOFF PASS in a checkout that kept earlier stages (runs/, clock leaves
record). The hand-off views (`make views`) were built and read back from
run 13's database, and the test hand-off files (`make test-dft`) come
from the same build. `signoff run --release` on run 13's build ends
SIGNOFF PASS with 29 checks passing (runs/, hand-off record). The
same flow built from an empty clone (run 14) ended SIGNOFF FAIL on the
port skew of core_clk, so release 1.2 is signed off on run 13's build
alone.

Release 1.1 (tag `qcc-1.1`, flow of `17bee7f`) is run 11, whose sign-off
run ended SIGNOFF FAIL on electrical with clocks open.

Release 1.0 is commit `0412993` (tag `qcc-1.0`), built as run 9 in the
working tree. Its sign-off run ended SIGNOFF OPEN with rtl and clocks
open, and `signoff run --release` on it SIGNOFF FAIL (runs/, hand-off
record).

## Tools

The project needs the installed tools only: `signoff` (the sign-off
command; only its SIGNOFF PASS is sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator and Icarus Verilog. `make model` also needs
Debian's `rumur`.

## Commands

| Command | What it does |
|---|---|
| `make test` | The test command of CI: `signoff lock`, then `signoff run signoff/qcc.toml --only lock,design,bench,coverage,mutants` |
| `make ci` | What `.ci/run` calls: `make test`, the flow through global placement with its constraint gate and the floorplan check (whose one failing item, the starting utilization, passes only while `signoff/pending` lists it), the check on a core raised to the 53% target (every item passes), its two failing cases (a shifted macro in that core, and an oversized core), and `signoff run --early` on the placed database |
| `make place` | Synthesis, floorplan, scan-flop swap, power grid and placement, with a timing report per mode in `build/flow/reports/` |
| `make model` | The Murphi protocol models (outside CI) |
| `make signoff` | Every stage to GDS (synthesis that keeps every register of the RTL, placement with a tie cell for each constant output and nets above 64 loads split, scan stitch, clock tree of leaves of at most 20 flops with a clock buffer for each macro, stray flops moved to their nearest leaf or onto a leaf buffer of their own, early gated trees delayed, the chains stitched again by clock leaf with each synchronizer's stages together and each chain's ends on ungated core_clk leaves, global route with the clock-tree rules taken off and a last slew repair, detailed route, the ECO stage of threshold-flavour swaps for port-register clock arrival, slew, setup and hold, the slew ECO stage that gives a driver still over the slew limit a stronger cell and routes its nets again, fill), the project's own checks and `make test-dft`, then the whole sign-off run; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make hold-groups` | The hold buffers of a saved stage (`FLOW_HOLD_DB`, by default `6_final.odb`) grouped by the endpoints they serve |
| `make unit-size` | Cells of each unit from a synthesis that keeps the hierarchy (`build/flow/unit_size.txt`) |
| `make views` | The hand-off views of the routed database in `build/views/`: GDS, abstract LEF, netlists with and without fill and taps, SPEF, each mode's constraints, Liberty models at SS, TT and FF with their port timing against the block's, and the pin order, each read back by OpenROAD or OpenSTA (`VIEWS_DB` names another database) |
| `make views-check-bad` | The readback's six failing cases: an abstract cut off halfway, an abstract without its M8 supply shapes, a Liberty model without one pin, a physical netlist without its fill, a SPEF without one net, and a generated SDC without one exception |
| `make pin-order` | `doc/pin_order.rst` and its CSV from the routed database |
| `make checks` | The project's own checks on the routed design, each with its failing case: four-state simulation after reset, scan shift through all 16 chains of the routed netlist, chain trace, SLVT share, and the floorplan check (utilization, keep-outs, pin sides, macro orientation, layers) |
| `make test-dft` | Test of the routed netlist: a launch-on-capture pattern through all 16 chains, checked against the synthesized netlist (`test-loc`, failing case `test-loc-bad`), the memory test through the TAP (`test-mbist-tap`) and with one stuck bit in a macro of each type (`test-mbist-stuck`, failing case `test-mbist-missed`), and the chain definition, STIL protocol and capture slack for pattern generation (`test-handoff`), all in `build/test/` |

`build/` may be a link to a folder outside the checkout. Every result is
rebuilt from the committed files. The test targets read the database and
netlists named by `TEST_DB`, `TEST_NETLIST` and `TEST_SYNTH_NETLIST`
(by default those in `build/flow/`) and never start a flow stage.
