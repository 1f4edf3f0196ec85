RSQ integration notes
=====================

RSQ is delivered as one hardened block, ``rsq``, with its four partitions inside it. The partition's views are built from a clean checkout by ``make final-rsq_part abstract-rsq_part``: GDS, LEF, Liberty for the slow, typical and fast corners, the final netlist and SPEF, with the SDC of each mode in ``flow/rsq_part``. The top's views follow from ``make final-rsq`` once the top is routed.

Clocks
------

``core_clk`` runs at 850 MHz and ``axi_clk`` at half that rate. ``axi_clk`` must be generated from ``core_clk`` by a divider outside RSQ, with its rising edges on every second rising edge of ``core_clk``. The two clocks are timed together as synchronous clocks, and every crossing between them is an ordinary single-cycle path with no synchronizer, so the phase relation is part of the timing contract. At the pins the rising edges must coincide within the skew that the chip's clock plan gives for synchronous clocks of one source, and the SDC of RSQ models ``axi_clk`` as a clock of 2.352 ns whose rising edge is at 0, like that of ``core_clk``.

In the scan shift mode both clocks run at 200 MHz and ``scan_en`` is 1.

Resets
------

``core_rst_n`` and ``axi_rst_n`` are active low, may assert asynchronously and are synchronized inside RSQ. Each must be held for at least four cycles of its clock. Either can be asserted alone. Software should write ``START_VERSION`` with the fabric's current epoch before it releases a core reset that was asserted while traffic was running, so that RSQ restarts at the fabric's version.

Traffic manager
---------------

The traffic manager must not send credits before ``out_credit_ready`` is high. After it rises, the traffic manager advertises each of its free buffers with one pulse on ``out_credit`` of the lane, and one more pulse each time it frees a buffer. About ten buffers a lane sustain one cell a cycle on that lane. A core reset returns the credit counters to zero and drops ``out_credit_ready``, so the traffic manager must then advertise its free buffers again.

Fabric
------

The fabric must keep at most two versions live. It must not start version ``E+2`` on any link before every link has carried a cell of ``E+1`` and RSQ has released the last cell of ``E``. ``EPOCH`` shows the current epoch. Cells that break this rule are dropped and counted in ``VERSION_WINDOW``.

Pins
----

The link pins and the output lane pins stand on the north edge, links 0 to 7 from the west, then lane 0, lane 1 and the credits, then links 8 to 15. Within a link the order is ``link_sop``, ``link_valid``, then data bits 0 to 63, which is the order assumed for the PCS. The AXI4-Lite port, the clocks, the resets and the scan ports stand on the south edge.
