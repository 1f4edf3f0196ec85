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

Global routing finished with no overflow in about 18 minutes. The repair on the global-route parasitics then found 3,454 hold endpoints, worst -244 ps, at the top's input registers of the partition cell buses (``u_xbar.input_data``), where the clock tree had left only -44.6 ps. The run was stopped after 33 minutes of repair.

Diagnosis
~~~~~~~~~

A scripted global route of ``4_cts.odb`` (6 threads) reported the worst hold path with its clock, once on the placement estimate and once on the global-route parasitics, at FF:

.. list-table::
   :header-rows: 1

   * - figure
     - placement estimate
     - global route, clock on M4 to M7
   * - ``u_part1/core_clk`` arrival (ps)
     - 144.5
     - 135.9
   * - ``u_xbar.input_data[1][216]_reg/CLK`` arrival (ps)
     - 337.0
     - 520.2
   * - load of ``delaybuf_22_core_clk`` (fF)
     - 9.4
     - 31.6
   * - stage delay of ``clkbuf_regs_0_core_clk`` (ps)
     - 21.7
     - 79.8
   * - stage delay of ``clkbuf_1_0_0_core_clk_regs`` (ps)
     - 22.5
     - 80.5
   * - hold slack (ps)
     - +7.2
     - -184.9

The partitions' clock pins kept their arrival, and the top's registers came 183 ps later. The global router took the trunk of the top's register tree round the table banks and the congestion beside them: ``clknet_0_core_clk_regs``, 39 um between its ends, had 123 guide boxes stepping between M4 and M6, and the wire from ``delaybuf_22`` to ``clkbuf_regs_0``, 48 um apart, three times its estimated load. The tree builder had timed every clock wire as a straight run on M5.

A second trial with the top's clock wires on M6 and M7 (``clock_layers M6-M7``, estimate on M6) brought the worst hold at global route to -61 ps at SS and -149 ps at FF, and moved it to P0's link inputs. P0's clock pin stood in the middle of its east edge, in the channel between P0 and P1. Over a partition the top has M7 alone, which runs north and south, so the wire went round P1 along a die channel and up the channel between the two, about 280 um where the tree builder had assumed a straight 114 um: 52 fF, 224 ps of wire delay and 676 ps of slew at the pin.

Fix
~~~

Each partition's clock pin now stands first at the south end of its east edge (``flow/rsq_part/floorplan.tcl``), so that the top reaches P0 and P3 along the south channel in a straight line, and the top's clock wires run on M6 and M7 (``flow/rsq/setup.tcl``). The partition's tree starts from the corner as a result, which added about 40 ps to its insertion delay in a tree-only trial (median register arrival 300 ps against 262 ps at SS, estimated wires).

Clock tree on the routed partition's views
------------------------------------------

A tree-only trial with views written from the partition's clock-tree database met setup and hold after the tree (+18.7 ps and +8.2 ps) and reached global route at -7.7 ps setup and -47.5 ps hold, at the group-table SRAMs' 50 ps hold requirement. The views of the routed partition then gave a different tree. Their clock-tree paths are 280 to 420 ps at SS, against 139 to 236 ps in the clock-tree database's views, whose clock wires were estimated, so the top's ``core_clk`` registers came 683 ps into the tree at SS (``FLW-0044``), against 444 ps in the trial.

.. list-table::
   :header-rows: 1

   * - figure
     - trial, views of ``4_cts``
     - ``cts-top-2``, views of ``6_final``
   * - mean ``core_clk`` register arrival at SS (ps)
     - 443.8
     - 683.4
   * - hold buffers of the tree stage
     - 3,270
     - 10,046
   * - setup / hold after the tree (ps)
     - +18.7 / +8.2
     - -18.0 / +3.5
   * - setup at SS / hold at FF after global route, before repair (ps)
     - -7.7 / -47.5
     - -384.3 / -217.6

Only the root buffers are common to a partition register and a top register, so the 5% derate works on about 640 ps of tree at each end, and hold at FF needed about 50 ps of buffers on most paths between the levels. The 10,046 buffers then crowded the top region, and the global router again took the trunk round it: ``clkbuf_1_0_0_core_clk_regs`` took 93 ps at FF with a 44 fF input wire. The group-table SRAMs hang on register leaves, and with clock wires held to M6 and M7 the wire down to their M4 pins took 140 ps with 318 ps of slew.

The first full pass routes this tree as it stands, with no timing repair after global routing (``flow/rsq/route.tcl``), so that the sign-off run shows every class of violation of the top. The tree needs three changes before the next pass: a buffer of its own beside each SRAM's clock pin, a shorter partition tree (its mean insertion is 350 ps at SS, most of it in the ungated tree from the corner pin), and a top trunk that reaches the partitions' pins in fewer, stronger stages so that more of the path to both levels is common.

First routed pass and its sign-off run
--------------------------------------

``route-top-1`` (commit 889f3ff, 6 threads) routed the top from ``cts-top-2`` with no timing repair after global routing. Global routing had no overflow; detailed routing ended with 4 violations, all M4 spacing where ``rdata[0]`` of the upper SRAM of each table pair meets the SRAM below (``5_route_drc.rpt``), at y = 86.28 um. After extraction the flow read -163.3 ps setup at SS, -38.3 ps hold at SS and -33.8 ps at FF.

The whole ``signoff run signoff/rsq.toml`` on it (excerpt in ``signoff_rsq.txt``) passed 22 checks, the DRC deck, LVS, equivalence, gate-level simulation, coverage, mutants and clocks among them, and failed slack (setup -163 ps at SS on the reset fan-out to ``u_part0``, hold -104 ps at TT on 2,333 endpoints), electrical (5 pins up to 235 ps of slew), routing (the 4 spacing violations), IR (1.86% on VDD at the partitions against 1.5%), structure and crossings (two missing configuration entries, since added and passed in a run of those checks alone) and record; levels stays open while the partition's run is OPEN.

The setup miss is a synthesis result: Yosys merged the four partition reset registers, which hold the same value, into ``out_credit_ready_reg``, and that one register drives the reset pins of all four partitions, up to 280 um apart.

SRAM clock buffers, judged at global route
------------------------------------------

A trial from the same placement and the same partition views (6 threads, the flow of this commit) gave each table SRAM's clock pin a ``BUFx8`` of its own beside the pin, fed from the net above its leaf (``buffer_sram_clocks`` in ``flow/lib/clock.tcl``, ``FLW-0068``), and turned the timing repair after global routing back on. It was stopped after global routing and its repair, about 50 minutes, and not routed in detail.

.. list-table::
   :header-rows: 1

   * - figure at global route
     - ``route-top-1``
     - trial
   * - hold before repair, FF (ps)
     - -217.6 (diagnostic run)
     - -51.0 at ``u_xbar.input_data[1][216]_reg/D``
   * - setup after repair, SS (ps)
     - not repaired (-206.4)
     - -18.4, ``epoch[2]_reg`` to ``u_part3``
   * - hold after repair, SS / FF (ps)
     - not repaired (-28.0 / -33.5)
     - +8.2 / +1.4
   * - hold buffers added at global route
     -
     - 3,546 and 89 mended

The SRAM buffers took the worst hold at global route from -218 to -51 ps, and the repair then met hold at both corners. The flow now builds the top's tree this way and repairs after global routing; the top's routed figures in this landing are still those of ``route-top-1``.
