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

Second and third rounds
=======================

Both rounds ran ``make eco-rsq_part``'s ECO stage (``flow/rsq_part/eco.tcl``, 4 threads) on ``final-part-2``, the partition routed with the clock pin at the corner, the buffers moved to their pins and the hold mender (commit 889f3ff). They take the extracted parasitics as they start, put a buffer among clock pins over 45 ps of slew at SS (14 buffers on 9 nets), move the 16 port registers more than 45 ps after the mean clock arrival one buffer up the tree, mend hold one buffer at a time on the extracted parasitics, and repair slew and setup on placement parasitics. Routing only the changed nets had stopped twice on ``DRT-1231`` in the first round, so both rounds take up every other signal wire and route the whole partition again from the global routes; the second took up the clock wires too, the third kept them.

.. list-table::
   :header-rows: 1

   * - figure
     - ``final-part-2``
     - round 2, before routing
     - round 2, routed
     - round 3, before routing
     - round 3, routed
   * - SS setup (ps)
     - -2.0
     - -3.3
     - +1.3
     - -3.3
     - +0.3
   * - SS hold (ps)
     - +0.5
     - +15.6
     - -15.1
     - +15.6
     - -3.9
   * - FF hold (ps)
     - -19.8
     - -2.0
     - -60.7
     - -2.0
     - -38.1
   * - hold buffers added
     -
     - 212 at 8 ps
     -
     - 434 at 12 ps
     -
   * - routing violations
     - 0
     -
     - 0
     -
     - 0

Both rounds routed clean, in about 15 minutes of detailed routing each, but lost hold in the new route: every data wire came back with another length, and the scan hops, which have almost no wire, moved by up to 40 ps at FF. In the second round the clock tree's wires changed as well, which cost another 20 ps. Neither database is better than ``final-part-2``, so the partition is handed off from ``6_final`` and the stage's output is not used. With the first round, three ways of routing the change have now been tried: the changed nets only (stopped on pin access), every wire, and every wire but the clock's. The next attempt should route only the changed nets again and clear the access points of their neighbours' pins, which the first round did not, and mend hold after routing on the final extraction.
