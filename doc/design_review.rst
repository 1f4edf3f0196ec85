Design review
=============

The plan was reviewed against the requirements before design work started, by working concrete cases through it. A second review of the plan added cases C1 to C5. Every row below names the bench run (``+test=NAME`` of ``tb/rsq_tb.sv``), the model or the flow run that covers it. The status of each run is in the README and in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A core reset alone sets the epoch and every link to 0 while the fabric is at version 6, so later markers fall outside the window and cells leave with no barrier and the wrong table half.
     - high
     - The epoch and the link versions load from ``START_VERSION`` (``axi_clk`` domain) at the end of ``core_rst_n``.
     - ``core_reset``
   * - R2
     - Credits reloaded by a core reset overrun a traffic manager that still holds cells, and a credit checked at grant but spent later lets four cells through on one credit.
     - high
     - Counters start at zero after ``core_rst_n`` and the traffic manager advertises its free buffers. The scheduler spends a credit when it grants.
     - ``credits``, ``core_reset``
   * - R3
     - A lost marker lets a link's newer cells commit as the old version and leave early, and the timeout comes too late to help.
     - high
     - Every cell carries its version, and a link passes to the next version at its first good cell that carries it. The timeout serves only a link with no good cell.
     - ``lost_marker``, ``timeout``, ``rsq_messages.m``
   * - R4
     - A one-cycle core pulse launched on the ``core_clk`` edge that coincides with an ``axi_clk`` edge is gone before the next ``axi_clk`` edge, so events are missed and a read can hang.
     - medium
     - The core keeps the ``axi_clk`` phase, holds transfers across an ``axi_clk`` edge and takes each request once. Counters live in the core domain.
     - ``errors`` (back-to-back events, every counter exact), ``registers`` (reads at both phases)
   * - R5
     - An AXI access accepted before a core reset never completes.
     - high
     - Core-domain accesses get no ready while the core is in reset, and one already accepted ends with SLVERR.
     - ``core_reset``
   * - R6
     - A head report one stage behind the pop lets a cell be granted twice, and a table half chosen by the live epoch gives the last old cell the new bitmap.
     - high
     - Head reports take the new head in the cycle after the grant register loads, so the one-cycle mask covers the only stale cycle. The cell's version parity selects the table half.
     - ``versions``, ``rsq_pipeline.m``
   * - R7
     - The workload as written could not reach 1.99 cells a cycle, since the link mix offers 1.838 and markers broke the window.
     - medium
     - The workload builds a backlog of at least 56 cells a queue and measures over a window of at least 4,000 cycles with no marker.
     - ``workload``
   * - R8
     - A table write takes one lane's slot while the other lane reads the same single-port SRAM.
     - medium
     - A table access stops both lanes' lookups for its slot. Entries are staged from two 32-bit writes.
     - ``registers``
   * - R9
     - The partition's cell count and utilization did not add up against its flop count.
     - medium
     - The partition is sized from its flop count, and utilization is standard-cell area over the core less macros and halos.
     - first synthesis and placed utilization of ``rsq_part`` (``runs/``)
   * - R10
     - The channels could not carry the outer partitions' cell buses, and the mirrored links cross bit by bit.
     - medium
     - The cell bus passes the inner partition through a buffered feedthrough, and the top wires the mirrored partitions' links in reverse order.
     - global route of ``rsq``, channel overflow
   * - R11
     - The ``axi_clk`` tree is about 170 ps earlier than the top's ``core_clk`` registers, so the crossing bits need hold buffers that the list does not have.
     - medium
     - The ``axi_clk`` tree gets the insertion delay of the top's ``core_clk`` registers.
     - flat timing at FF, hold on the crossing paths
   * - C1
     - A link that fails inside a cell keeps its partial cell in flight, so its oldest version never advances and a forced link still blocks the epoch.
     - high
     - A force drops the link's open and uncommitted cells and ignores its beats until the next ``link_sop``. ``link_oldest`` counts committed cells only.
     - ``timeout``
   * - C2
     - A table access just after an epoch change addresses the old half as "not in use" and takes the SRAM port from the last old cell's lookup.
     - high
     - Every table access takes a slot without grants, whichever half it addresses.
     - ``registers``, ``rsq_pipeline.m``
   * - C3
     - A force strobe that crosses with the link's own marker moves the link two versions on, and its newer cells are then dropped as old.
     - high
     - The strobe carries the version being left, and the partition ignores it unless the link is still at that version.
     - ``timeout``, ``rsq_messages.m``
   * - C4
     - Credits sent while the core reset is still in its synchronizer are lost for good.
     - medium
     - The output ``out_credit_ready`` rises in the first cycle in which credits are counted, and the traffic manager advertises only after it rises.
     - ``credits``, ``core_reset``
   * - C5
     - After ``axi_rst_n`` alone, a core response held from before the reset answers the first new read.
     - medium
     - The synchronized AXI reset cancels pending core requests and responses, and the ``axi_clk`` phase toggle is reset by the core reset only.
     - ``axi_reset``
