Partition closure pass
======================

The partition was taken again from its placed database (``place-part``) through the clock tree, global and detailed routing, fill, extraction, the GDS and its three timing views, with the flow of commit f5a68b1 (6 threads). The placed database was kept from the first pass: its placement read the earlier port budgets, which differ from the present ones only on the head report, the cell register and the feedthrough.

.. image:: rsq_part_route.png
   :width: 180

Scan chains in tree order
-------------------------

In the first pass, 7,346 of the partition's 10,147 hold buffers served scan hops. The chains had been stitched by location at placement, so consecutive flops of a chain often sat on different branches of the tree, and each such hop needed a chain of buffers at FF. After the tree the chains are now stitched again in the order of a depth-first walk of the tree (``FLW-0326 5363 of 6091 scan hops join two flops on one clock leaf; 24 buffers of the old links removed``), and only the 728 hops between two leaves take the scan hop margin.

The first try removed the unloaded buffers of the old links through ``odb`` and then through the timer's network; both times the next ``repair_design`` crashed in ``dbNetwork::findFlatDbNet``. The buffers are now removed by ``remove_buffers``, and the run went through.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - SS setup (ps)
     - FF hold (ps)
     - hold buffers
     - utilization
   * - ``cts-part-2`` (first pass)
     - clock tree
     - -11.6
     - -7.8
     - about 6,900
     - 63.0%
   * - ``cts-part-3``
     - clock tree
     - +10.2
     - +8.7
     - 3,501
     - 59.3%
   * - ``final-part-2`` (first pass)
     - routed
     - -5.5
     - -19.8
     - 10,147
     - 65.2%
   * - ``final-part-3``
     - routed
     - +4.6
     - -10.3
     - 4,073
     - 60.0%

The hold buffers of ``final-part-3`` by endpoint (``reports/6_final_hold_buffers.rpt``): 1,405 in other logic, 1,118 at register data inputs, 993 on scan hops, 554 at SRAM inputs and 3 shared. At the tree, the mender had left 40 SRAM write-data inputs at up to -7.4 ps at FF, since it took only register inputs; it now takes SRAM inputs as well.

Clock tree
----------

The mean late arrival at the registers at SS was 348.8 ps after the tree and 364.4 ps routed (332.6 to 455.5 ps), within the plan's 360 ps at the tree and 4 ps over it routed. The insertion written with the routed views is 320.4 ps at SS, 245.9 ps at TT and 202.6 ps at FF from the clock pin, without the pin's driver.

Routing
-------

Global routing left no overflow (38% of the M2 to M6 resources, 424,323 um). Its repair added one hold buffer and 13 on scan hops between leaves. The detailed route went from 11,355 violations after the first iteration to none in 17 minutes (``DRT-0199 Number of violations = 0``).

Sign-off
--------

``signoff run signoff/rsq_part.toml -j 6`` on ``final-part-3`` (run ``signoff-part-3``) passed 24 checks and ended FAIL:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - sdc
     - output budgets 0.941 and 0.991 ns against 0.991 and 1.041 ns
     - the sign-off configuration still held the budgets before the re-split; it now holds the present ones
   * - slack
     - setup -0.4 ps at SS on one endpoint (``grant_link[1]`` to ``pop_reg``), hold -10.3 ps at FF on one scan hop
     - the scan hop crosses two gated words, one of whose tree buffers takes 80 ps at FF; the setup path lost its margin to routing
   * - clocks
     - port skew up to 79.9 ps against 58.8 ps on 13 port registers at SS, clock-pin slew 143.9 ps at TT on 3 registers
     - the tree builder does not know which registers meet ports, and a few leaves reach registers far from their buffer
   * - electrical
     - 24 pins over 200 ps at SS, worst 531 ps at the output buffer of ``scan_out[2]``
     - the chain cut of the tree walk leaves the last flop of a chain far from its port, and the net was not repaired before routing
   * - record
     - no ``runs/signoff.csv`` yet
     -

These are the last few violations, which the ECO stage is for (below).
