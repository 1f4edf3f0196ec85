Boundary nets in flat timing
============================

``check-flat-timing`` links the netlists of ``rsq`` and four copies of ``rsq_part``, reads the partition's SPEF once for each instance with ``read_spef -path``, and then the top's SPEF. Every net that crosses a partition pin is split between the two files: the top's SPEF holds the wire from the top's driver or loads to the pin, and the partition's SPEF holds the port net from the pin to the partition's cells. OpenSTA 3.1.0 files a partition port net under the top net outside the pin, and the top's read then replaces that net's network with its own, which ends at the pin. None of the partition's loads is in that network, and on five of the six nets probed ``report_net`` gave no wire capacitance at all, so the delay calculator used pin capacitance alone. ``report_parasitic_annotation`` of the flat design gave ``Found 5636 partially unannotated drivers``, which is every top net on a partition pin. The clock into ``u_part2`` read, at SS:

.. code-block:: text

    1.74   11.08   21.44  256.20 ^ delaybuf_5_core_clk/Y (BUFx12_ASAP7_75t_L)
           11.08    0.00  256.20 ^ u_part2/clkbuf_0_core_clk/A (BUFx12_ASAP7_75t_L)

The partition's own SPEF gives its ``core_clk`` port net 19.2 fF and the top's SPEF gives the top's part 1.1 fF. The cell bus net from ``u_part2/output4799`` to ``u_xbar.input_data[2][75]_reg`` (``bus_data[1099]``) carried 0.46 fF of pin capacitance and no wire, against 23.3 fF in the two files.

Fix
---

``check/spef_stitch.py`` reads both SPEF files and writes the boundary nets alone, in flat names. Each net is the top's network joined at the partition pin to the port net of every partition instance it reaches, with the partition's cells and internal nodes under the instance path. The pin becomes an internal node of the top net. ``check/flat_timing.tcl`` reads this file after the two levels' files, so its networks replace the split ones, and prints the number of stitched nets in its log and at the head of ``paths.rpt``. The stitch runs in ``flat_views`` for routed and placed stages alike, since the estimated SPEF files of a placed stage are split in the same way. A missing stitched file fails the check, and the stitcher fails on a top net that reaches a partition pin with no net behind it.

On ``6_final`` the stitch joined 5,636 top nets to 6,666 partition port nets in 9 s. It lists 1,030 partition ports without a top net, the feedthrough outputs ``thru_out_*`` of ``u_part0`` and ``u_part3``, which the top leaves open. After the stitched read, ``report_parasitic_annotation`` found no partially unannotated driver. The same clock stage now reads:

.. code-block:: text

   22.10   32.86   24.57  259.33 ^ delaybuf_5_core_clk/Y (BUFx12_ASAP7_75t_L)
           93.13   26.80  286.13 ^ u_part2/clkbuf_0_core_clk/A (BUFx12_ASAP7_75t_L)

The wire capacitance that ``report_net`` gives for a stitched net equals the sum of the two files' totals:

.. list-table::
   :header-rows: 1

   * - top net
     - partition pins
     - top SPEF (fF)
     - partition SPEF (fF)
     - flat, stitched (fF)
   * - ``delaynet_5_core_clk``
     - ``u_part2/core_clk``
     - 1.119
     - 19.242
     - 20.361
   * - ``bus_data[1099]``
     - ``u_part2/cell_data[75]``
     - 22.806
     - 0.497
     - 23.302
   * - ``_08986_``
     - ``u_part2/grant_valid``
     - 4.788
     - 0.465
     - 5.253
   * - ``head_valid[8]``
     - ``u_part2/head_valid[0]``
     - 0.858
     - 0.173
     - 1.031
   * - ``outer_west_data[0]``
     - ``u_part0/cell_data[0]``, ``u_part1/thru_in_data[0]``
     - 0.870
     - 0.878 + 2.064
     - 3.811

Reading the top's SPEF first and the partition's after it joins the same networks inside OpenSTA, except for the coupling capacitance on the partition's port node, which that order drops (0.007 to 0.041 fF on the nets above). The hold path from ``u_part2/cell_data[75]_reg`` to ``u_xbar.input_data[2][75]_reg`` then differs from the stitched result by 0.08 ps, and the worst hold path through ``u_part1/thru_in_data[131]`` by 0.3 ps. The check keeps the stitched file, because it does not depend on the order in which the tool files hierarchical parasitics.

Results
-------

``make check-flat-timing STAGE=6_final`` on ``final-part-3`` and ``route-top-4``, 3 threads, before and after the stitch. Slack in ps, worst path of each group:

.. list-table::
   :header-rows: 1

   * - group
     - check
     - before SS
     - after SS
     - before FF
     - after FF
   * - release loop
     - setup
     - 175.3
     - 144.0
     - 589.1
     - 543.5
   * - top to partitions (``epoch[3]_reg`` into ``u_part0``)
     - setup
     - -29.4
     - -36.2
     - 439.1
     - 475.7
   * - partitions to top (cell registers to ``u_xbar.input_data``)
     - hold
     - -78.3
     - -9.7
     - -57.6
     - -5.7
   * - feedthrough P0 to P1
     - hold
     - -35.6
     - 56.5
     - -36.2
     - 38.3
   * - feedthrough P3 to P2
     - hold
     - -24.5
     - 69.2
     - -29.2
     - 45.7
   * - top to partitions
     - hold
     - 136.5
     - 110.3
     - 47.6
     - 25.4
   * - partitions to top, shift mode
     - hold
     - -48.5
     - 14.5
     - -25.9
     - 24.4

The functional mode fails 3 of 28 group checks after the stitch, against 7 before, and the shift mode passes all 28, against 2 failures before. The launch clock of ``u_part2``'s cell registers arrives 48 ps later than before, because the partition's clock port net is now timed, and the cell bus from ``u_part2`` carries its 22.8 ps of top wire. The hold that remains is on the inner partitions' short outputs: ``u_part1/cell_data[121]_reg`` reaches ``u_xbar.input_data[1][121]_reg`` through 0.5 ps of wire, at 649.6 ps against a required 659.4 ps at SS. Setup from ``epoch[3]_reg`` lost 6.8 ps: the epoch port net adds 60 ps to the first buffer inside ``u_part0`` (``hold9221``, 42.6 to 102.9 ps), and the capture clock of ``u_part0`` arrives 54 ps later.

At placement (``STAGE=3_place`` on the build's ``3_place`` databases, estimated parasitics, ideal clocks) the stitch joined 5,633 top nets and every group check still passes. The release loop goes from 239.1 to 226.0 ps of setup slack at SS, setup into the partitions from 25.7 to 20.8 ps, and hold on the feedthroughs from 164.1 to 191.9 ps at SS.

A run of both modes at ``6_final`` took 6 min 28 s before the stitch and 6 min 54 s to 7 min 50 s after it, of which the stitch takes under 10 s. At ``3_place`` it took 2 min 47 s before and 3 min 14 s after, with the views. ``check-flat-timing-bad`` took 4 min 56 s. ``check-flat-timing-bad`` also gives the stitcher a partition SPEF without the net of ``core_clk``, and the stitcher stops with ``SPEF-STITCH FAIL: 4 partition pins on a top net have no partition net behind them``.

Limits
------

OpenSTA adds a coupling capacitor to ground only on a node whose own net is the one being read, and a partition cell pin belongs to the partition's net. The stitcher therefore writes the 1,340 coupling capacitors whose only node on the net is a partition cell pin as ground capacitance, which is what the default read does with them. A read with ``-keep_capacitive_coupling`` would lose their coupling. Coordinates of partition pins are dropped, a partition net that joins two ports is rejected, and the open ``thru_out_*`` ports of the outer partitions keep the annotation of the per-instance read. Only the slow SPEF is stitched, since the fast one holds the same parasitics.
