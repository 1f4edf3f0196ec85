RSQ design plan
===============

RSQ is the egress barrier resequencer of the fabric interface chip. It queues the cells of 16 fabric links in arrival order and releases up to two cells a cycle to the traffic manager, so that no cell of a newer configuration version leaves while a cell of an older version is queued in RSQ or can still arrive on a link that has not passed to the newer version. The ports and registers are specified in ``interface.rst``, and this plan gives the structure behind them.

RSQ runs at 850 MHz on ASAP7 with the approved cell list. It is built from four copies of one hardened partition, ``rsq_part``, and a top level, ``rsq``, which holds the shared logic.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - copies
     - planned cells
     - SRAMs
   * - partition
     - ``rsq_part``
     - 4 (``u_part0`` to ``u_part3``, links ``4p`` to ``4p+3``)
     - 26,000
     - 4 x 256x128
   * - top
     - ``rsq``
     - 1
     - 22,300
     - 8 x 256x64

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - function
   * - ``rsq_rx``
     - partition, one a link
     - input register, cell delineation, CRC-32 check, type and version decode, framing errors
   * - ``rsq_version``
     - partition, one a link
     - the link's current version, window and age checks, forced advance
   * - ``rsq_queue``
     - partition, one a link
     - skid buffer, beat packing, SRAM port schedule, commit on good CRC, head and next cell buffers, oldest version
   * - ``rsq_assembler``
     - partition
     - 4:1 select of the granted head cell into the partition's cell register
   * - ``rsq_epoch``
     - top
     - the epoch, its advance, the link timeout and force strobes
   * - ``rsq_scheduler``
     - top
     - release decision, two grants a cycle at most and one a partition, credit counters, table slots
   * - ``rsq_group_table``
     - top
     - two copies of the group table, one a lane, lookups and register access
   * - ``rsq_xbar``
     - top
     - top input registers, 4-to-2 crossbar, lane and output registers
   * - ``rsq_regs``
     - top
     - AXI4-Lite slave, configuration registers, core-domain requests and event counters
   * - ``rsq_sram_256x128``, ``rsq_sram_256x64``
     - wrappers
     - the kit macros ``fakeram_256x128`` and ``fakeram_256x64``
   * - ``rsq_clock_gate``
     - wrapper
     - ICG cell, test enable tied to ``scan_en``
   * - ``rsq_reset_sync``
     - wrapper
     - two-flop reset synchronizer

Planned cells are estimates. The top was first estimated at 17,000 cells. Its cell pipeline alone holds 5,120 flops (four 512-bit input registers and two each of the 512-bit lane, stage and output registers), which the first estimate had counted as about a third of that. With the other 1,325 flops, their scan muxes and the crossbar's selects, the top synthesizes to 22,274 cells (run ``synth-top``, commit d0f5952), and the estimate is corrected to 22,300. The locked cell figures of both levels are ceilings, twice each level's planned size, because synthesis settings alone can move a count by half.

The top instantiates the partition without parameter overrides. The link skid buffer depth ``SKID_BEATS`` (2 to 8) is a parameter of ``rsq_part`` with its default set from the first synthesis.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func``
     - period in ``shift``
     - domain
   * - ``core_clk``
     - 1.176 ns
     - 5.0 ns
     - partitions, epoch unit, scheduler, group table, crossbar, counters
   * - ``axi_clk``
     - 2.352 ns
     - 5.0 ns
     - AXI4-Lite slave and configuration registers

``axi_clk`` is ``core_clk`` divided by two outside RSQ, and the two are timed together, so every transfer between them is a synchronous single-cycle path. The core domain keeps the phase of ``axi_clk`` in a toggle register clocked by ``axi_clk`` and sampled on ``core_clk``. The toggle is reset by the core-domain reset only, so the phase stays valid through ``axi_rst_n``. A transfer from the core domain towards the register file is held across an ``axi_clk`` edge, and a request from the register file is taken once.

Each reset passes an ``rsq_reset_sync`` in its own domain. Every register uses a synchronous reset, because the kit's scan flops have none. The top registers its synchronized core reset once more before it reaches each partition's ``core_rst_n``. The register file's synchronized reset is also read, as a synchronous signal, by the core domain, which cancels its pending register requests and responses while it is asserted.

The modes are ``func`` and ``shift``. In ``shift`` the chains shift with ``scan_en`` at 1 and both clocks at 200 MHz.

Partition ports
---------------

Every output of ``rsq_part`` is driven from a register, except ``thru_out_*``, which is the buffered ``thru_in_*``. Every input except the links and ``thru_in_*`` goes to a register.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - function
   * - ``core_clk``, ``core_rst_n``
     - 1
     - in
     - clock, synchronous reset from the top
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 8, 8
     - in, in, out
     - scan
   * - ``link_data``, ``link_valid``, ``link_sop``
     - 256, 4, 4
     - in
     - the partition's four links
   * - ``epoch``
     - 4
     - in
     - the top's epoch register
   * - ``grant_valid``, ``grant_link``, ``grant_lane``
     - 1, 2, 1
     - in
     - release grant, to the grant register
   * - ``force_valid``, ``force_version``
     - 4, 4
     - in
     - force strobe a link, with the version being left
   * - ``cell_data``, ``cell_valid``, ``cell_lane``, ``cell_parity``
     - 512, 1, 1, 1
     - out
     - the cell register
   * - ``thru_in_data``, ``thru_in_valid``, ``thru_in_lane``, ``thru_in_parity``
     - 512, 1, 1, 1
     - in
     - the outer neighbour's cell bus
   * - ``thru_out_data``, ``thru_out_valid``, ``thru_out_lane``, ``thru_out_parity``
     - 512, 1, 1, 1
     - out
     - the same bus, buffered
   * - ``head_valid``, ``head_version``
     - 4, 16
     - out
     - head report, one bit and one version a link
   * - ``link_version``, ``link_oldest``
     - 16, 16
     - out
     - link report, one version a link
   * - ``event_commit``, ``event_crc_data``, ``event_crc_control``, ``event_framing``, ``event_queue_full``, ``event_version_old``, ``event_version_window``
     - 4 each
     - out
     - one-cycle event pulses, one bit a link

Version ``k`` of a 16-bit version bus is bits ``[4k+3:4k]``. In ``u_part0`` and ``u_part1`` local link ``j`` is link ``4p+j``. ``u_part2`` and ``u_part3`` are placed mirrored, so there local link ``j`` is link ``4p+3-j``, and the top wires their links and reports in that order, which keeps the link wires straight. ``event_commit`` marks each good cell of any type, and the other events each counted case of the cell rules in ``interface.rst``. A framing event is one bit a cycle, whatever it drops.

Link pipeline
-------------

The numbers count rising edges of ``core_clk`` after the last beat of a cell is on the pins, with an empty skid buffer.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 1
     - input register (``rsq_rx``)
   * - 2
     - CRC accumulated over the last beat, header held
   * - 3
     - judgement: CRC compare, type, window and age against the link version and the partition's epoch
   * - 4
     - commit: tail pointer, link version, counters' events
   * - 5
     - link and head report registers

The receiver opens a cell on ``link_sop`` and counts its beats. The CRC register takes one 64-bit beat a cycle. The queue slot is reserved at beat 0 of a data cell. Beats of data cells pass into the skid buffer of ``SKID_BEATS`` beats, where two beats make one 128-bit word, written at address ``{slot, word}``. A cell's commit waits until its last word is written. A dropped cell releases its slot, and the words that it wrote are overwritten later.

The version change of a good cell travels through the skid buffer with the cell, so it takes effect after every earlier cell of the link has been queued. A force strobe is taken only if ``force_version`` equals the link version. It moves the link version on by one, drops the open cell, and makes the receiver ignore beats until the next ``link_sop``. Cells past their last beat go on to judgement and commit as usual, and a cell of the old version that commits after the force leaves the link version where the force put it. The strobe is registered on entry and acts one cycle later. A commit in that cycle goes first, and the strobe is compared with the link version that results. While ``core_rst_n`` is asserted, the partition loads every link version, its link reports and its epoch copy from the ``epoch`` input.

SRAM port and cell buffers
--------------------------

Each link has one single-port 256x128 SRAM. Writes come at most once every two cycles and reads four times a cell. The schedule gives the port to a write when the skid buffer cannot take two more beats or holds the last word of a cell, otherwise to a read when a cell buffer is waiting for a word, and otherwise to a write of any whole word. The last-word rule keeps a commit, and a version change behind it, from waiting on reads while the link carries only markers or idle cells. At the link mix of the requirements the port is 92% busy, and the skid buffer holds beats while reads take the port.

Each link holds its head cell and prefetches the next one, in two 512-bit buffers used as a two-entry queue and loaded a word at a time behind clock gates. Read data is taken two edges after the read address, so a cell takes at least five cycles to load. A queue slot is freed when its cell is popped from the head buffer.

``link_oldest`` is the version of the oldest cell of the link that has been committed and not yet popped. The queue keeps this from the version of its oldest cell and one version boundary, since a queue holds cells of at most two versions. When the queue holds no such cell, ``link_oldest`` is the version of a good data cell that has been judged and waits for its commit, if that version is not newer than ``link_version``, and otherwise ``link_version``. The waiting cell is counted because a force can move the link version past it before it commits, and the epoch would then advance with the cell still to be queued. The head report gives ``head_valid`` when the head buffer holds a whole cell, and ``head_version`` from its header.

Release loop
------------

Grants are decided in one cycle. In cycle ``g`` the scheduler reads every partition's registered ``head_valid`` and ``head_version``, compares the versions with its epoch register, masks the links granted in cycle ``g-1``, and picks at most two cells from different partitions, limited to the lanes with credit and to none in a table slot. Within a partition the links are served round robin. Across partitions a rotating pointer gives the first grant to the first partition at or after it with an eligible link, and the second grant to the next such partition. The first grant takes lane 0 if it has credit, else lane 1, and the second grant the other lane. The pointer then moves past the last partition granted. Credits are spent in cycle ``g``.

The grant is loaded into each partition's grant register at edge ``g+1``. In cycle ``g+1`` the partition pops the granted head and moves it through the 4:1 select into its cell register, which loads at edge ``g+2``. The head and link report registers take the new head at the same edge, so cycle ``g+1`` is the only one in which a report still shows a granted cell, and that is the cycle the scheduler masks.

.. list-table::
   :header-rows: 1

   * - edge
     - stage of a grant decided in cycle ``g``
   * - ``g+1``
     - partition grant register
   * - ``g+2``
     - partition cell register, new head report
   * - ``g+3``
     - top input register
   * - ``g+4``
     - lane register, crossbar select done
   * - ``g+5``
     - group table read, address from the lane register; cell held in a stage register
   * - ``g+6``
     - output register, ``out_valid``

The lookup uses the lane's own table copy, in the half given by ``cell_parity`` (bit 0 of the cell's version) and the SRAM given by group bit 8, at address group ``[7:0]``. A table access from the register file asks the scheduler for a slot, which is a cycle ``g`` with no grant, and uses the memories at edge ``g+5``. A write stores the entry into both copies, and a read takes lane 0's copy.

Epoch and link timeout
----------------------

The top registers every partition's ``link_version`` and ``link_oldest``. The epoch advances by one, modulo 16, in the cycle after no link reports it as ``link_oldest``. The epoch register feeds the scheduler directly and each partition through one register. After ``core_rst_n`` the epoch is ``START_VERSION``, and it does not advance in the first seven cycles, while the partitions' reports settle after their own registered reset.

Each link has a timer in ``rsq_epoch``. It counts while the link reports ``link_version`` equal to the epoch and some other link reports the epoch plus one, and it restarts on every ``event_commit`` of the link, on every epoch change, and while these conditions do not hold. The run condition is registered, so a timer starts and stops one cycle after its condition, while a commit restarts it at once. When it reaches ``LINK_TIMEOUT``, the top sends a one-cycle force strobe with ``force_version`` equal to the epoch, sets the link's ``LINK_FORCED`` bit and counts one timeout event. The timer then stays at zero until the link no longer waits at the epoch, which its report shows about six cycles later, so one forced link sends one strobe and counts one event at any ``LINK_TIMEOUT``, 0 included. A strobe that is ignored because the link has moved on by itself is harmless.

Latency from the last marker
----------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - edges
   * - input register, CRC, judgement
     - 3
   * - commit, link report register
     - 2
   * - top input register, epoch register
     - 2
   * - grant register, partition cell register
     - 2
   * - top input register, lane register, table read, output register
     - 4
   * - total (limit 16)
     - 13

The count starts when the last beat of the last link's marker is on the pins, with a newer cell at the head of its queue and no older one queued, and ends when the newer cell is valid on a lane.

Register file and core requests
-------------------------------

``rsq_regs`` holds the AXI4-Lite slave and the configuration registers in the ``axi_clk`` domain, and the core-domain side of the register path, the event counters and the sticky status in the ``core_clk`` domain. A core-domain access is passed as a request held for one ``axi_clk`` cycle and taken once by the core. The core answers with a response held until the next ``axi_clk`` edge has sampled it. While the core domain is in reset, the slave accepts no access to a core-domain address, and answers SLVERR for one that it had already accepted. While ``axi_rst_n`` is asserted, the core drops any request not yet carried out and any response not yet taken.

The counters take each partition's events through one register and add up to 16 events a cycle.

Floorplan
---------

RSQ is laid out as one row of four partition copies at full height, with the top region between the second and the third copy under the output pins. The partition is hardened once and placed four times, P2 and P3 mirrored about the vertical axis (MY), so that the east edge of every copy, in its own frame, faces the top region. The flow computes every size below from the synthesized netlist at each run, so the figures given here are those of the current netlist.

Partition
~~~~~~~~~

The four link SRAMs (``fakeram_256x128``, 16.72 x 84 um, all pins on the west edge on M4) stand in a row on the south and west core edges. Links 0 and 1 face each other across the west channel and links 2 and 3 across the east one, so the SRAMs are oriented MY, R0, MY and R0 in link order, and the backs of links 1 and 2 abut. Each channel is 8 um of rows between the SRAM halos, which is 12 um between the pin edges. It holds the SRAM side of two link queues and their hold buffers. About five whole-drive buffers on each of the 138 inputs of an SRAM take 50 um2, so the buffers of both SRAMs fill about 15% of the 672 um2 of the channel. East of the row a column of at least 8 um of rows runs the full height of the partition for the cell buffers, the 4:1 select and the feedthrough.

Every SRAM has a halo of 2 um in which no row is made. The receivers are placed under the north edge, where the link pins arrive, and the cell buffers and the select are placed by the east edge by timing-driven placement, with no fence.

The width is set by the SRAM row and the east column, and the height by the area:

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - synthesized standard-cell area
     - ``build/rsq_part/1_synth.v``
     - 3,735 um2
   * - growth to the placed netlist
     - scan swap +11% (SDFHx1 is 0.27 um wider than DFFHQNx1), taps and endcaps +2%, scan enable tree, port buffers and placement repair +11%
     - 1.24
   * - free area at 52%
     - 3,735 x 1.24 / 0.52
     - 8,907 um2
   * - SRAM row
     - 4 x 16.72 + 5 halos of 2 um + 2 channels of 8 um
     - 92.88 um
   * - die width
     - row + 8 um east column + 2 x 1.08 um core margin, rounded up to 1.728 um
     - 103.68 um
   * - core area kept out by the SRAMs and halos
     - (92.88 - 16) x (84 + 2)
     - 6,612 um2
   * - core height
     - (8,907 + 6,612) / 101.52, rounded up to a 0.27 um row
     - 153.09 um
   * - die
     -
     - 103.68 x 155.25 um

The die sides are multiples of 1.728 um (x) and 0.27 um (y). A copy placed at a multiple of 0.048 um in x and 0.192 um in y, or 0.024 um off that grid in x when mirrored, then has its pin tracks on the tracks of the top. The utilization of the project is the standard-cell area, taps included and fill excluded, over the core less the macros and their halos. After placement it must lie within 3 points of 52%.

Partition pins
~~~~~~~~~~~~~~

Pins are spread at an even pitch 2 um in from the corners. On the east and west edges the layer alternates between M4 and M6, so each layer carries every second pin.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
     - layer
     - pitch
   * - north, west to east
     - links 0 to 3, each as ``link_sop``, ``link_valid``, then ``link_data`` bits 0 to 63 (264 pins)
     - M5
     - 0.378 um
   * - east, south to north
     - ``core_clk``, then ``head_*``, ``grant_*``, ``epoch``, ``force_*``, ``link_version``, ``link_oldest``, ``event_*``, then ``cell_*`` and ``thru_out_*`` in pairs (valid, lane, parity, data bits 0 to 255), then ``core_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``, then the pairs of data bits 256 to 511 (1,145 pins)
     - M4, M6
     - 0.142 um
   * - west
     - ``thru_in_*``, each level with the ``cell_*`` pin of the same name and on its layer (515 pins)
     - M4, M6
     - 0.284 um

Because each ``thru_in`` pin is level with its ``cell`` pin, the bus from P0 to P1, and from P3 to P2, crosses its channel straight. The report and loop pins stand at the south end of the edge, so that those of P0 and P3 run to the top region along the south channel, which holds no other partition traffic. The clock pin stands first at the south end of the edge, and the reset and scan pins near the middle.

The architecture put the clock pin near the middle of the east edge. Over a partition the top has M7 alone, which runs north and south, so no top wire crosses a partition from east to west. A clock pin of P0 or P3 in the middle of its edge could then be reached only round the inner partition, along the south or north channel and up the channel between the two: about 280 um of wire, where the tree builder had assumed a straight 114 um. After global routing of the top, that wire gave P0's clock pin 224 ps of delay and 676 ps of slew at FF, and hold at the partition's link inputs missed by 149 ps (``runs/route_top.rst``). At the south end of the edge the pin is reached along the south channel in a straight line.

Top
~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - channels
     - die edge to P0 and P3, P0 to P1, P2 to P3, and north and south of every copy (45 x 0.192 um)
     - 8.64 um
   * - top region
     - set by the 1,157 lane and credit pins at 0.096 um and by the table banks
     - 115 um
   * - die width
     - 4 x 103.68 + 4 x 8.64 + 115, rounded up to 1.728 um
     - 565.056 um
   * - die height
     - 155.25 + 2 x 8.64
     - 172.53 um
   * - outline
     - 565.056 / 172.53, long edge north
     - 3.28:1, 0.0975 mm2
   * - top region span
     - P1 east edge to P2 west edge, inside the middle third (188.35 to 376.70 um)
     - 224.64 to 340.42 um

An 8.64 um channel gives 315 horizontal tracks on M4 and M6. The outer partitions send 96 report and loop signals each along the south channel, which is 31% of its tracks, and their cell buses cross the vertical channels straight into the feedthroughs. The north channel also takes the crossings of the link bits of P2 and P3, whose links are wired in reverse order at the top.

The eight table banks (``fakeram_256x64``, 16.72 x 42 um) stand in four columns of two across the middle of the region, copy 0 (lane 0) in the west pair and copy 1 (lane 1) in the east pair. Each pair faces across an 8 um pin channel (MY, then R0), and the backs of the two pairs abut. The bands above and below the banks stay free of macros for the south-channel signals of P0 and P3 and for the crossbar bits that change side. Full-height columns left only M6 for those bits (39,254 overflows in the placement estimate), and banks on the south edge blocked the south channel at P2 (1,135), while this arrangement routes globally with none. The lane and output registers sit at the north under the output pins, the scheduler and the epoch unit in the middle, and the register file at the south by the AXI pins. The top region is sized by its pins and wiring, so its standard cells (3,245 um2 synthesized) fill only about 21% of the free core after placement.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, west to east
     - layer
   * - north
     - links 0 to 3 over P0 and links 4 to 7 over P1, each link as ``link_sop``, ``link_valid``, then ``link_data`` bits 0 to 63, spread over the span of the copy less 2 um at each end
     - M5
   * - north
     - lane 0 (``out_valid[0]``, ``out_cell`` bits 0 to 511, ``out_bitmap`` bits 0 to 63), lane 1 in the same order, ``out_credit[0]``, ``out_credit[1]``, ``out_credit_ready``, over the top region
     - M5, M7
   * - north
     - links 8 to 11 over P2 and links 12 to 15 over P3
     - M5
   * - south
     - ``scan_in``, ``scan_out``, ``scan_en``, ``core_clk``, ``axi_clk``, ``core_rst_n``, ``axi_rst_n``, ``s_axi_*``, over the top region
     - M5, M7

Over P0 and P1 each die link pin stands exactly over the partition pin that it feeds. Over the mirrored copies the bits inside each link cross in the north channel.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - signals
     - clocks
     - power
   * - ``rsq_part``
     - M2 to M6
     - M4 to M6
     - M1, M2, M5, M6, pins on M6
   * - ``rsq``
     - M2 to M7, M7 alone over the partitions
     - M6 and M7
     - M1, M2, M5, M6 in the top region, M7, M8, M9 over the die, pins on M9

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width
     - pitch of a VDD and VSS pair
   * - M1, M2
     - rails over the rows
     - 0.018 um
     - 0.54 um
   * - M5
     - straps, also over the SRAMs, joined to their M4 rails
     - 0.12 um
     - 5.4 um
   * - M6
     - straps, pins of the partition
     - 0.288 um
     - 5.4 um
   * - M7
     - top straps over the die, over each partition from its own grid with a second pair on its centre line, joined to the partition M6 pins where they cross
     - 0.544 um
     - 10.8 um
   * - M8
     - top mesh, one pair over each partition M6 row pair
     - 1.6 um
     - 5.4 um
   * - M9
     - top mesh, pins of the top
     - 1.6 um
     - 21.6 um

The V6 arrays between M6 and M7 use a cut pitch of 0.34 by 0.08 um and the V8 arrays between M8 and M9 a pitch of 0.114 um, because the default arrays break the cut spacing of the kit's deck. The platform gives M8 and M9 no resistance, so the flow sets one for its own analyses. Sign-off uses the kit's sheet resistances whatever the flow sets, and takes M8 and M9 at the 0.401 ohm a square of M7. The static drop limit of 3% a rail is shared as 1.5% in the partition and 1.5% at the top. At 33 mW (SS, 10% activity on every net, no clock tree, fed from the M6 pins) the partition grid drops 6.2 mV, 0.98% of 0.63 V. This figure is an estimate. The partition's sign-off run measured 0.50%.

Top grid and static drop
^^^^^^^^^^^^^^^^^^^^^^^^

Sign-off feeds the top over its 26 M9 pin straps a net and loads it with the power of its own run at TT and 0.7 V. In ``route-top-1`` (commit 889f3ff) that was 213.3 mW:

.. list-table::
   :header-rows: 1

   * - load
     - power (mW)
     - current at 0.7 V (mA)
   * - partition, each of 4 (its own sign-off run)
     - 38.81
     - 55.4
   * - table SRAM, each of 8 (Liberty, plus the specification's 2 mW)
     - 4.42
     - 6.3
   * - top standard cells
     - 22.7
     - 32.4
   * - total
     - 213.3
     - 304.8

The M9 straps are the sources, so they carry no current, and the drop lies between M8 and the loads. Sign-off's solver ties a partition's load to one node on each of its M6 pin rows, all on the partition's vertical centre line, so about 1.9 mA a row enters the top grid there and not spread over the partition. The kit's resistances give the following for the shapes of the grid:

.. list-table::
   :header-rows: 1

   * - element
     - kit value
     - as built
   * - partition M6 pin, 0.288 um
     - 0.38 ohm a square
     - 1.32 ohm/um
   * - M7 strap, 0.544 um
     - 0.401 ohm a square
     - 0.737 ohm/um
   * - M8 strap, 1.6 um
     - 0.401 ohm a square
     - 0.25 ohm/um
   * - V6 array on a partition pin, 6 cuts at 0.34 by 0.08 um
     - 8.2 ohm a cut
     - 1.37 ohm

With M7 at an even 10.8 um pitch over the die, the centre line of ``u_part1`` lay 4.0 um from its nearest VDD strap, and that partition dropped 13.05 mV (1.86%). Along the path of largest current to it, 7.3 mV lay in the partition's M6 pins between the straps and the centre line, 1.5 mV in V6, 1.9 mV in M7, 2.0 mV in M8 between the M9 straps and the M7 straps, and 0.3 mV in V7 and V8. ``u_part2``, whose centre line lay 0.5 um from a strap, dropped 9.7 mV.

The grid is sized from these figures:

- Over each partition the M7 straps come from the partition's own grid, as pairs at the 10.8 um pitch of the top region, placed so that one VSS and VDD pair stands 1.344 and 0.448 um west of the centre line. A second pair stands 0.448 and 1.344 um east of it. Each net then reaches the centre line from straps 0.448 and 1.344 um away, and the M6 pin and V6 of a row come to 1.2 ohm in parallel, against 6.6 ohm before. A partition is crossed by 20 M7 straps, as before, so the top keeps its north-south tracks there.
- M8 straps stand at a 5.4 um pitch a net, the pitch of the partition's rows. Each VSS strap lies 1.008 um below a partition VSS row and each VDD strap 1.008 um above a VDD row, so the M7 straps carry a row's current about 1 um (0.74 ohm). M8 carries no signal, so the pitch costs the top no track.
- M9 and the pins stay at 1.6 um and 21.6 um, 26 pins a net. A trial at half the pitch gained 0.02 points.
- The widths are those that passed the kit's deck, with the same cut pitches, so only the number of V7 and V8 arrays grows.

The flow computes the M8 offset from the partition's pin rows and the M7 offsets from the partition's width, so the grid follows a change of either.

.. list-table::
   :header-rows: 1

   * - estimated drop (mV), VDD and VSS
     - old grid
     - new grid
   * - worst partition
     - 13.05, 12.36
     - 4.02, 4.00
   * - worst table SRAM
     - 6.36, 6.33
     - 3.96, 3.94
   * - worst top cell
     - 7.84, 7.91
     - 5.38, 5.72
   * - worst, as a share of 0.7 V
     - 1.86%, 1.77%
     - 0.77%, 0.82%

The estimate (``flow/rsq/ir_estimate.tcl``, run ``ir-top-est`` at commit 1ee0dc5) rebuilds the grid on the routed database of ``route-top-1`` and loads it with that sign-off run's instance power. On the old grid it gives the sign-off figures exactly. With the new grid the worst point moves from the partitions to the top cells at the west end of the pin channel of the west table pair (x 256 um, y 106 um). The new figures are estimates until a routed top with this grid runs sign-off, since the new straps move some of the top's M7 routes and the drop follows the power. At 20% more partition power the partitions would drop about 0.7%, still within 1.5%.

Approved cell list
------------------

The approved list is written at build time from the kit as installed, by ``flow/cells/approved.tcl`` (``make cells``, ``tclsh`` with ``FLOW_HOME`` set). The script reads the cell names, LEF classes and input pins of the three standard-cell LEFs (``asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef``) and the storage groups, clock edges, set and clear pins and scan inputs of the SS Liberty files of the same flavours. A cell is removed by any of these rules:

.. list-table::
   :header-rows: 1

   * - rule
     - cells removed
   * - fractional drive (``xp33``, ``xp5``, ``x1p5``, ``x6p67`` and the like), except fill and tap cells (LEF class ``CORE SPACER`` or ``CORE WELLTAP``)
     - 207
   * - AOI or OAI cell of six or more inputs
     - 42
   * - latch (a Liberty ``latch`` group outside a ``clock_gating_integrated_cell``)
     - 18
   * - SLVT flop, latch or clock gate
     - 17, 6, 10
   * - flop with no scan flop of the same clock edge and outputs and without set or clear (``DFFHQx4``, ``DFFLQx4``, ``DFFASRHQNx1``)
     - 9

The counts are those of the installed kit: 636 cells, 381 approved and 255 removed, some by more than one rule. The last rule is the project's own and keeps every flop swappable for a scan flop after the floorplan. SLVT combinational cells stay on the list, and their share is held by the compliance check.

The script writes four files to ``build/cells``. ``approved.txt`` and ``dont_use.txt`` hold one cell a line, ``removed.txt`` gives each removed cell with its rules, and ``summary.txt`` the counts by rule and by family. Synthesis and every placement, clock-tree and repair step read ``dont_use.txt`` as dont-use, and a stage stops (``FLW-0001``) if it is missing. The list is rebuilt whenever the script or any kit view it reads changes. The script exits with 1 when it reads no cell from the LEF or finds no Liberty file for a flavour, and with 2 when it has no output folder.

``check/cell_compliance.tcl`` (``make check-cells``) holds a flat netlist to the list. It counts the instances of every master, sets apart the macros named on its command line (``fakeram_256x128`` in the partition, ``fakeram_256x64`` and ``rsq_part`` at the top), and reports the standard cells, the logic cells, the flops, the macros and the share of each threshold voltage. The share is taken over logic cells, which leaves out fill, decap and tap cells, so it is the stricter reading of the specification's 28% cap. The check runs on the synthesized and the routed netlist of each level and writes ``build/<level>/reports/cells_1_synth.txt`` and ``cells_6_final.txt``, ending in ``PASS <level>`` or ``FAIL <level>``. It fails with exit code 1 when any master other than the named macros is off the list, which it prints with its count, or when the SLVT share is over 28%. It exits with 2 when a file can't be read, the list is empty, the netlist holds more than one module or no instance. ``make check-cells-bad`` runs it on two netlists in ``tests/cases``, one with a latch (``DHLx1``) and a fractional drive (``NAND2xp5``), the other with half its cells SLVT, and passes only if both fail for those reasons. Excerpts of the reports are kept in ``runs/cells.rst``.

Scan and clock trees
--------------------

Flops come from LVT, and the logic from LVT, RVT and SLVT as synthesis chooses by delay.

Scan flops (``SDFHx1``, output QN only) replace the flops after the floorplan. The chains are stitched by placement and stitched again in clock tree order once the tree is built (see Clock distribution): eight ``core_clk`` chains in each partition and, at the top, eight ``core_clk`` chains and one ``axi_clk`` chain. The reset synchronizers stay out of the chains. Every chain inverts once a flop.

Before the tree the flow replaces each ``ICGx1`` clock gate with ``ICGx5_ASAP7_75t_L``, because the ``ICGx1`` delay into a gated word of 128 registers ranged from 30 to 77 ps and spread the gated branches apart. The SRAM clock pins are taken off the tree builder's macro tree and hung on the nearest ungated register leaf, one SRAM a leaf, and a leaf that takes one gets a ``BUFx12``. In the partition, the builder put the buffers of each gated word's tree at the centres of their H-tree cells, and where a centre fell on an SRAM, legalization pushed the buffer to the SRAM's edge, up to 100 um from its registers; 43 registers then had 106 ps of clock slew at TT against 60. After the tree, every buffer further than 25 um from a pin that it drives moves, from the leaves up, to the centre of its pins, or to the pin nearest that centre where the centre lies on an SRAM. The registers of the ``head_valid`` and ``head_version`` outputs, whose budget leaves 150 ps from the clock, are clocked from the net three levels above their leaf, about 40 ps early; the ECO stage feeds their buffer from the clock port instead where the tree comes late at their corner (see the ECO stage below). The top's clock wires run on M6 and M7: on M4 and M5 the global router took the trunk round the congested table banks, with up to three times the estimated wire, and hold at the top's input registers missed by 244 ps. The targets of the tree at both levels, and how the top is balanced against the partitions, are given under Clock distribution.

Clock distribution
------------------

``core_clk`` enters the top at the middle of the south edge and reaches four partition clock pins, the top's own registers and the eight table SRAMs. Each partition's pin stands at the south end of its east edge (west edge for the mirrored P2 and P3), and the partition's own tree fans out from that corner to about 6,100 registers and four SRAMs. The distribution is built in three parts, and each part has a target that the flow reports after the tree (``reports/4_cts_clock_arrivals.rpt``) and after routing (``reports/6_final_clock_arrivals.rpt``).

.. list-table::
   :header-rows: 1

   * - part
     - target
     - derivation
   * - partition tree, pin to registers
     - mean late arrival at SS at most 360 ps, every port register within 58.8 ps of the mean
     - 5% of the period is the port skew that the partition is signed off with. The partition's first routed tree reached 334 ps from its pin at SS with the registers between 303 and 455 ps, and 360 ps leaves room for the hold buffers that the next pass puts at the SRAMs.
   * - top trunk, south pin to each partition pin
     - each partition pin driven early by that partition's insertion
     - The tree builder reads the insertion from the partition's Liberty view, which is written from the routed and extracted partition.
   * - top register tree
     - mean late arrival at SS within 12 ps of the mean arrival at the partitions' registers
     - 12 ps is half the delay of one ``BUFx4`` stage, the step in which the root can be moved. The partitions' mean is the arrival at each partition pin plus the mean insertion that the routed partition gives from its pin (``rsq_part_ss.insertion``, written with the partition's SS view).

The common part of the tree is the south pin and the first trunk buffers, about 90 ps at SS, so a boundary path between a partition register and a top register sees 5% of derate on about 450 ps at each end at SS, and on about half that at FF. Hold repair covers this at the boundary with a few buffers a path. A longer common part would need a partition tree of about 150 ps from its pin, which the present tree of eight buffer stages does not reach; it remains a possible improvement, not a target of this pass.

After the tree, ``balance_clock_groups`` (``flow/lib/clock.tcl``) measures, on placement parasitics, the mean arrival of each group of the top's ``core_clk`` registers (the register tree below its root buffer, and each gated tree below its clock gate) and the mean arrival at the partitions' registers. The tree builder puts a chain of delay buffers ahead of each group to meet the partitions, and at the top it misjudged both kinds of group: in the first trial of this pass the register tree came out at 543 ps and the gated trees of the cell pipeline at 713 to 760 ps, against 635 ps at the partitions. A late group loses the delay buffer nearest above it, as long as every sink below that buffer belongs to a late group, and an early group gets ``BUFx4`` stages at its root, until every group lies within 12 ps of the target or no step is left. The views used for this are those of the routed partition: views of a clock-tree database gave 139 to 236 ps of insertion against 280 to 420 ps routed, and the top's first pass, balanced on them, put its registers 683 ps into the tree, about 100 ps behind the partitions' registers.

Two edits follow on placement parasitics, at both levels. Register clock pins more than 30 um from their leaf buffer get a ``BUFx4`` among them, because the registers of one gated word can lie far apart and routing took such a leaf's wire round the SRAMs (144 ps of clock slew at TT in ``final-part-3``). Port registers that the tree leaves late are not moved at the tree: a ``BUFx4`` of their own, fed from the net above their leaf and placed at the registers, made ``cell_valid_reg`` later in ``release-1.0`` (69.3 ps after the mean against 58.8 ps), because it sat at the end of a long wire.

The tree builder moves each clock gate to the centre of the bounding box of the registers that it gates. The registers of a buffer word take their data from the SRAM's read-data pins, which stand along the SRAM's 84 um edge, so the first word of each cell buffer spreads from the bottom of the SRAM channels to above the SRAM row (y from 2 to 110 um in ``part-reread``), its gate lands beside an SRAM, and the word's tree spans the row: about 300 ps from the gate to the furthest registers at SS, where the other words take about 150 ps. A trial that moved each gate to the median of its registers before the tree (``gates-part``) changed nothing, because the tree builder moved the gates again, and it was taken out. The port registers of such a word that come out late are mended at the ECO stage (see Hold repair and the partition's ECO stage); keeping a word's registers together at placement, or a clock gate for each part of a word, is the structural fix and is not built.

``axi_clk`` feeds only the register file. Its tree is shallower than the ``core_clk`` register tree, and buffers at its root bring its mean arrival within 15 ps of that of ``core_clk`` at SS, so that the register file's crossings need no hold buffers on every bit. The two clocks enter at separate pins and share no net inside RSQ, so no part of the ``axi_clk`` tree can be common with the ``core_clk`` tree: the about 500 ps that ``axi_clk`` needs beyond its own tree of 116 registers at SS, because the top's ``core_clk`` registers sit about 610 ps into their tree behind the partitions' insertion, is uncommon path whether it stands as a chain at the root or is spread along a trunk. What the crossings rely on is that the chain follows ``core_clk`` from corner to corner: in ``clean-6`` the mean arrivals of ``axi_clk`` and ``core_clk`` at their registers were 632.3 and 648.3 ps late at SS and 326.2 and 341.1 ps early at FF (``reports/6_final_clock_arrivals.rpt``), and flat timing gave the crossings from ``axi_clk`` to ``core_clk`` +8.9 ps of hold at FF. A shorter chain needs a shorter ``core_clk`` insertion, that is a partition tree of about 150 ps from its pin (see above), which is not built.

Scan chains follow the tree. After the tree, ``flow/scan/restitch.tcl`` walks each clock's tree depth first from its port, taking at each net the branch nearest the last flop and the flops of a leaf nearest first, and cuts the walk into the clock's chains. In the partition, 5,363 of 6,091 hops then join two flops on one leaf buffer, whose skew routing does not change. Hops between two leaves are given a hold margin of 30 ps after the tree and 25 ps after global routing, which covers the up to 40 ps that routing moved such hops at FF in the first pass.

The four partition resets leave the top from four registers, one by each partition's pin. Synthesis would merge them, together with ``out_credit_ready``, into one register because they hold the same value, and that register then drove reset pins up to 280 um apart and missed setup by 163 ps at SS. ``flow/synth/synth.tcl`` therefore maps each of the five to a flop of its own and keeps it.

Hold repair and the partition's ECO stage
-----------------------------------------

No delay cell is on the list, so hold is repaired with whole-drive buffers. ``repair_timing`` leaves some endpoints short of its margin (``RSZ-0064``), most of them scan hops between registers on different branches of the tree. After it, ``flow/lib/hold.tcl`` puts one ``BUFx2_ASAP7_75t_R`` at a time in front of each register data, scan or SRAM input still under the margin, at both corners, as long as that input keeps 60 ps of setup slack, and repeats on new parasitics until none is left. SRAM inputs need about 50 ps of hold at every corner and were left at -7 ps at FF when the mender took only register inputs. Scan hops between two clock leaves then get their own, larger margin (see Clock distribution). Output ports are left to ``repair_timing``.

Global routing needs three more steps, because its routes round the SRAMs are longer than any estimate before it. First, register clock pins over 45 ps of slew at SS on the global routes get a ``BUFx8`` among the loads more than 12 um from their leaf buffer (24 buffers on 14 leaves of the partition). Second, after the repairs only new and resized cells are legalized, and every other cell stays locked: with every cell legalized, the incremental route redid the nets of cells that had only shifted, and a gated word's clock leaf came back with a detour that took hold at FF from +15 to -24.8 ps. Third, slew and hold are repaired once more on the new routes, with a last incremental route, because the first incremental route gave some nets long detours (the ``scan_out[2]`` net went from 157 to 495 ps of slew at SS, and to 531 ps routed in ``final-part-3``). On the partition's clock-tree database these steps took the stage from +28.9 ps of setup at SS and -24.8 ps of hold at FF, with two slew violations, to +12.6 ps and +15.0 ps with none. The top's hold margin at global routing is 15 ps, as in the partition, since routing took up to 17 ps of hold at FF in ``route-top-4``.

The port budgets count from the register nearest the mean clock arrival, which the SDC picks when it is read. Each stage reads the SDC again once its parasitics are in place (``reread_constraints``): read with the database, before any parasitics, it picked in ``release-1.0`` a register 29 ps after the mean at FF, so the flow saw 121 input paths meet hold that sign-off, one corner a session, found 8.8 ps short (``runs/closure_3.rst``). The flow reports the hold buffers of each stage by the kind of endpoint that they serve (``reports/*_hold_buffers.rpt``).

With chains stitched by placement, 7,346 of the 10,147 hold buffers of the partition's first routed pass served scan hops. Stitched in tree order, the partition's tree stage (run ``cts-part-3``) needed 3,501 hold buffers in all, 925 of them on scan hops, 544 at SRAM inputs, 1,054 at register data inputs and 976 in other logic, and the partition's utilization after the tree fell from 63.0% to 59.3%.

A scripted ECO stage on the routed database of either level (``flow/lib/eco_stage.tcl`` with ``flow/<level>/eco.tcl``, ``make eco-rsq_part``) is the last stage of both levels, and the views, the netlist and the GDS of both levels come from its database, ``7_eco`` (``HANDOFF_rsq_part`` and ``HANDOFF_rsq`` in ``flow/pnr.mk``). It runs as three rounds, each a session of its own. The clock round reads the extracted parasitics of ``6_final``, makes the first two edits below, routes the changed nets and extracts them (``7_eco_clock``); the data round makes the other two on the extracted wires of that database (``7_eco_data``), and the final round makes them again on the data round's extracted wires (``7_eco``). Each round routes only the nets that it changed and those of the cells next to them. If the router stops on a pin without access points (``DRT-1231``) or leaves violations, the round destroys every signal wire, writes its database, and a session of its own routes every signal net on a new global route and finishes the round: in the session that had stopped, that route kept 91 violations on the partition, and in a session of its own it ended clean (``runs/closure_11.rst``). Such a whole new route can bring new slew misses, which is why the final round follows: in build ``b12`` the data round's new route left 32 pins of the partition over 200 ps at SS. A net that an edit changes has no extracted wires until it is routed and counts as ideal, so hold mended in the same session as a clock edit is read with the new clock buffer's wires missing: in ``clean-7``, where one session made all four edits, the scan hop into ``g_link[0].u_queue.buffer_cell[527]_reg``, whose register had moved to a new clock buffer, showed 13.8 ps of hold at FF there, above the 12 ps margin, and kept 0.6 ps once routed (``runs/closure_7.rst``). A hold buffer's own new nets also count as ideal in the data round, which makes its data arrive early, so hold reads low there rather than high. The stage mends, on those wires, what the routed database still misses:

- at both levels, clock nets with a pin over 185 ps of slew at SS first get a ``BUFx8`` halfway between the driver and those pins, driving only them, so that the data round mends hold on their routed wires: a slew buffer that the data round put on such a net counted its new net as ideal, and the head of the ``scan_in[32]`` chain met hold there and missed it by 20.8 ps at FF once routed (trial ``eco-top-flow-margin``, ``runs/closure_8.rst``). In the partition of ``clean-11`` the data round's buffer went in front of every load of a second-level tree net, and half the partition's registers took their clock 53 ps later once routed (``runs/closure_9.rst``); the data round now leaves clock nets alone at both levels. Where the midpoint lies on a partition, the buffer is legalized beside the far pins and mends little (trial ``eco-top-clock-slew``);
- clock pins over 45 ps of slew at SS get a ``BUFx8`` among their loads more than 12 um from the leaf buffer;
- in the partition, the head report registers' clock buffer of the tree stage (``clkbuf_port_registers``) is fed from the ``core_clk`` port's own net through a chain of ``BUFx4`` beside it, one buffer at a time until the registers' mean arrival at SS is no more than half a buffer's delay before 10 ps ahead of the mean of all registers. The partition's clock port and head outputs share its south-east corner, while the tree's root buffer stands in its upper half (at 50, 111 um in ``clean-11``); fed from the tree, the buffer took its clock over 130 um of wire and its registers came 46 ps after the mean, so the head outputs missed setup (-28.6 ps on ``6_final`` of ``clean-11``), and a repeater halfway along that wire made them 11 ps later still (``runs/closure_10.rst``). The chain's nets are short, so their delay counts nearly in full while they are ideal. The head outputs' hold at FF had 75 ps on that ``6_final``, which leaves room for the earlier clock;
- port registers clocked more than 45 ps from the mean arrival at SS, either side, get a ``BUFx8`` near them, fed from the tap point within reach (25 um in the partition, 40 um at the top) whose arrival, with 20 ps for the buffer and 0.3 ps/um for the wire from the tap, comes nearest the mean. Tap points are the input pins on the nets of the register's own buffer tree, from its clock gate or the clock port down through buffers only, so no register moves to or from a gated tree; clock gates are no port registers. Registers that take the same net within 12 um of the first of a group share one buffer, and all choices are made on the start timing. The stage fed each buffer from the net of the register's own clock path before, high up the tree if that came nearest the mean; in ``clean-11`` twelve such buffers hung their wires on one second-level net of the partition, which made the head report's clock buffer on that net 37 ps later (trial ``eco-part-clock-slew``). At the top the reset registers of the partitions count as port registers too, as in sign-off (``partition_reset_n[0]_reg`` in trial ``eco-top-clock-slew``), though no die port reaches them through logic;
- nets with a pin over 185 ps of slew at SS get a buffer halfway between the driver and the middle of their loads (a clock buffer on a clock net, and a ``BUFx12f`` on a net of more than 32 loads, since the new buffer's net counts as ideal until the route and a ``BUFx4`` on 58 loads came out at 210.8 ps in ``clean-5``; and never a buffer weaker than the one that drove the net, since a ``BUFx4`` after a ``BUFx16f`` on 17 scan-enable pins gave them 216.5 ps in trial ``eco-part-2r``). A ``repair_design`` on placement parasitics, used here before, put 380 buffers into 190 nets that the estimate, not the extraction, put over the limit, and rerouted 6,092 nets;
- hold is mended as above, at both corners.

At the top, the setup checks at the partitions' inputs get a clock uncertainty of 115 ps in place of the SDC's 35 ps in the flow's sessions of placement, clock tree and global route (``partition_setup_uncertainty`` in ``flow/rsq/setup.tcl``), and of 142 ps in the data round: the partition views read those checks up to 77 ps better than flat timing, since they leave out the partition's own on-chip variation (``runs/closure_7.rst``), and the route after the data round's repair took a further 27 ps from those paths when the margin was given at the ECO stage alone (trial ``eco-top-margin``). A pin's uncertainty replaces the clock's on the checks at that pin, and it stays set when the SDC is read again within a session. The reports of those stages include the margin; the final report, sign-off and flat timing do not. Setup is then repaired with a margin of 10 ps, on the extracted parasitics too: with the incremental global route open, the resizer times on the parasitics read from the SPEF and counts the new nets as ideal. On placement parasitics, as the stage did before, it saw the head report's outputs meet with 15 ps to spare where the extraction gave -7 ps. Feeding the head report registers' clock buffer from one buffer further up mended their output setup on the extracted parasitics but left their output hold at FF 8 ps short (trial ``eco-part-c``, stopped before its route), and was taken out. Only new and resized cells are legalized, each with a free site on either side, and only the nets that changed, with those of the cells within 2 um in the same row and the rows above and below, lose their wires and are routed again, while the neighbours' clock nets keep theirs. If the router stops on a pin without access points (``DRT-1231``), on a net that the stage did not touch, or leaves violations, every signal wire but the kept clock nets' is destroyed and all signal nets are routed again on their global routes, so that the router finds access points for every cell. On the partition of ``clean-11``, after the data round that follows the clock round of commit a2ffb23, that route kept 93 violations through 64 passes, and 91 with the clock nets routed again too, after a stop at the same pin in each of three trials (``runs/closure_10.rst``). Only new and resized cells move at legalization, and at the ECO stage every one of them gets its free sites; the route stage's legalization misses cells whose names have escaped brackets (see ``legalize_changed_cells``), and keeps doing so, so that its databases repeat. At the top, ``clean-4`` stopped so in the third pass, in the dense centre of the crossbar, and a second route of the changed nets with those of the named pin's cell, in the same session, kept 482 violations through 64 passes; the top's stage (``eco_route_scope signal`` in ``flow/rsq/eco.tcl``) therefore routed every signal net at once up to ``clean-6`` (38,487 nets, 14 minutes of detailed routing), and mended slew from 170 ps, since that route took a pin from 183.1 to 202.8 ps. Both levels now route only the changed nets (``eco_route_scope changed``) and mend slew from 185 ps: on the routed top of ``clean-6``, where the stage changes fewer cells in the crossbar's centre than in ``clean-4`` (13 slew buffers, 343 hold buffers), the route took 5,053 nets to no violation in 8.5 minutes without a stop (trial ``eco-top-inc-a``, ``runs/closure_6.rst``). The fall-back to every signal net stays in the stage for a stop. After a stop in the same session it did not converge at the top of ``clean-9``, where it kept 370 violations in the crossbar's centre through 64 passes (``runs/closure_8.rst``). In the second pass the stage, then with a slew repair on placement parasitics and clock edits that moved registers up the tree, either stopped on such a pin or lost hold at FF (``runs/closure_part.rst``, ``runs/closure_top.rst``).

Partition port budgets
----------------------

The partition is timed alone against budgets at its ports. Every budget counts from the mean clock arrival at the registers, which is the same in the partition and at the top because the top's tree drives each partition's clock pin early by that partition's insertion delay. The timer applies the 35 ps of setup uncertainty and the 5% derate to the partition's own part of each path, so a budget leaves them out of the part outside. Minimum delays are 0 ps at every port.

The release loop sets the budgets of the head report and the grant. Of the 1,176 ps cycle it gives 150 ps from the partition's clock to its pin, 150 ps of wire and repeaters each way, 350 ps of top logic and 150 ps for setup, uncertainty and derate at the grant register. The head report therefore has an output delay of 1,176 − 35 − 150 = 991 ps, and the grant arrives 150 + 150 + 350 + 150 = 800 ps after the clock, which leaves the partition 1,176 − 35 − 800 = 341 ps from its grant pins to the pop registers. The 150 ps for setup, uncertainty and derate is spent inside that share.

The first split gave the partition 100 ps from clock to pin and the top 400 ps of logic. Flat timing of both routed levels (``make check-flat-timing`` at commit 889f3ff) met the whole loop with 270 ps to spare at SS, and took 551 ps from the head pin of P0 to the grant pin of P3, wires included, against the 700 ps given to that part. The partition alone missed its head output by 5.5 ps, since a register, its inverter and the output buffer take about 105 ps at SS. The loop is therefore split again with 50 ps moved from the top's logic to the partition's clock-to-pin share, which still leaves the top about 100 ps over its measured part. Flat timing stays the check of the whole loop.

A top register that feeds the partition (epoch, force strobes, the registered reset) is given the loop's 100 ps from clock to pin and its 150 ps of wire, 250 ps in all. A partition output that goes to a top register (link reports and events) is given 150 ps of wire and the 115 ps of setup and derate that remain of the loop's 150 ps once the uncertainty is taken out, 265 ps in all.

The links come from the die pins, where the PCS leaves 470 ps. A further 30 ps covers the north channel, where the mirrored partitions' link bits cross, so the partition sees 500 ps.

The cell bus of an outer partition runs about 250 um in one cycle, through the 12 um channel and the inner partition's feedthrough, to the top's input register. The cell register is given 200 ps from clock to pin, so its output delay is 1,176 − 35 − 200 = 941 ps. The feedthrough input arrives 220 ps after the clock (200 ps in the outer partition and 20 ps of channel). The feedthrough is given 300 ps across the partition, so its output delay is 1,176 − 35 − 220 − 300 = 621 ps, which the top spends on the wire from the inner partition's east edge to its input register. The first split gave the cell register 150 ps, which the partition's tree met with 6 ps to spare at best, while flat timing (889f3ff) found 979 ps of slack on the whole path at SS. The 50 ps moved to the partition come out of the top's wire after the feedthrough, which flat timing found far from binding.

``scan_en`` is held at 0 by case analysis in functional mode and at 1 in shift mode, so it has no budget of its own in either mode. In shift mode the scan ports of the top carry 1,500 ps at the die pins, and the top's wire to a partition's scan pins is given 500 ps, so the partition sees 2,000 ps at its scan ports. In functional mode scan_in is held and scan_out is not read, and the partition's scan ports carry a nominal 500 ps. A partition's chain runs from the top's scan port to the partition's pin with no register between, so in functional mode the top's budget and its route share those 500 ps in the same way: the route from a south pin to the far partition takes up to 250 ps at SS and the partitions' registers sit up to 50 ps from the top's mean, which leaves the top's scan ports 200 ps. With 500 ps at the top too, the top delivered ``scan_in[26]`` to ``u_part3`` 760 ps after that partition's mean, and missed setup by 90.7 ps at SS once the partition's chain head had taken 13 hold buffers (``clean-4``). The functional budgets are kept in shift mode.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - maximum delay (ps)
     - part outside the partition
   * - ``link_data``, ``link_valid``, ``link_sop``
     - in
     - 500
     - PCS 470, north channel 30
   * - ``grant_valid``, ``grant_link``, ``grant_lane``
     - in
     - 800
     - partition clock to pin 150, wire 150, top logic 350, wire 150
   * - ``epoch``, ``force_valid``, ``force_version``, ``core_rst_n``
     - in
     - 250
     - top clock to pin 100, wire 150
   * - ``thru_in_*``
     - in
     - 220
     - outer partition clock to pin 200, channel 20
   * - ``head_valid``, ``head_version``
     - out
     - 991
     - all of the loop but the partition's 150
   * - ``cell_data``, ``cell_valid``, ``cell_lane``, ``cell_parity``
     - out
     - 941
     - all of the cycle but the partition's 200
   * - ``thru_out_*``
     - out
     - 621
     - top wire and input register
   * - ``link_version``, ``link_oldest``, ``event_*``
     - out
     - 265
     - wire 150, top setup and derate 115
   * - ``scan_in``, ``scan_out``
     - in, out
     - 500 (functional), 2,000 (shift)
     - tester 1,500 and top wire 500 in shift

Every input is driven by a ``BUFx4_ASAP7_75t_R``, and every output drives 4 fF, which stand for the top's repeater and a short wire. The timing views of the partition are written without the driving cells, so that the clock port's driver is not counted into every arc.

Partition views at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~

OpenSTA's ``write_timing_model`` writes one delay table an arc, taken from the late analysis and without the derate: the clock-to-output of a partition pin is the longest path to it, over the larger of each cell pin's capacitance range. The top's 5% early derate then shortens that late figure, where flat timing shortens the early one. On a register, an inverter and a BUFx4 under four BUFx4 clock stages, the early path at SS is 241.0 ps and the view's arc 248.5 ps at the same load, 3% apart. On the boundary path ``cell_data[471]`` of ``clean-5``, the top read hold through the views 22.9 ps better at SS and 14.9 ps better at FF than flat timing (``runs/closure_4.rst``). That gap, about 24 ps on an early path of about 400 ps without derate, asked for at most 0.95 x 0.944 = 0.897, and the top's SDC of both modes gives the partition views an early cell derate of 0.88 in place of 0.95, 1.7% below it. ``check/view_derate.tcl`` (``make check-view-derate``) measures the bound on the routed partition, in the view's own session with every input at 0 ps outside: for each output, rise and fall apart, the early derated arrival over the late arrival without derate. A derate at or below the smallest ratio reads no hold path from a partition output better than flat timing does. The check ends in ``VIEW-DERATE PASS`` or ``VIEW-DERATE FAIL`` for each corner, exits with 1 when the SDC's derate lies above the smallest ratio and with 2 when the SDC gives no derate, the extraction is missing or no output has a driver or an arrival, and is seen to fail by ``make check-view-derate-bad``. On the hand-off partition of ``clean-6`` the smallest ratio is 0.9130 at SS (``cell_data[511]``, 372.5 against 408.0 ps) and 0.9184 at FF, so 0.88 leaves 13.5 ps at SS and 9.4 ps at FF on those outputs for what the view session leaves out, such as the real clock slew at the pin (``runs/view_derate.rst``). The setup side needs no change: late against late, both with 5%. The views' setup and hold checks at the partition's inputs also carry no derate of the partition's own tree; at the top they are left as written and flat timing (``make check-flat-timing``) is the check of those paths.

Model checking of the release order
-----------------------------------

The release ordering rule is checked with two Murphi models in ``model/``, run by ``make model`` with rumur. Both use the smallest size at which requests collide, and both hold versions as offsets from the epoch (older, current, next), which gives the same comparisons as the 4-bit modulo-16 numbers of the design while no more than three versions are live. Every advance of the epoch checks that bound.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - run time (2 threads)
     - result
   * - ``rsq_messages.m``
     - 2 links, link channel of 1 cell, queue of 2 cells, one judged cell awaiting commit
     - 9,644,952
     - 155 s
     - no error
   * - ``rsq_pipeline.m``
     - P0 with 2 links, P1 with 1 link, 1 cell a link, 2 lanes, 4 table slot stages
     - 423,020
     - 159 s
     - no error

Message model
~~~~~~~~~~~~~

The message model contains the fabric, one channel a link, the receiver, the judged cell awaiting commit, the queues, the link versions, the epoch, the link timeout and force strobe, the two table halves and the release. The fabric sends data and idle cells of its current version and markers of the next version. Any cell can arrive with a bad CRC, and the link can fail inside any cell, which leaves the cell open until the next start of cell. A link timeout can occur at any time while its conditions hold, and its strobe carries the version being left.

The checks are:

- no cell is released while a cell of the previous version is queued, or while a good data cell of that version can still reach a link that has not passed to the newer version
- the table half read for a released cell holds the configuration of that cell's version
- a good cell falls to the version checks only on a link that was forced past it
- every slot is reserved once and released once, and no commit meets a full queue
- no queue holds a cell older than the epoch, and every link is at the epoch or the next
- from every reachable state every queue can drain (rumur liveness, with credit always given)

Queues and channels are FIFO arrays in this model, so per-link order and the absence of duplicates hold by construction. The loss check is made on every drop path instead.

Pipeline model
~~~~~~~~~~~~~~

One rule firing is one rising edge of ``core_clk``. The model contains the registers of the release loop as the plan states them:

.. list-table::
   :header-rows: 1

   * - register
     - loads at
   * - ``head_valid``, ``head_version`` (partition report)
     - ``g+2``, from the queue after the pop
   * - ``link_version``, ``link_oldest`` (partition report)
     - the edge after a commit or pop
   * - top input registers of the link reports
     - one edge after the partition report
   * - epoch register
     - the edge after no top input register shows the epoch as ``link_oldest``
   * - partition copy of the epoch
     - one edge after the epoch register
   * - scheduler mask
     - ``g+1``, links granted in cycle ``g``
   * - grant register
     - ``g+1``
   * - cell register with ``cell_parity``
     - ``g+2``, after the pop in cycle ``g+1``
   * - top input register of the cell bus, lane register
     - ``g+3``, ``g+4``
   * - table slot stages
     - ``g+1`` to ``g+4``, memory used in cycle ``g+4``
   * - partition force register
     - one edge after the strobe, taken only at the version being left

The scheduler may grant any eligible head within the plan's limits: one grant a partition, two a cycle on different lanes, none in a table slot, none to a masked link. The link side commits a data cell or a marker, completes a head load, or starts a link timeout, on one link a cycle. Software asks for a table write to the next version's half, which takes a slot.

The checks are:

- no link is granted twice for one cell, and every pop is of a granted, whole head
- the head report matches the queue head at every grant
- no newer cell is granted while an older one is queued, or while a link has not passed to the granted version
- ``cell_parity`` equals the parity of the cell's version, and the half read at the lookup holds that version
- a table access never meets a lookup, and two cells never steer to one lane
- from every reachable state every queue can drain, and every table request gets a slot

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each check was run once against a faulty copy of its model. Every copy failed with the expected error, and each trace is also a directed test for the bench.

.. list-table::
   :header-rows: 1

   * - fault put into the copy
     - error
     - trace, as a directed test
   * - epoch advances when every link has passed, without looking at the queues
     - queue holds a cell older than the epoch
     - link 1 queues a good data cell of ``E``, link 0 passes to ``E+1`` by a marker, link 1 is forced to ``E+1`` by its timeout, and the epoch advances with the cell still queued
   * - scheduler mask removed
     - link granted twice for one cell
     - a cell of ``E`` becomes the whole head of link 1 and is granted in cycle ``g``, and the unchanged head report in cycle ``g+1`` gives a second grant to the same cell
   * - lookup half taken from the live epoch instead of ``cell_parity``
     - lookup reads a half written for another version
     - links 0 and 1 pass to ``E+1``, link 2 holds the last cell of ``E`` and commits its marker, the cell is granted in cycle ``g``, the epoch advances at edge ``g+4``, and the lookup in cycle ``g+4`` reads the half of ``E+1``

Counterexample in the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first version of the link timeout dropped, with the open cell, every cell of the link that had had its last beat but was not yet queued. The message model found that a good data cell is then lost and counted nowhere: link 0 passes to ``E+1``, link 1 stays silent until its timer is a few cycles from ``LINK_TIMEOUT`` and then carries one good data cell of ``E``, and the timer expires between the cell's last beat and its commit. The timer restarts on ``event_commit``, about four cycles after the last beat, so the window is short but open on every forced link. The rule is now that only the open cell is dropped, and a cell whose last beat came before the force is judged as usual, so every complete cell is either queued or counted. A cell of ``E`` on a link forced to ``E+1`` is safe for order, because ``link_oldest`` reports it from its judgement, through its commit, until its release, and the epoch waits for it. The bench case ``timeout_sweep`` moves such a cell's last beat across the force on every link. The trace is the bench case ``timeout`` (force against a complete cell).

Decisions the specification leaves open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The fabric keeps its links within one version of each other and starts a version only when its table half has been written. The specification's rule that ``E+2`` waits for the epoch to reach ``E+1`` is kept as well. Without the first rule a link that is forced past several versions can, after 16 version changes, deliver an old cell that the 4-bit window takes for a new one. Cells older than the skew do not occur in practice, so no change is proposed.
- A force strobe is applied in the partition before the epoch can advance. In the design the strobe passes one register and the advance at least three, so the message model makes the advance wait for a pending strobe.
- The judgement of a cell waits until the previous cell of the link has committed. With the design's cell spacing of eight beats this is the only order that occurs.
- In the pipeline model the fabric starts ``E+1`` only while the partition copy of the epoch equals the epoch register. A cell of ``E+2`` judged in the cycle after an advance would be dropped as ``VERSION_WINDOW``, since the copy is one cycle behind. The fabric cannot see an advance that soon, because ``EPOCH`` is read over AXI4-Lite.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- Credits are always available in the message model and are a free choice each cycle in the pipeline model. The counters and their saturation are covered by the bench.
- Arbitration is any choice within the plan's limits, so the round robin and the rotating partition pointer are not modelled, and fairness between links is not checked. Deadlock freedom is shown for some order of service, not for the plan's own.
- The link timer is a free choice while its conditions hold. Its length against the skew is not modelled.
- The message model has two links and one partition in effect, because releases are interleaved. Three links did not finish within five minutes (36 million states, no error).
- The pipeline model holds one cell a link, so a prefetched next head is not modelled and the report after a pop always shows an empty head. Two cells a link did not finish within five minutes (3.2 million states, no error). The case of R6, a next cell one version newer at ``g+3``, is therefore left to the bench.
- A data cell that moves its link, after a lost marker, is modelled in the pipeline as a marker and a data cell one cycle apart. The receiver, CRC and skid buffer are not modelled in the pipeline, and the link side changes one link a cycle.
- Resets, register accesses other than table writes, and the output stage after the lookup are not modelled.
