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

ECO stage
---------

The ECO stage (``flow/lib/eco_stage.tcl``) reads ``6_final`` with its extracted parasitics, moves the port registers that lie more than 45 ps after the mean arrival one buffer up the tree (13 registers, up to 79.8 ps late), adds a clock buffer among far sinks of slow leaves, mends hold at a margin of 12 ps on the extracted parasitics (62 buffers), repairs slew and setup on placement parasitics, and then routes only the nets that changed and those of the cells around each changed cell. The first pass of the stage rerouted every signal wire instead, and lost up to 40 ps of hold in the new wires (``eco_part.rst``). The incremental route took five tries in this pass:

.. list-table::
   :header-rows: 1

   * - try
     - nets rerouted
     - result
   * - changed nets and the abutting cells of the same row
     - 1,581
     - ``DRT-1231 Pin g_link\[2\].u_queue.buffer_cell\[198\]_reg/SE does not have access point``; a second route of that cell's nets in the same session stayed at 354 violations
   * - cells within 2 um in the row and in the rows above and below
     - 7,002
     - ``DRT-1231`` at ``buffer_cell[149]_reg/D``; the second route stayed at 1,212 violations
   * - as above, one free site beside each new or resized cell
     - 7,022
     - routed clean (``DRT-0199 Number of violations = 0``), but the neighbours' clock nets were rerouted too, and hold on the extracted parasitics went to -37.7 ps at FF and -13.8 ps at SS, with 12 clock pins over 60 ps at SS
   * - as above, every changed master counted, the neighbours' clock nets kept
     - 6,749
     - routed clean; hold on the extracted parasitics -25.8 ps at FF (-61.7 ps in all) and +3.2 ps at SS, setup +18.0 ps, 14 clock pins over 60 ps at SS
   * - as above, with no clock buffer among far sinks
     - 6,422
     - ``DRT-1231`` at ``buffer_cell[149]_reg/D`` again, 1,048 violations left

The third and fourth tries route, but each loses hold at FF where ``6_final`` misses it by 10.3 ps on one hop: the port registers moved up the tree and the new clock buffers change the arrival at their leaves after hold was mended. None of the five tries beats ``6_final``, so the partition is handed off from ``6_final``. Mending hold after the clock edits, on parasitics that include them, is the next step for this stage; it was not run.

With ``6_final`` handed off, the sign-off run ``signoff-part-4`` (configuration with the present budgets, ``--record``) passes sdc and writes ``runs/signoff.csv``; slack, clocks and electrical stay as listed above (``signoff_rsq_part.txt``). Scan shift passes on ``6_final`` (``SCAN-SHIFT PASS rsq_part: 8 chains of up to 763 flops``).
