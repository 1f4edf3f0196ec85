First placement
===============

Partition
---------

``make place-rsq_part`` (commit d86278f, 6 threads, 3 minutes) sized the core from the synthesized cell area and placed 30,402 instances at 53.1% utilization. Worst slack is -0.3 ps, on a ``head_*`` output whose 100 ps clock-to-pin budget leaves no room for more than the flop and one buffer. The global-route estimate left 84 overflows, 44 of them on M3 at the north edge of the link 3 SRAM, where the SRAM read data and the 4:1 select cross to the cell buffers.

.. image:: rsq_part_place.png
   :width: 200

Top floorplan
-------------

The first top floorplan put each table copy as a column beside its lane's partitions, and the report and loop pins in the middle of each partition's east edge. Placed on the same netlist, the two layouts compare as follows (scratch runs of the flow, with the reset input delays that the committed SDC now has):

.. list-table::
   :header-rows: 1

   * - floorplan
     - worst slack (ps)
     - TNS (ps)
     - overflow
   * - table columns beside P1 and P2, report pins mid-edge
     - -37.0
     - -361
     - 38,007
   * - columns back to back in the middle, report pins at the south end
     - +55.8
     - 0
     - 1,409

In the first layout all 1,145 partition pins had to cross a table column, and the report nets of P0 and P3 were routed through P1 and P2, which have no routing capacity for them. The second layout is the committed one.

The same floorplan in the repository (commit 0f809f0) placed at +67.7 ps but left 39,254 overflows, almost all horizontal on M2, M4 and M6 between x = 268 and 301 um, the rows east of the table columns where the buses of P2 and P3 are steered to the lanes. The crossbar congestion of the top region is open, and no detailed routing of the top was tried with it.
