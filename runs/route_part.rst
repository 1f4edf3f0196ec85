Partition to GDS
================

``make final-rsq_part`` took the partition from placement through the clock tree, global and detailed routing, fill, extraction and the GDS (6 threads, commit 51c827d for the RTL and bench, flow as committed with this record).

.. image:: rsq_part_route.png
   :width: 180

Clock tree
----------

The first tree kept the synthesized ``ICGx1`` clock gates. Each drives a 128-bit buffer word through one long wire, and the scan hops between gated groups then missed hold by up to 55 ps at SS. The gates are swapped for ``ICGx5_ASAP7_75t_L`` ahead of the tree, and the SRAM clock pins are taken off the macro tree and hung on the register tree.

.. list-table::
   :header-rows: 1

   * - tree
     - SS setup (ps)
     - SS hold (ps)
     - FF hold (ps)
     - hold buffers
   * - ``ICGx1`` gates
     - -35.5
     - -55.3
     - -35.7
     - 5,401
   * - ``ICGx5`` gates
     - -39.8
     - -12.8
     - -36.6
     - 5,367

A trial with smaller sink clusters (``-sink_clustering_size 20``) needed 5,724 hold buffers and was dropped.

Routing
-------

The first global route left 75 overflows in a band at the north edge of the link 3 SRAM, where the SRAM read data and the 4:1 select cross to the cell buffers and M5 is the only vertical layer over the macro (``GRT-0116 Global routing finished with congestion``). A layer adjustment of 0.15 in place of 0.25 left no overflow (``GRT-0096 ... total overflow 0``, 405,265 um). The detailed route went from 10,972 violations after the first iteration to none in 12 minutes 33 seconds (``DRT-0199``). Fill needed the filler cells of all three flavours, because each row carries the implant of its cells (``DPL-0050 No fillers found for LVTN`` on the first attempt).

Sign-off
--------

``signoff run signoff/rsq_part.toml`` on the routed partition passed 24 checks, among them DRC (no marker beyond those that stock blocks show), LVS, equivalence, gate-level simulation, coverage (100% of lines and branches), mutants (26 of 30, 19 of 20 in control logic) and IR drop (0.57% at 38.7 mW, an estimate, since the SRAM views are typical only). It failed three:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack
     - output setup -44.9 ps at SS on ``head_valid[0]``, hold -14.3 ps at FF on 45 scan hops
     - the 100 ps clock-to-pin budget of the head report, and scan hops between clock-gated words
   * - clocks
     - clock-pin slew 106 ps at TT against 60 ps, 43 pins
     - gated buffer words with no buffer below their clock gate
   * - electrical
     - slew 230 ps against 200 ps on 34 scan enable pins
     - the scan enable tree to the cell register

The flow's own figures agreed with sign-off within 5 ps (setup -49.0 against -44.9 ps, FF hold -14.3 against -14.3 ps). The three misses are left to a scripted ECO on the routed database.
