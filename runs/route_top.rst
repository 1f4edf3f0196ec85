Top clock tree and global route
===============================

``make final-rsq`` ran with the routed partition's views (6 threads, commit afbff69) and was stopped in the repair after global routing. The top has no detailed route, GDS or sign-off run yet.

Floorplan
---------

The table banks first stood as two full-height columns back to back in the middle of the top region. The placement estimate then overflowed 39,254 times, all horizontally and 98% of it over the two columns, because the banks block M1 to M4 and the crossbar bits that change lane could cross only on M6, about 1,400 usable tracks for over 2,000 bits. Banks on the south edge freed the middle (424 overflows in a trial) but blocked the south channel at P2 (1,135 at global route). The committed floorplan puts the banks in four columns of two at mid-height, which placed at +93.1 ps with 595 overflows in the estimate, all on three reset and repeater nets, and routed globally with none.

The smaller partition of ``SKID_BEATS`` 2 made the outline 3.31:1, so the top region was narrowed from 120 to 115 um, which the 1,157 lane and credit pins still fit at 0.096 um. The die is 565.056 x 172.53 um, 3.28:1.

Clock tree
----------

The tree reached the four partition clock pins at their views' insertion delays (218 to 295 ps at SS) and put the top's ``core_clk`` registers 531 to 539 ps into the tree, about twice the 250 ps that design review R11 assumed, because the clock pins of P0 and P3 are reached through the channels beside the inner copies. The ``axi_clk`` root arrived at 99 to 125 ps and took 17 to 18 ``BUFx4_ASAP7_75t_L`` to reach the ``core_clk`` registers' mean arrival (``FLW-0044``). After the tree, with estimated wires:

.. list-table::
   :header-rows: 1

   * - corner
     - setup (ps)
     - hold (ps)
     - hold TNS (ps)
   * - SS
     - +12.4
     - -25.3
     -
   * - FF
     -
     - -44.6
     - -2,864

The hold repair inserted 3,816 buffers and stopped short (``RSZ-0064``).

Global route
------------

Global routing finished with no overflow in about 18 minutes. The repair on the global-route parasitics then found 3,454 hold endpoints, worst -244 ps, at the top's input registers of the partition cell buses (``u_xbar.input_data``), where the clock tree had left only -44.6 ps. The run was stopped after 33 minutes of repair. The cause is not yet found. The first suspect is the early drive of the partition clock pins, which puts the partitions' cell registers ahead of the top's input registers by more than the short bus delay.
