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
     - 17,000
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

Version ``k`` of a 16-bit version bus is bits ``[4k+3:4k]``. ``event_commit`` marks each good cell of any type, and the other events each counted case of the cell rules in ``interface.rst``. A framing event is one bit a cycle, whatever it drops.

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

The version change of a good cell travels through the skid buffer with the cell, so it takes effect after every earlier cell of the link has been queued. A force strobe is taken only if ``force_version`` equals the link version. It moves the link version on by one, marks the open cell and every uncommitted cell of the link as dropped, and makes the receiver ignore beats until the next ``link_sop``.

SRAM port and cell buffers
--------------------------

Each link has one single-port 256x128 SRAM. Writes come at most once every two cycles and reads four times a cell. The schedule gives the port to a write when the skid buffer cannot take two more beats, and otherwise to a read when a cell buffer is waiting for a word. At the link mix of the requirements the port is 92% busy, and the skid buffer holds beats while reads take the port.

Each link holds its head cell and prefetches the next one, in two 512-bit buffers used as a two-entry queue and loaded a word at a time behind clock gates. Read data is taken two edges after the read address, so a cell takes at least five cycles to load. A queue slot is freed when its cell is popped from the head buffer.

``link_oldest`` is the version of the oldest cell of the link that has been committed and not yet popped, or ``link_version`` when there is none. The queue keeps this from the version of its oldest cell and one version boundary, since a queue holds cells of at most two versions. The head report gives ``head_valid`` when the head buffer holds a whole cell, and ``head_version`` from its header.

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

The top registers every partition's ``link_version`` and ``link_oldest``. The epoch advances by one, modulo 16, in the cycle after no link reports it as ``link_oldest``. The epoch register feeds the scheduler directly and each partition through one register. After ``core_rst_n`` the epoch is ``START_VERSION``.

Each link has a timer in ``rsq_epoch``. It counts while the link reports ``link_version`` equal to the epoch and some other link reports the epoch plus one, and it restarts on every ``event_commit`` of the link, on every epoch change, and while these conditions do not hold. When it reaches ``LINK_TIMEOUT``, the top sends a one-cycle force strobe with ``force_version`` equal to the epoch, sets the link's ``LINK_FORCED`` bit and counts one timeout event. The timer restarts then, so a strobe that is ignored because the link has moved on by itself is harmless.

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
