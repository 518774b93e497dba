The RTL after release 1.3
=========================

The RTL of ``beaad9b`` fixes seven faults seen at the ports (its commit
message gives each fault, its fix and the test that fails without it).
It adds about 450 flops: the held INVALIDATE response, the queue
compares of the write-back and notification units with their registered
results, the staged-run counters and the refresh flags of the event
entries. Run 17 is the first layout of it.

Run 17
------

Run 17 is ``make signoff SIGNOFF_ARGS=--record`` in an empty clone of
``fb1713b`` (RTL of ``beaad9b``, flow of ``08bd0ee``), on the machine of
run 16 with the same thread counts. It stopped in the global route
stage's last slew repair:

.. code-block:: text

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'hold11597/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net _000317_
    Error: global_route.tcl, 73 RSZ-3006

That repair kept every hold cell with ``set_dont_touch``, so that a slow
net behind a hold cell is buffered instead of the cell being swapped for
a fast buffer (run 11). A kept cell cannot be moved behind a new buffer
either, so a net that needs buffering and has a hold cell among its
loads stops the repair. No earlier run had such a net.

The repair now runs twice. The first pass runs with the hold cells free,
then each hold cell that it resized goes back to its own cell, and a
second pass with the hold cells kept buffers the nets that they drive.
The global route stage of run 17 was run again with that change, from
run 17's clock tree database in the same build folder:

.. code-block:: text

    qcc last slew repair: 4125 hold cells, 102 restored to their own cells, 0 removed
    qcc instances 70416 after global route
    qcc global route worst setup 1.0 ps, worst hold 1.0 ps

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 16 (RTL of ``5c8511e``)
     - Run 17 (RTL of ``beaad9b``)
   * - Synthesis: cells, area (um2)
     - 58,350, 16,901
     - 61,260, 17,286
   * - Scan chains after the tree
     - 748 to 750 flops
     - 776 to 778 flops
   * - Placement, func (setup SS / hold SS / hold FF, ps, ideal clocks)
     - +4.8 / +24.3 / -7.2
     - +43.0 / +19.0 / -7.3
   * - Clock tree, after repair: instances
     - 64,406
     - 67,943
   * - Hold buffers at the tree (functional, scan input, both, macro)
     - 1,279 / 269 / 31 / 256
     - 1,639 / 317 / 41 / 286
   * - Global route, before repair (setup / hold, ps)
     - -114.7 / -13.6
     - -162.3 / -57.9
   * - Global route, after repair (setup / hold, ps)
     - -0.9 / +5.0
     - +1.0 / +1.0
   * - Instances after global route
     - 65,612
     - 70,416
   * - Global route overflow
     - 0
     - 0

The hold figures include the flow's 6 ps port margin. Run 17 was not
taken past global route, so the new RTL has no detailed route, ECO or
sign-off figures, and its power and IR drop are not known. The next
``make signoff`` from an empty checkout builds it with the changed
repair. The 4,900 more instances after global route (7.3%) come from
the added flops, their hold cells and the repairs; the utilization
after global route is 57%, against 53.9% at the floorplan.
