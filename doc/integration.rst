RSQ integration notes
=====================

RSQ is delivered as one hard block, ``rsq``, of 565.056 x 172.53 um. It contains four copies of the hardened partition ``rsq_part`` and eight group-table SRAMs, and is routed on M1 to M7 with its power grid on M8 and M9. The ports and registers are specified in ``interface.rst`` and the structure in ``plan.rst``. These notes give what the chip must provide at the block's pins and what the hand-off views contain.

Both levels are signed off: ``signoff`` gives SIGNOFF PASS for ``rsq_part`` and for ``rsq`` (levels included), and the project's own checks pass, on the build of ``clean-7``, one ``make signoff`` from a clean checkout of commit 55d0329 (``runs/closure_6.rst``), which is release 2.1 (``runs/release_2_1.rst``: ``signoff --release`` passes at both levels). Its partition is that of release 2.0 (``clean-6``) byte for byte, so figures of the partition that name ``clean-6`` hold for it. The views and every figure below come from that build unless a figure names another run. Figures that rest on a partition abstract or on the typical-only SRAM views are marked as estimates. The points that the chip team should weigh are listed at the end of these notes.

The RTL of release 2.1 has two faults of the link timeout that commit 08c2e8c mends (``design_review.rst``, C6 and C7): a good data cell of the epoch judged in the cycle in which its link is forced can be left in the queue when the epoch advances, which stops that link, and a ``LINK_TIMEOUT`` below 5 counts two to six ``LINK_TIMEOUT_EVENTS`` for one forced link. No setting avoids the first fault on release 2.1, and its event count is exact only at a ``LINK_TIMEOUT`` of 5 or more. Build ``b12`` of the mended RTL passes sign-off at both levels (``rec-part-12`` and ``rec-top-12``, SIGNOFF PASS) and every project check but one: flat timing misses hold at FF by 1.4 ps from the die input ``link_data[256]`` into ``u_part1``, so until it is mended that input needs 1.4 ps more minimum delay outside RSQ than the functional SDC's budget of 0 ps (``signoff/pending``, ``runs/closure_12.rst``). Its views (``make views`` on ``b12``) are those of the mended RTL, but no release has been cut from them: ``signoff --release`` has not run on ``b12``, and the figures below are those of ``clean-7`` unless ``b12`` is named.

Views
-----

``make views`` writes the views of both levels into ``build/views/rsq`` and ``build/views/rsq_part``, from the hand-off database ``7_eco`` of each level (the routed database after the scripted ECO stage, extracted again), and ``make check-views`` reads them back as integration does (``runs/views.rst``). Each folder also holds ``SHA256SUMS``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - corners
   * - ``<level>.gds``
     - layout, with the kit's standard-cell layouts merged and, at the top, the partition's own GDS
     -
   * - ``<level>.lef``
     - abstract: size, pins, supply pins, and obstructions on each layer the block uses
     -
   * - ``<level>_ss.lib``, ``<level>_tt.lib``, ``<level>_ff.lib``
     - timing model of the block from its extracted parasitics, with the clock insertion as ``min_clock_tree_path`` and ``max_clock_tree_path``
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
   * - ``<level>.v``
     - routed netlist, with fill, tap and decap cells
     -
   * - ``<level>_ss.spef``, ``<level>_ff.spef``
     - extracted parasitics
     - slow and fast extraction
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - constraints of the functional and scan shift modes
     -

Each Liberty file is written in an OpenROAD session with its corner alone, because with several corners loaded the fast view took the slow clock-to-output. The timing views are written without the SDC's driving cells, so that the driver of the clock port is not counted into every arc. The partition's views in ``build/views/rsq_part`` are byte for byte the abstracts that the top was placed, routed and timed with.

The ASAP7 platform has one set of extraction rules, so the slow and fast SPEF files hold the same parasitics, and the typical Liberty view is timed on the slow extraction. There is no separate typical SPEF.

Integration tools must note four properties of the views:

- The Liberty files give ``VDD`` and ``VSS`` as plain input pins, not as ``pg_pin`` groups, because OpenROAD's ``write_timing_model`` writes no supply groups. They must be tied to the supply nets, not treated as signals.
- The SRAMs (``fakeram_256x128`` in each partition, ``fakeram_256x64`` at the top) have no layout in the kit, so they are empty cells in both GDS files. The chip's SRAM layouts must be merged in their place before DRC and LVS of the chip.
- The SDC files source the sign-off tool's procedures (``/opt/signoff/sdc.tcl``), which set every port budget from the mean clock arrival at the block's registers (``-reference_pin``). A tool without that file must set the budgets itself, from the mean arrivals given under Clocks.
- Each Liberty arc holds the block's late figure without derate: OpenSTA's ``write_timing_model`` takes no derate and times every arc with the larger end of each cell pin's capacitance range. A chip's early derate on the view therefore reads hold from the block's outputs better than the flat netlist gives it. RSQ's own top derates its partition views early by 0.88 in place of 0.95 for that reason (``plan.rst``, Partition views at the top). The chip should give ``rsq``'s views the same: at ``rsq``'s outputs the smallest ratio of the early derated arrival to the view's figure is 0.8996 at SS and 0.9007 at FF (``scan_out``, whose paths run through a partition), and 0.92 or more on the lane outputs (``check/view_derate.tcl`` on ``clean-7``; 0.8995 and 0.9008 on ``clean-6``). The setup and hold checks at the inputs carry no derate of the block's own clock tree either.

Pins
----

Every signal pin is on the north or the south edge, 0.24 um deep from the die edge and as wide as its layer's wire. Pins on two layers alternate between them, starting with M5, so each layer carries every second pin at twice the step given. Positions are the pin centres from the west edge of the die, in the abstract of ``clean-6``, which ``clean-7`` wrote again byte for byte, and whose first and last pin of each group lie where release 1.0's table gave them. They are set by ``flow/rsq/floorplan.tcl`` from the partition outlines, which the flow sizes from the synthesized netlist, so they move only if the partition's size changes.

.. list-table:: North edge, west to east
   :header-rows: 1

   * - pins, in order
     - from (um)
     - to (um)
     - layer
     - step (um)
   * - links 0 to 3, each as ``link_sop[k]``, ``link_valid[k]``, ``link_data[64k]`` to ``link_data[64k+63]`` (over P0)
     - 10.812
     - 110.124
     - M5
     - 0.378
   * - links 4 to 7, in the same order (over P1)
     - 123.132
     - 222.444
     - M5
     - 0.378
   * - lane 0: ``out_valid[0]``, ``out_cell[0]`` to ``out_cell[511]``, ``out_bitmap[0]`` to ``out_bitmap[63]``
     - 226.668
     - 282.348
     - M5, M7
     - 0.097
   * - lane 1: ``out_valid[1]``, ``out_cell[512]`` to ``out_cell[1023]``, ``out_bitmap[64]`` to ``out_bitmap[127]``
     - 282.448
     - 338.128
     - M7, M5
     - 0.097
   * - ``out_credit[0]``, ``out_credit[1]``, ``out_credit_ready``
     - 338.220
     - 338.412
     - M5, M7, M5
     - 0.097
   * - links 8 to 11, in the same order (over P2)
     - 342.636
     - 441.948
     - M5
     - 0.378
   * - links 12 to 15, in the same order (over P3)
     - 454.956
     - 554.268
     - M5
     - 0.378

.. list-table:: South edge, west to east
   :header-rows: 1

   * - pins, in order
     - from (um)
     - to (um)
     - layer
     - step (um)
   * - ``scan_in[0]`` to ``scan_in[40]``, ``scan_out[0]`` to ``scan_out[40]``, ``scan_en``
     - 226.908
     - 272.508
     - M5, M7
     - 0.556
   * - ``core_clk`` (M7), ``axi_clk`` (M5), ``core_rst_n`` (M7), ``axi_rst_n`` (M5)
     - 273.104
     - 274.764
     - M7, M5
     - 0.556
   * - ``s_axi_*`` in alphabetical order: ``araddr``, ``arready``, ``arvalid``, ``awaddr``, ``awready``, ``awvalid``, ``bready``, ``bresp``, ``bvalid``, ``rdata``, ``rready``, ``rresp``, ``rvalid``, ``wdata``, ``wready``, ``wstrb``, ``wvalid``, bits from 0
     - 275.280
     - 338.172
     - M7, M5
     - 0.556

The steps are those of the routing tracks nearest an even spread, so single steps differ from the mean by up to one track. The link pins over P2 and P3 keep the link order of the PCS, and the bits cross to the mirrored partitions inside the block. The east and west edges have no pins.

Supply pins
~~~~~~~~~~~

``VDD`` and ``VSS`` each have 26 pins on M9, 1.6 um wide and 170.388 um long, running north and south over the whole die at a step of 21.6 um. The first ``VSS`` pin is centred at x = 5.08 um and the first ``VDD`` pin at x = 7.48 um, each pair 2.4 um apart. The chip's grid must connect to every M9 pin from above, because the block's static drop was analysed with all 52 pins fed.

Clocks
------

``core_clk`` runs at 850 MHz (1.176 ns). ``axi_clk`` runs at 425 MHz and must be made from ``core_clk`` by a divide-by-two outside RSQ, with its rising edges on every second rising edge of ``core_clk``. Both SDC files declare the two clocks on their own ports with their rising edges at time 0, and every crossing between them is timed as an ordinary single-cycle path with no synchronizer. The phase of ``axi_clk`` is therefore part of the timing contract: the rising edges of the two clocks must reach RSQ's pins at the same time, and any skew between the two pins is taken directly from the 8 ps of hold uncertainty between the domains. Inside RSQ the ``axi_clk`` root is buffered so that its mean arrival matches that of the ``core_clk`` registers.

Each clock has an insertion delay inside RSQ. The port budgets count from the mean arrival of the clock at the block's registers, so the chip's clock tree must reach each RSQ clock pin earlier, by that mean arrival, than it reaches the PCS and traffic manager flops at the other end of the ports. The mean arrivals at the registers of the routed top (``clean-7``, ``reports/7_eco_clock_arrivals.rpt``, on the hand-off database ``7_eco`` with its extracted parasitics) are:

.. list-table::
   :header-rows: 1

   * - clock
     - late at SS (ps)
     - early at FF (ps)
   * - ``core_clk``
     - 649.5 (603.0 to 703.7)
     - 341.8 (319.7 to 376.1)
   * - ``axi_clk``
     - 632.4 (628.3 to 635.6)
     - 326.2 (322.7 to 328.5)

The mean counts the top's own registers, and the top's register groups are balanced against the partitions' registers (``plan.rst``, Clock distribution). This report is taken in a session with both corners loaded. The sign-off run, one corner a session, measures the mean arrival from which the SDC counts the port budgets as 611.6 ps at SS, 452.7 ps at TT and 363.9 ps at FF for ``core_clk``, and 596.2, 439.7 and 346.5 ps for ``axi_clk`` (``report.json`` of ``signoff run signoff/rsq.toml``, ``clock_arrival_*``). Inside a partition the registers lie 331.9 ps after its clock pin at SS, 256.9 ps at TT and 213.1 ps at FF on average (``clean-6`` and ``clean-7``, written with each view as ``rsq_part_*.insertion``); at the top these figures rest on the partition's abstract and are estimates.

The clock source must give both clocks a slew within the 200 ps design rule at the pins, and the 35 ps of setup and 8 ps of hold uncertainty of the SDC must cover the source's jitter and the chip's skew to RSQ.

In the scan shift mode both clocks run at 200 MHz (5 ns) from the tester with ``scan_en`` at 1, and ``axi_clk`` need not be divided. The shift SDC declares the two clocks apart with their rising edges together.

Resets
------

``core_rst_n`` and ``axi_rst_n`` are active low and may assert asynchronously. Each passes a two-flop synchronizer in its own domain, so it takes effect two or three cycles of its clock after the pin falls, and ends two or three cycles after the pin rises. Each must be held for at least four cycles of its clock, with that clock running. The wire from each pin to its synchronizer is bounded by one period of its clock (1,176 ps and 2,352 ps) and has no hold requirement. Neither reset is part of a scan chain.

.. list-table::
   :header-rows: 1

   * - case
     - behaviour
   * - ``core_rst_n`` alone
     - Link beats are ignored, ``out_valid`` and ``out_credit_ready`` are low and credits are not counted. Accesses to core-domain registers wait with their ready low, and one already accepted ends SLVERR. The ``axi_clk`` registers keep their values and answer as usual. At the end the queues are empty, the credits zero, the counters and sticky bits zero, and the epoch and every link version equal to ``START_VERSION``. The group table keeps its contents. The partitions leave reset one cycle after the top, and the epoch does not advance in the first seven cycles.
   * - ``axi_rst_n`` alone
     - No AXI4-Lite handshake: every ready and valid output is low. A core-domain access not yet carried out is cancelled. The core domain runs on with the default configuration, ``START_VERSION`` 0 and ``LINK_TIMEOUT`` 1024, and traffic continues.
   * - both together
     - All state is reset as above. Because the epoch is loaded from ``START_VERSION`` for as long as ``core_rst_n`` is asserted, the chip should release ``axi_rst_n`` first, write ``START_VERSION`` and ``LINK_TIMEOUT`` (the ``axi_clk`` registers accept accesses during a core reset), and then release ``core_rst_n``. If both are released together, RSQ starts at version 0.

An access accepted in the first cycle after either reset ends is carried out normally. Software should write ``START_VERSION`` with the fabric's current epoch before it releases a core reset that was asserted while traffic was running, so that RSQ restarts at the fabric's version.

Traffic manager and credits
---------------------------

``out_credit_ready`` is low while the core domain is in reset and rises at the first ``core_clk`` edge after the synchronized reset ends, three or four cycles after ``core_rst_n`` rises at the pin. A pulse on ``out_credit[l]`` is counted in every cycle in which ``out_credit_ready`` is high at the pin, and ignored while it is low. After it rises, the traffic manager advertises each free buffer of lane ``l`` with one pulse, and one more each time it frees a buffer. A lane counts up to 63 credits, so the traffic manager must not advertise more than 63 buffers a lane. A pulse that would pass 63 is lost and sets ``CREDIT_ERROR``. About ten buffers a lane sustain one cell a cycle on that lane. A core reset returns the counters to zero and drops ``out_credit_ready``, so the traffic manager must then advertise its free buffers again.

Fabric
------

The fabric must keep at most two versions live. It must not start version ``E+2`` on any link before every link has carried a cell of ``E+1`` and RSQ has released the last cell of ``E``. ``EPOCH`` shows the current epoch. Cells that break this rule are dropped and counted in ``VERSION_WINDOW``.

Port budgets
------------

The budgets are those of the functional SDC. Each is a delay outside RSQ, counted from the mean clock arrival at the block's registers, and every minimum delay is 0 ps. In the shift mode the scan ports carry 1,500 ps and every other port keeps its functional budget. The functional scan budget is 200 ps (``clean-5`` and later); release 1.0's SDC views carried 500 ps, which did not fit the partition's 500 ps with the top's route to it (``plan.rst``, Partition port budgets). The driving cells and loads stand for the neighbour at the other end of a short wire, and the chip's wire and repeaters must fit in the budget.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - direction
     - maximum delay outside (ps)
     - driver or load
   * - ``link_data``, ``link_valid``, ``link_sop``
     - ``core_clk``
     - in
     - 470
     - ``BUFx4_ASAP7_75t_R``
   * - ``out_credit``
     - ``core_clk``
     - in
     - 590
     - ``BUFx4_ASAP7_75t_R``
   * - ``out_cell``, ``out_bitmap``, ``out_valid``, ``out_credit_ready``
     - ``core_clk``
     - out
     - 590
     - 4 fF
   * - ``s_axi_*`` inputs
     - ``axi_clk``
     - in
     - 1,300
     - ``BUFx4_ASAP7_75t_R``
   * - ``s_axi_*`` outputs
     - ``axi_clk``
     - out
     - 1,300
     - 6 fF
   * - ``scan_in[0]`` to ``scan_in[39]``, ``scan_out[0]`` to ``scan_out[39]``
     - ``core_clk``
     - in, out
     - 200 (functional), 1,500 (shift)
     - ``BUFx4_ASAP7_75t_R``, 4 fF
   * - ``scan_in[40]``, ``scan_out[40]``
     - ``axi_clk``
     - in, out
     - 200 (functional), 1,500 (shift)
     - ``BUFx4_ASAP7_75t_R``, 4 fF
   * - ``core_rst_n``, ``axi_rst_n``
     - asynchronous
     - in
     - 1,176 and 2,352 from the pin to the synchronizer
     - ``BUFx4_ASAP7_75t_R``
   * - ``scan_en``
     - static
     - in
     - held at 0 (functional) or 1 (shift), not timed
     - ``BUFx4_ASAP7_75t_R``

Every output is driven from a register.

Power
-----

RSQ has one supply, ``VDD``, and ground, ``VSS``. The specification's static drop limit of 3% a rail is shared between the levels, because their drops add: 1.5% inside the partitions and 1.5% at the top, measured from the top's M9 pins. The chip's grid up to those pins is outside this budget. Power and drop are taken at TT (0.70 V) on the bench's sustained workload at 850 MHz, from an activity simulation without cell delays, so glitch power is left out.

.. list-table::
   :header-rows: 1

   * - part
     - power (mW)
     - current at 0.70 V (mA)
     - drop on VDD
     - drop on VSS
     - run
   * - one ``rsq_part``
     - 38.76, of which 26.69 in its four SRAMs
     - 55.4
     - 0.61% (4.24 mV)
     - 0.62% (4.31 mV)
     - ``clean-7``
   * - ``rsq`` without the partitions
     - 57.2
     - 81.8
     - 0.86% (6.03 mV at a clock buffer of the top's register tree)
     - 0.68% (4.73 mV)
     - ``clean-7``
   * - all of RSQ
     - 212.3
     - 303.2
     -
     -
     - ``clean-7``

Every figure in this table is an estimate, because the SRAM views are typical only. The SRAMs draw 6.67 mW per 256x128 and 4.43 mW per 256x64 in this run, above the 4 mW and 2 mW that the specification assumes. Both levels meet their 1.5% share. The partition's figures are those of ``clean-6`` and ``clean-7``, whose partition results are the same; the runs are described in ``runs/closure_5.rst`` and ``runs/closure_6.rst``.

SRAM models
-----------

.. list-table::
   :header-rows: 1

   * - macro
     - level
     - copies
     - views used
   * - ``fakeram_256x128``
     - ``rsq_part``
     - 4 a partition, 16 in all
     - kit LEF and Liberty, typical corner only (0.7 V, 25 C), no layout
   * - ``fakeram_256x64``
     - ``rsq``
     - 8
     - kit LEF and Liberty, typical corner only (0.7 V, 25 C), no layout

The kit gives one typical Liberty file for each SRAM, and the flow reads it at every corner. To cover the missing corners the SDC derates the SRAM cells by 10% in place of 5% (early 0.90, late 1.10, and 1.10 on their checks). The project's simulation models (``tb/fakeram_256x128.v``, ``tb/fakeram_256x64.v``) replace the word on a write and hold ``rd_out`` while ``ce_in`` is low, which the kit's model does not.

The following rest on the typical-only views and are estimates: every setup and hold figure of a path through an SRAM at SS and FF, the partition's Liberty arcs that pass through its SRAMs, the power and the static drop of both levels, and the hold of the SRAM inputs at FF. The chip's real SRAMs must be checked against these derated views before the block is accepted.

Open items
----------

Nothing is open in ``signoff`` or in the project's own checks on ``clean-7`` (``signoff/pending`` is empty). The chip team should weigh these points, which ``README.md`` also lists:

.. list-table::
   :header-rows: 1

   * - level
     - item
     - figure
   * - both
     - timing views
     - The Liberty arcs are late figures without derate (see Views). The top derates its partition views early by 0.88; the views' setup and hold checks at a block's inputs carry no derate of the block's own tree and data path. On the build of ``clean-7`` the partition's inputs with a register behind them read 31 to 77 ps better at SS through the views than in flat timing, and the top's worst setup in sign-off, +44.0 ps into ``u_part3/grant_valid``, is +2.3 ps flat (``runs/closure_7.rst``). The views of ``rsq`` are written the same way, so the chip's setup checks at RSQ's inputs carry the same kind of optimism, whose size there was not measured: the chip should time those paths flat or with a setup margin at RSQ's inputs.
   * - ``rsq_part``
     - hold margin
     - +0.6 ps at FF in sign-off, on a scan hop whose capture register the ECO stage put on a clock buffer of its own after the hold mend had counted that buffer's wires as ideal; flat timing inside the partitions gives the same hop +0.1 ps at FF (the check of commit 68e9110 run on this build, ``runs/closure_7.rst``). The flow from commit 68e9110 on routes the clock edits before it mends hold, and its partition keeps 12.3 ps (``clean-8``, not released).
   * - ``rsq``
     - crossings
     - flat timing meets hold from ``axi_clk`` to ``core_clk`` at FF by 11.1 ps (``clean-7``), which is all the skew that the two clock pins may have in that direction. ``axi_clk`` meets ``core_clk`` through 21 buffers at its root.
   * - both
     - SRAM views
     - every SRAM figure rests on the kit's typical-only view with a 10% derate (see SRAM models).
