Partition ECO, first round
==========================

``make eco-rsq_part`` (``flow/rsq_part/eco.tcl`` on ``build/rsq_part/6_final.odb``, 6 threads) tried to close the three misses of the partition's sign-off run in one round: buffers among the far registers of the gated clock leaves, a buffer of its own for the head report registers, ``repair_design`` on the scan enable net, ``repair_timing`` for setup, and hold buffers at a 10 ps margin. The causes were found first. 23 leaf buffers of the gated trees stand 40 to 60 um from their registers, so the wire alone gives about 100 ps of slew, and the head report registers sit on a 65 um branch that launches them 42 ps after the mean clock arrival.

.. list-table::
   :header-rows: 1

   * - figure
     - 6_final
     - ECO before routing (estimate)
     - ECO after routing
   * - SS setup (ps)
     - -49.0
     - +0.9
     - -141.9
   * - SS hold (ps)
     - -4.9
     - +21.9
     - -53.4
   * - FF hold (ps)
     - -14.3
     - +6.5
     - -98.1
   * - worst register clock-pin slew at SS (ps)
     - 110.5
     - 66.1
     - 67.1

The round failed, and its database was not kept. The head registers' new buffer was placed among its registers, 110 um from its source, and had 223 ps of delay once routed, while its 45 fF slowed every register under its parent buffer, which the placement estimate did not show. The detailed route also stopped twice with ``DRT-1231`` (a pin with no access point) on cells that the ECO had not touched, and the third attempt stalled at 1,287 violations after 28 minutes. The stage now stops without writing a database when routing violations remain.

The next round should feed the head buffer from one level higher in the tree and place it by its source, take the rest of the head path from the data side (the output inverter and a buffer, about 15 ps), judge the clock-leaf buffers on extracted figures, and run pin access on every cell before the route. The sign-off figures of the partition are still those of ``6_final``.
