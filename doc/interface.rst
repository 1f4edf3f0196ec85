RSQ interface
=============

RSQ takes cells from 16 fabric links and releases them to the traffic manager on two output lanes, in version order. This manual gives what is seen at the ports and registers of the top level ``rsq``. The internal structure is in ``plan.rst``.

Ports
-----

All data ports are sampled or driven on the rising edge of the clock named in the table. Link ``k`` uses ``link_data[64k+63:64k]``, ``link_valid[k]`` and ``link_sop[k]``. Lane ``l`` uses ``out_cell[512l+511:512l]``, ``out_bitmap[64l+63:64l]``, ``out_valid[l]`` and ``out_credit[l]``.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - function
   * - ``core_clk``
     - 1
     - in
     -
     - core clock, 850 MHz
   * - ``axi_clk``
     - 1
     - in
     -
     - register clock, 425 MHz, ``core_clk`` divided by two
   * - ``core_rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``axi_rst_n``
     - 1
     - in
     - async
     - register reset, active low
   * - ``link_data``
     - 1024
     - in
     - ``core_clk``
     - link beats
   * - ``link_valid``
     - 16
     - in
     - ``core_clk``
     - beat valid, one bit a link
   * - ``link_sop``
     - 16
     - in
     - ``core_clk``
     - start of cell, one bit a link
   * - ``out_cell``
     - 1024
     - out
     - ``core_clk``
     - released cells, one a lane
   * - ``out_bitmap``
     - 128
     - out
     - ``core_clk``
     - queue bitmap of each released cell
   * - ``out_valid``
     - 2
     - out
     - ``core_clk``
     - cell valid, one bit a lane
   * - ``out_credit``
     - 2
     - in
     - ``core_clk``
     - one cell of credit per pulse, one bit a lane
   * - ``out_credit_ready``
     - 1
     - out
     - ``core_clk``
     - high while the credit counters count
   * - ``s_axi_awaddr``
     - 16
     - in
     - ``axi_clk``
     - write address
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - 1
     - in, out
     - ``axi_clk``
     - write address handshake
   * - ``s_axi_wdata``
     - 32
     - in
     - ``axi_clk``
     - write data
   * - ``s_axi_wstrb``
     - 4
     - in
     - ``axi_clk``
     - write strobes, ignored
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - 1
     - in, out
     - ``axi_clk``
     - write data handshake
   * - ``s_axi_bresp``
     - 2
     - out
     - ``axi_clk``
     - write response
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - 1
     - out, in
     - ``axi_clk``
     - write response handshake
   * - ``s_axi_araddr``
     - 16
     - in
     - ``axi_clk``
     - read address
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - 1
     - in, out
     - ``axi_clk``
     - read address handshake
   * - ``s_axi_rdata``
     - 32
     - out
     - ``axi_clk``
     - read data
   * - ``s_axi_rresp``
     - 2
     - out
     - ``axi_clk``
     - read response
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - 1
     - out, in
     - ``axi_clk``
     - read data handshake
   * - ``scan_en``
     - 1
     - in
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - 41
     - in
     - per chain
     - scan chain inputs
   * - ``scan_out``
     - 41
     - out
     - per chain
     - scan chain outputs

Every output is driven from a register. Scan chains 0 to 31 belong to the partitions, eight each (chain ``8p+c`` is chain ``c`` of ``u_part{p}``), chains 32 to 39 to the top's ``core_clk`` registers, and chain 40 to its ``axi_clk`` registers. Each chain lies wholly within one level and one clock domain, so chains 0 to 31 are tested at the partition and chains 32 to 40 at the top. The SDFH scan flops have an inverting output, so each chain inverts its data once for every flop.

Clocks and resets
-----------------

``axi_clk`` must be ``core_clk`` divided by two, with its rising edges on every second rising edge of ``core_clk`` at the pins within the skew given in the integration notes. Transfers between the two domains are timed as synchronous single-cycle paths and use no synchronizer.

Each reset may assert asynchronously and must stay asserted for at least four cycles of its clock. Inside RSQ each one passes a two-flop synchronizer, so it takes effect two or three cycles after the pin changes, and it ends two or three cycles after the pin rises.

.. list-table::
   :header-rows: 1

   * - reset
     - effect while asserted
     - state at its end
   * - ``core_rst_n``
     - link beats ignored, ``out_valid`` and ``out_credit_ready`` low, credits not counted, core-domain register accesses not accepted
     - queues empty, credits zero, epoch and every link version equal to ``START_VERSION``, counters and sticky status zero, group table contents kept
   * - ``axi_rst_n``
     - no AXI handshake (every ready and valid output low), accesses not yet carried out in the core domain cancelled
     - configuration registers at their defaults; the core domain runs on throughout and uses the defaults

A core-domain register access that has been accepted when ``core_rst_n`` asserts ends with SLVERR. A core-domain access that arrives while the core domain is in reset waits, with its ready low, until the reset ends, and is then carried out. An access to an ``axi_clk`` register is answered as usual during a core reset, and an address outside the map is answered DECERR at once. An access accepted in the first cycle after either reset ends is carried out normally.

Link beats are taken from the first cycle in which ``out_credit_ready`` is high. A beat in an earlier cycle is ignored, so a cell whose ``link_sop`` comes before that cycle is lost, and its later beats are counted as ``FRAMING``.

Cells
-----

A cell is eight 64-bit beats. Beat ``b`` forms bits ``[64b+63:64b]`` of the 512-bit cell, and the cell leaves on ``out_cell`` in that form, unchanged.

.. list-table::
   :header-rows: 1

   * - bits of beat 0
     - field
   * - ``[1:0]``
     - type: 0 idle, 1 data, 2 marker, 3 reserved
   * - ``[7:4]``
     - version
   * - ``[24:16]``
     - multicast group (data cells)

The rest of the cell is payload, except bits ``[63:32]`` of beat 7, which hold the CRC. The CRC is CRC-32/MPEG-2 (polynomial 0x04C11DB7, initial value 0xFFFFFFFF, no reflection, no final inversion) over 480 bits taken in this order: bits 63 down to 0 of beats 0 to 6, then bits 31 down to 0 of beat 7. This equals the catalogued CRC-32/MPEG-2 over 60 bytes in which each beat is written most significant byte first.

A data cell carries the version under which its flow was pinned, a marker carries its link's new version, and an idle cell carries its link's current version. Cells with a reserved type are dropped as framing errors.

Links
-----

A beat is taken in each cycle in which ``link_valid[k]`` is high. ``link_sop[k]`` is read only with ``link_valid[k]`` and marks beat 0. ``link_valid`` may be low for any number of cycles inside a cell.

Versions are 4-bit numbers compared modulo 16 against the epoch ``E``, the oldest version still live in RSQ. Only ``E`` and ``E+1`` are live. Each link has a current version, which is ``E`` or ``E+1``. The fabric must not send version ``E+2`` on any link before the epoch has advanced to ``E+1``, which it does once every link has carried a cell of ``E+1`` and no cell of ``E`` is queued.

A cell is judged after its eighth beat, in the order of this table, and counted at most once.

.. list-table::
   :header-rows: 1

   * - condition
     - outcome
     - counter
   * - ``link_sop`` while a cell is open, or a beat with no cell open
     - the open cell, or the beat, is dropped; a new cell starts on ``link_sop``
     - ``FRAMING`` (once a dropped cell or beat)
   * - data cell with no free queue slot at its beat 0
     - whole cell dropped
     - ``QUEUE_FULL``
   * - CRC bad, data cell
     - not queued
     - ``CRC_DATA``
   * - CRC bad, marker, idle or reserved cell
     - ignored
     - ``CRC_CONTROL``
   * - reserved type
     - dropped
     - ``FRAMING``
   * - version neither ``E`` nor ``E+1``
     - dropped
     - ``VERSION_WINDOW``
   * - version ``E`` on a link at ``E+1``
     - dropped
     - ``VERSION_OLD``
   * - good data cell
     - queued
     -
   * - good marker or idle cell
     - no queue slot taken
     -

Every good data, marker or idle cell of version ``E+1`` on a link at ``E`` moves that link to ``E+1``. A reserved cell never moves its link. The change takes effect in arrival order, after every earlier cell of the link has been queued, so a lost marker is replaced by the link's next good cell. The queue of a link holds 64 data cells. A slot is taken at beat 0 and released when the cell leaves its queue for the output. A data cell dropped after its last beat releases its slot to a data cell whose beat 0 is on the pins two or more cycles after that last beat, but not to one whose beat 0 comes in the next cycle.

Link timeout
~~~~~~~~~~~~

While the epoch waits for a change (some link is at ``E+1``), each link at ``E`` runs a timer that restarts on every good cell of that link. When the timer reaches ``LINK_TIMEOUT`` cycles, the link is forced to ``E+1``. Its open cell is dropped, and its beats are ignored until its next ``link_sop``. Neither the cell nor those beats are counted, whether or not a cell was open. A cell whose last beat came before the force is judged as usual, against the link version before the force, so a good cell of ``E`` is queued and every complete cell is either queued or counted. Cells already queued on the link are released as usual. Bit ``k`` of ``LINK_FORCED`` is set, and ``LINK_TIMEOUT_EVENTS`` counts one. A force that reaches a link which has already passed to ``E+1`` by a cell of its own has no effect on the link, but the timeout still sets the link's ``LINK_FORCED`` bit and counts one event.

At the pins the force takes effect ``LINK_TIMEOUT`` + 8 cycles after the last beat of the first good cell of ``E+1`` on any link, or ``LINK_TIMEOUT`` + 7 cycles after the last beat of the link's own last good cell, whichever is later. A good cell of the link does not delay the force if its last beat comes in the five cycles before the force's cycle as the earlier cells give it. A last beat in the cycle before still completes its cell, and a beat in that cycle or later is ignored as above.

Release
-------

A queued cell of version ``E`` may be released. Cells of ``E+1`` wait until the epoch advances. Each link releases its own cells in arrival order. In each cycle RSQ releases at most two cells, at most one from each group of four links (links ``4p`` to ``4p+3``), and at most one on each lane with credit. Which eligible link is served first is free. Links within a group are served round robin and the groups by a rotating priority, so no eligible link waits for ever while a lane has credit. The order between two cells that leave on different lanes in one cycle is free.

A released cell leaves on one lane with its bitmap, the 64-bit entry of the group table for the cell's multicast group in the half given by bit 0 of the cell's version. ``out_cell`` and ``out_bitmap`` keep their last values while ``out_valid`` is low, and are zero after ``core_rst_n``.

From the last beat of the last link's marker on the pins to the first newer cell on a lane takes at most 16 cycles of ``core_clk``, when a newer cell is at the head of its queue and each lane has at least one credit. In this design the newer cell is first valid 13 cycles after the cycle of that last beat, and also 13 cycles after the last beat of the last link's first good data cell of ``E+1`` when that link's marker was lost and its queue is empty.

Credits
-------

Each lane has a credit counter of 0 to 63. A pulse on ``out_credit[l]`` adds one credit, and each cell granted to lane ``l`` takes one. A grant and a pulse in one cycle leave the count unchanged, at 63 as well. A pulse on the pins in cycle ``c`` meets the grant of the cell that is first valid on that lane in cycle ``c+7``. A pulse that would take the count past 63 with no grant is lost and sets bit ``l`` of ``CREDIT_ERROR``. No cell is granted to a lane with no credit.

``out_credit_ready`` is low while the core domain is in reset and rises in the first cycle in which pulses are counted. Pulses while it is low are ignored. The traffic manager starts to advertise its free buffers after ``out_credit_ready`` rises. Nine credits a lane sustain one cell a cycle on that lane when each credit is returned by a pulse in the cycle after its cell is valid on the lane, and eight do not. Every further cycle of return time needs one more credit.

Registers
---------

The AXI4-Lite port has a 16-bit byte address and 32-bit data. Every access is a whole word. ``s_axi_wstrb`` is ignored. The port handles one access at a time. It chooses the next access in an ``axi_clk`` cycle in which it holds no access, and raises the ready of that access in the following cycle. A write whose address and data are both valid in that cycle goes before a read that is valid then. A read address that is valid alone in that cycle is taken, even if the write becomes whole while ``s_axi_arready`` is high. A write is accepted with ``s_axi_awready`` and ``s_axi_wready`` high in the same cycle. The next access is chosen after the response of the last one has been taken.

Registers in the ``axi_clk`` domain answer in the cycle after the access is accepted. Registers in the ``core_clk`` domain are reached through a request to the core, and answer a few cycles later. Group table accesses also wait for a free table slot.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - domain
     - reset
     - function
   * - 0x0000
     - ``START_VERSION``
     - RW, bits [3:0]
     - axi
     - 0
     - epoch and link versions at the end of ``core_rst_n``
   * - 0x0004
     - ``LINK_TIMEOUT``
     - RW, bits [15:0]
     - axi
     - 1024
     - cycles without a good cell before a link is forced. At 0 a waiting link is forced at once. A value written below a timer that has already passed it forces the link at once. Every forced link counts exactly one ``LINK_TIMEOUT_EVENTS`` event at any value, 0 included
   * - 0x0100
     - ``EPOCH``
     - RO, bits [3:0]
     - core
     - ``START_VERSION``
     - current epoch
   * - 0x0104
     - ``LINK_FORCED``
     - RW1C, bits [15:0]
     - core
     - 0
     - sticky, one bit a link forced by the timeout
   * - 0x0108
     - ``CREDIT_ERROR``
     - RW1C, bits [1:0]
     - core
     - 0
     - sticky, one bit a lane whose counter saturated
   * - 0x010C
     - ``CREDITS``
     - RO
     - core
     - 0
     - credit count of lane 0 in bits [5:0], lane 1 in bits [21:16]
   * - 0x0200
     - ``CELLS_OUT``
     - RO
     - core
     - 0
     - cells released on both lanes, each counted in the cycle it is valid on its lane
   * - 0x0204
     - ``CRC_DATA``
     - RO
     - core
     - 0
     - data cells with a bad CRC
   * - 0x0208
     - ``CRC_CONTROL``
     - RO
     - core
     - 0
     - marker, idle and reserved cells with a bad CRC
   * - 0x020C
     - ``FRAMING``
     - RO
     - core
     - 0
     - framing errors
   * - 0x0210
     - ``QUEUE_FULL``
     - RO
     - core
     - 0
     - data cells dropped for want of a slot
   * - 0x0214
     - ``VERSION_OLD``
     - RO
     - core
     - 0
     - cells older than their link's version
   * - 0x0218
     - ``VERSION_WINDOW``
     - RO
     - core
     - 0
     - cells outside the two live versions
   * - 0x021C
     - ``LINK_TIMEOUT_EVENTS``
     - RO
     - core
     - 0
     - links forced by the timeout
   * - 0x2000 to 0x3FFF
     - ``GROUP_TABLE``
     - RW
     - core
     - kept
     - group table, see below

The eight counters at 0x0200 to 0x021C are 32 bits wide, count every event of all 16 links exactly, however many fall in one cycle, and wrap. A read of any core-domain register outside the group table, ``EPOCH``, ``CREDITS`` and ``LINK_FORCED`` included, returns the value that the register held two ``core_clk`` cycles before ``s_axi_rvalid`` is first high. Counted from the pins, a read includes an event when its response is first valid at least the number of cycles given below after the event, and not when it is first valid one cycle sooner. A read that must match an exact figure is made with the links and lanes idle.

.. list-table::
   :header-rows: 1

   * - event
     - counted from
     - cycles to the response
   * - judged cell (``CRC_DATA`` to ``VERSION_WINDOW``)
     - the cell's last beat
     - 9
   * - framing error of a beat (``FRAMING``)
     - the stray beat, or the ``link_sop`` that drops an open cell
     - 9
   * - ``CELLS_OUT``
     - the first cycle in which the cell is valid on its lane
     - 4
   * - credit pulse (``CREDITS``)
     - the pulse
     - 4
   * - force (``LINK_FORCED``)
     - the cycle in which the force takes effect
     - 3
   * - force (``LINK_TIMEOUT_EVENTS``)
     - the cycle in which the force takes effect
     - 4

Bits outside a register's named fields read as zero, and writes to them are ignored. Writes to read-only registers are ignored and answered OKAY. An address whose bits [1:0] are not zero is outside the map. An address outside the map is answered DECERR, and a write to it has no effect. A core-domain access cut by ``core_rst_n`` is answered SLVERR, and a write so answered, or cut by ``axi_rst_n``, may or may not have been carried out. Every other access is answered OKAY. A write of 1 to a bit of ``LINK_FORCED`` or ``CREDIT_ERROR`` clears it, and an event in the same cycle sets it again.

Group table
~~~~~~~~~~~

Entry ``g`` of half ``h`` is at byte address ``0x2000 + 0x1000*h + 8*g``, with bits [31:0] at that address and bits [63:32] four bytes above it. A write to the low word is held in a staging register, which ``core_rst_n`` clears. A write to the high word writes the entry, with the staged low word, into both lane copies, and leaves the staged word in place, so a later high-word write alone uses it again. A read of either word reads the entry from lane 0's copy. Software normally writes the half that is not in use, which is the half of parity ``(E+1) mod 2`` before version ``E+1`` starts, but any access is safe at any time.

Every table access, a write to the low word included, takes one release slot: RSQ grants no cell in one cycle, and the access uses the memories in the cycle in which that slot's lookups would have been. A cell released at any time, before or after an epoch change, therefore gets the entry of its own version's half as it stood when its lookup was made. A write and a lookup of the same entry are never in the same cycle. The order of a table write and a cell lookup in different cycles is the order of their slots.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - AXI write and read waiting while the port holds no access
     - the write first if its address and data were both valid in the cycle of the choice, otherwise the read
   * - AXI write and read of one register, in turn
     - each sees the other in the order accepted
   * - table access and cell lookups
     - the access takes a slot without grants, lookups never meet it
   * - two eligible links in one group
     - one is granted, the other waits, round robin in the group
   * - two grants in one cycle
     - always from different groups, on different lanes
   * - grant and credit on one lane in one cycle
     - the count is unchanged
   * - credit at a count of 63
     - lost, ``CREDIT_ERROR`` set, unless a grant on the lane falls in the same cycle, which keeps the count at 63 with no error
   * - event and write-1-to-clear of one sticky bit in one cycle
     - the bit stays set
   * - link timeout and the link's own first cell of ``E+1``
     - the link moves to ``E+1`` once
   * - core-domain access and ``core_rst_n``
     - accepted access ends SLVERR, waiting access held until the reset ends, and a read waiting behind a held write waits too
   * - any access and ``axi_rst_n``
     - no response; a core-domain access not yet carried out is cancelled, one already carried out stands
   * - ``link_sop`` inside an open cell
     - open cell dropped, new cell starts

Electrical
----------

.. list-table::
   :header-rows: 1

   * - interface
     - driver
     - load
     - reason
   * - links, credits
     - ``BUFx4_ASAP7_75t_R``
     - 
     - the PCS and traffic manager flops stand next to the north edge
   * - output lanes, ``out_credit_ready``
     - 
     - 4 fF
     - one receiving flop and a short wire in the traffic manager
   * - AXI4-Lite
     - ``BUFx4_ASAP7_75t_R``
     - 6 fF
     - a register slave on the chip's control bus, a short wire away
   * - clocks, resets, scan
     - ``BUFx4_ASAP7_75t_R``
     - 4 fF
     - driven from the chip's clock and test controllers
