Sign-off from an empty checkout
===============================

Run 15 ended SIGNOFF FAIL on one hold path, ``scan_in[15]`` to the head
of chain 15, at -4.3 ps at SS (the chain ends record). The ECO stage had
read its constraints before the extracted wires, so the port budgets
counted from another reference register than sign-off's, and it repaired
hold at FF alone. ``08bd0ee`` reads the constraints after extraction
and repairs hold at SS and FF. Run 16 is the first run of that stage.

Run 16
------

Run 16 is ``make signoff SIGNOFF_ARGS=--record`` in an empty clone of
``08bd0ee`` (RTL of ``5c8511e``), started with an empty build folder.
Two minutes in, while synthesis was running, the clone was moved forward
with ``git pull`` to ``741f15b``, which changes only ``signoff/pending``
(the ``qcc:slack`` row removed), the README and the integration notes.
No stage reads those files, so every stage was built from the inputs of
``741f15b``, and the sign-off run read its pending list. Thread counts
were as before: 4 for synthesis and placement, 8 for the later stages,
14 for detailed routing. The machine is another one than that of runs
14 and 15.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 15
     - Run 16
   * - Clock tree, after repair: instances
     - 64,406
     - 64,406
   * - Hold buffers at the tree (functional, scan input, both, macro)
     - 1,279 / 269 / 31 / 256
     - 1,279 / 269 / 31 / 256
   * - Global route, before repair (setup / hold, ps)
     - -114.1 / -57.2
     - -114.7 / -13.6
   * - Global route, after repair (setup / hold, ps)
     - -4.5 / +5.0
     - -0.9 / +5.0
   * - Instances after global route
     - 65,769
     - 65,612
   * - Detailed route, violations after the first pass
     - 24,045
     - 23,674
   * - Detailed route, time on 14 threads
     - 81 min, 0 violations
     - 47 min, 0 violations
   * - ECO, before (setup SS / hold FF / hold SS, ps)
     - +4.9 / +3.9 / not reported
     - -16.4 / -0.9 / -5.7
   * - ECO, after
     - +4.9 / +3.9 with no swap
     - +3.4 / +1.6 / +5.6 with 18 swaps
   * - Port registers of core_clk in the ECO stage's timing
     - worst +21.7 ps (1,883 registers)
     - worst +26.1 ps (1,883 registers), no clock swap

The clock tree stage gave the same figures as in run 15, and the global
route parted from it, as runs 13 and 14 did on two machines. The ECO
figures include its 6 ps port hold margin. Its reference register for
core_clk inputs was chosen on the extracted wires
(``u_miss.u_request.spare_data[92]``).

Sign-off of run 16
------------------

The whole sign-off run ends SIGNOFF PASS:

.. code-block:: text

    PASS  slack        78 of 78 items passed, 411 s
    PASS  clocks       44 of 44 items passed, 901 s
    PASS  electrical   25 of 25 items passed, 404 s
    PASS  equiv        6 of 6 items passed, 207 s
    SIGNOFF PASS qcc: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``lock`` has nothing to compare in a clone outside the project's home;
``make test`` runs it there. The figures against runs 13 and 15:

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 13
     - Run 15
     - Run 16
   * - Setup, SS (func, capture / mbist / shift, ps)
     - +2.2
     - +4.9
     - +3.3 / +7.3 / +766.2
   * - Hold, FF / TT / SS (ps)
     - +1.3 / +4.4 / +5.7
     - -0.4 / -0.4 / -4.3
     - +2.2 / +8.8 / +14.2
   * - Port skew of core_clk at SS (ps, limit 58.8)
     - 34.9
     - 21.7
     - 21.1
   * - Clock-pin slew at TT (ps, limit 60)
     - 51.4
     - 52.7
     - 57.4
   * - Placed cells, cell area (um2)
     - 61,605, 9,416
     - 62,003, 9,458
     - 61,846, 9,444
   * - Power at TT, IR drop on VDD
     - 44.61 mW, 2.25%
     - 44.64 mW, 2.25%
     - 44.65 mW, 2.25%

The worst hold path is now ``u_regs.ctl_merge_timer[6]`` to the scan
input of ``u_regs.counters[18]`` at FF (+2.2 ps). The worst setup path
runs from ``u_miss.g_slot[0].parked_entry[0]`` to ``u_way2.u_ram``'s
address.

``make checks`` and ``make test-dft`` passed on the same build: 16
chains of 748 to 750 flops with 10 lockup latches, SLVT 8.4% of 61,846
cells, 21 control outputs known after reset, the launch-on-capture
pattern, capture slack at least 7.3 ps over 11,978 scan flops, and the
memory test through the TAP done 5,238 core cycles after BIST_CTRL is
written, with one stuck bit found in a macro of each type. ``make -j3
views`` built and read back the hand-off views from the same database.
Func timing on the written netlist, SPEF and SDC gave +3.35 ps setup at
SS and +2.23 ps hold at FF.

Release 1.3
-----------

``signoff run signoff/qcc.toml --release`` on run 16's build, with its
own output folder, after ``make views``:

.. code-block:: text

    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS qcc: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The commit tagged ``qcc-1.3`` holds this record, the README and
integration figures of run 16, and the ``runs/signoff.csv`` that run 16
wrote; none of these is an input of a stage.

What is left
------------

The margins are small: setup +3.3 ps and hold +2.2 ps, and the
clock-pin slew is 2.6 ps under its limit. Global route still does not
repeat across machines, so another machine can give other figures from
the same commit. The chain-end rule still keeps a head that its
estimate puts up to 30 ps late, and the ECO hold repair stops at the
first path with no cell left to swap; neither was needed in run 16.
