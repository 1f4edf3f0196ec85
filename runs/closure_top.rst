Top closure pass
================

The top was synthesized again, with the four partition reset registers and ``out_credit_ready`` kept apart (``synth-top-3``, 22,285 cells), and taken through the floorplan, with its table banks now a halo pair apart, placement, the clock tree and routing with the flow of commit f5a68b1 (6 threads). Two passes were made: ``route-top-3`` on the first pass's power grid, and ``route-top-4`` on the grid derived in ``ir_top.rst``. Both read the views of the routed partition of ``final-part-3``.

Clock tree
----------

The tree builder meets the partitions by a chain of delay buffers ahead of each register group, from the insertion that it reads from their views. In the first trial of this pass (``cts-top-3a``, views of the first pass's partition) the means of the groups came out far apart at SS:

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - mean late arrival at SS (ps)
   * - partitions (pin plus insertion)
     - 4 partitions
     - 634.6
   * - register tree
     - 3,131
     - 543.3
   * - gated lane, stage and output trees of the cell pipeline
     - 3,202
     - 702.5 to 764.3

Balanced on the mean of all registers (642.6 ps, within 8 ps of the target), the tree left the cell pipeline's launch on the register tree 170 ps before its capture on the gated trees, and the tree stage needed 12,317 hold buffers, 6,996 of them at register data inputs. ``balance_clock_groups`` now balances each group on its own (``FLW-0074 core_clk groups balanced in 15 rounds: 15 delay buffers removed, 0 added``), and every group lies between 619.7 and 643.2 ps against a target of 619.7 ps.

.. list-table::
   :header-rows: 1

   * - run
     - balance
     - SS setup (ps)
     - FF hold (ps)
     - hold buffers
   * - ``route-top-1`` (first pass)
     - tree builder
     - -163.3 (routed)
     - -33.8 (routed)
     - about 10,000 at the tree
   * - ``cts-top-3a``
     - mean of all registers
     - +9.6
     - -9.7
     - 12,317
   * - ``cts-top-3``
     - each group
     - +8.6
     - +8.4
     - 2,607

The mean arrival at the top's ``core_clk`` registers is 628.7 ps at SS (602.1 to 703.4 ps), and ``axi_clk`` meets it at 640.5 ps after 21 buffers at its root.

Routing on the first grid
-------------------------

Global routing (``route-top-3``) left no overflow (18.7% of the M2 to M7 resources) and ended at +6.2 ps of setup at SS and -3.7 ps of hold at FF, with 3,395 hold buffers in all. Detailed routing finished with no violation (``DRT-0199 Number of violations = 0``).

On the extracted parasitics (``reports/6_final_corners.rpt``) setup is met at SS (+15.1 ps), and hold at FF misses by up to 27.8 ps (-596.7 ps in all) on paths from the cell pipeline's input registers on the register tree to its lane registers on the gated trees. The two kinds of tree were balanced at SS on placement parasitics, and the routed clock wires and the FF corner have moved them apart by about 30 ps. These paths are mended by the top's ECO stage.

Routing on the derived grid
---------------------------

``route-top-4`` repeated the floorplan, placement, clock tree and routing with the grid of ``ir_top.rst`` (M8 at a 5.4 um pitch over the partitions' pin rows, and M7 straps of each partition's own by its centre line). The placement's congestion estimate showed 307 overflows on M2 and M6, which the global route of the route stage did not keep (no overflow, 18.8% of the resources, 524,893 um). The tree stage matched the first grid's (2,600 hold buffers, every group within 24 ps of its 619.9 ps target). Global routing ended at -40.3 ps of setup at SS with hold met at both corners, and detailed routing went from 11,408 violations to none in 16 minutes.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - SS setup (ps)
     - FF hold (ps)
     - hold buffers
   * - ``route-top-3``
     - routed, extracted
     - +15.1
     - -27.8 (-596.7 in all)
     - 3,395
   * - ``route-top-4``
     - global route
     - -40.3 (-317.4 in all)
     - +6.2
     - 4,937
   * - ``route-top-4``
     - routed, extracted
     - -13.8 (-82.8 in all)
     - -6.9 (-21.3 in all)
     - 4,937

The setup misses of ``route-top-4`` start at ``epoch[3]_reg``, whose output runs through a chain of placement buffers with slews up to 124 ps to the epoch unit's timer, and the hold misses are the cell pipeline's input-to-lane paths of ``route-top-3`` again, now 7 ps short. Both are left to the top's ECO stage.

ECO stage
---------

The top's ECO stage on ``route-top-4`` mended hold at a margin of 12 ps on the extracted parasitics (410 buffers), buffered three clock leaves with slow far sinks (worst clock-pin slew 42 ps at SS after it) and repaired setup on placement parasitics, but its incremental route stopped each time at the same pin (``DRT-1231 Pin u_xbar.input_data\[1\]\[148\]_reg/D does not have access point``): with the partition's stage as it was, with ``pin_access`` run over the whole block before the route, and with a free site beside every new or resized cell and every changed master counted. The top is handed off from ``6_final``.

Sign-off and flat timing
------------------------

``signoff run signoff/rsq.toml`` on ``route-top-4`` (run ``signoff-top-4``) passes routing (the table banks' spacing violations are gone) and IR drop on the derived grid. Its misses are setup -13.8 ps at SS on 10 endpoints, hold -6.9 ps at FF on 7 endpoints, 15 pins up to 206.5 ps of slew at SS and one clock pin at 74.5 ps at TT (``signoff_rsq.txt``).

Flat timing of both routed netlists (``make check-flat-timing STAGE=6_final``) meets the release loop with 175.3 ps at SS, and fails hold from the partitions' cell registers into ``u_xbar.input_data`` by 78.3 ps at SS and 57.6 ps at FF, which the hierarchical sign-off finds met. The partition's Liberty view gives one clock-to-output arc a pin, taken on the late path: 405.8 to 412.4 ps for ``cell_data[75]`` at SS, where the flat minimum path from the partition's clock pin is 327 ps. The top's hold repair, which reads the views, therefore leaves these paths about 80 ps short. A view written for hold with the early derate, or a hold repair of the boundary against the flat netlist, is the fix; neither was made in this pass.

These flat figures were taken before the boundary nets were stitched, and the 327 ps left out the partition's port nets on both sides of the path. With them (``flat_stitch.rst``) the path from the clock pin of ``u_part2`` to its ``cell_data[75]`` pin takes between 376 and 425 ps, which brackets the view's arc. The same check then fails hold into ``u_xbar.input_data`` by 9.7 ps at SS and 5.7 ps at FF, from ``u_part1/cell_data[121]_reg``, passes the feedthrough paths and the shift mode, and fails setup from ``epoch[3]_reg`` into the partitions by 36.2 ps at SS.
