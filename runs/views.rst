Hand-off views of both levels
=============================

``make views`` and ``make check-views`` ran at commit b19119c on the routed databases of ``final-part-2`` and ``route-top-1`` (commit 889f3ff), which were copied into the build folder. The place-and-route stages were not run again. The partition's LEF and Liberty files were those the top had been built with, and the top's abstracts were written in this run (``flow/lib/abstract.tcl``, one OpenROAD session a corner, 28 to 34 s and 1.1 to 1.4 GB each).

Views
-----

.. list-table::
   :header-rows: 1

   * - level
     - GDS
     - LEF
     - Liberty
     - netlist
     - SPEF
     - SDC
   * - ``rsq_part``
     - 58.9 MB
     - 103.68 x 155.25 um, 1,924 signal pins, VDD and VSS 29 shapes each on M6
     - SS, TT, FF, 1,698 timing groups at SS
     - 9.7 MB
     - SS, FF
     - func, shift
   * - ``rsq``
     - 150.4 MB, the partition GDS merged
     - 565.056 x 172.53 um, 2,414 signal pins, VDD and VSS 26 shapes each on M9
     - SS, TT, FF, 3,579 timing groups at SS
     - 25.5 MB
     - SS, FF
     - func, shift

The two SPEF files of each level differ only in their date line, because the platform has one set of extraction rules, and the typical Liberty view was timed on the slow SPEF. The clock insertion that the Liberty views carry (``max_clock_tree_path``, rise) is, for ``core_clk``:

.. list-table::
   :header-rows: 1

   * - level
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``rsq_part``
     - 392.2
     - 221.3
     - 257.4
   * - ``rsq``
     - 708.1
     - 537.3
     - 441.8

The partition's fast view has a longer insertion than its typical view. The mean clock arrival at the registers, which the port budgets count from, was measured on each ``6_final`` with its SPEF in a session that reads the level's SDC with ``::clock_tree_built`` set and prints ``mean_clock_arrival`` for each clock: ``rsq_part`` 353.6, 263.9 and 214.6 ps at SS, TT and FF; ``rsq`` ``core_clk`` 687.3, 511.3 and 412.5 ps and ``axi_clk`` 674.6, 497.5 and 391.8 ps.

Reading the views
-----------------

``check/views.tcl`` opens a fresh OpenROAD session for each level, corner and mode. It reads the technology LEF, the three standard-cell LEFs and the Liberty files of the corner, the level's SRAM LEF and Liberty from the kit (the SDC derates the SRAM cells by name), and the block's LEF and Liberty from ``build/views``. It then compares every LEF port with the Liberty pins in both directions, with their directions, links a one-instance wrapper with the block's own port names, reads the mode's SDC through the flow's ``read_constraints``, which turns every STA warning into an error, and runs ``check_setup`` for unclocked and unconstrained pins. A thirteenth session links the top's routed netlist against the partition views at SS and counts the pins of the four partition instances.

::

    check-views: 12 sessions and the top's netlist passed, and the partition views are those the top reads

    PASS lef ports: 2414 signal ports, 0 without a Liberty pin
    PASS liberty pins: 2416 pins with the supplies, 0 without a LEF port
    PASS directions: 0 ports differ
    PASS supply ports: VDD,VSS in the LEF, Liberty pins VSS input,VDD input
    PASS link: rsq_wrapper with one rsq
    PASS sdc: build/views/rsq/rsq_func.sdc read without a warning, clocks axi_clk core_clk
    PASS constrained: every pin of the wrapper clocked and constrained
    VIEWS PASS rsq ss func

    PASS link: rsq from build/views/rsq/rsq.v
    PASS instances: 4 of rsq_part, 0 pins unconnected
    VIEWS PASS rsq_part ss netlist

All 13 sessions passed, and the copied partition LEF and Liberty files are byte for byte those in ``build/rsq_part``. The 12 sessions took 20 s with four in parallel, and the netlist session 12 s and 1.3 GB.

``make check-views-bad`` removed the port ``head_valid[2]`` from a copy of the partition LEF. The check failed on it twice, as it should:

::

    FAIL liberty pins: 1926 pins with the supplies, 1 without a LEF port head_valid[2]
    FAIL constrained: every pin of the wrapper clocked and constrained
    VIEWS FAIL rsq_part ss func: 2 failed

A copy of the partition's functional SDC with ``head_valid`` misspelt was also rejected, with ``FAIL sdc: FLW-0002``, in a single run outside make.

The Liberty files give ``VDD`` and ``VSS`` as plain input pins, since ``write_timing_model`` writes no ``pg_pin`` groups, so the check accepts them there as long as the LEF has them as supply ports.

Power and current
-----------------

The power and drop of the hand-off were taken with the sign-off command on the same databases, each run in its own folder: ``views-power-part`` (``signoff run signoff/rsq_part.toml --only power,ir``, started at b19119c) and ``views-power-top`` (the same for ``signoff/rsq.toml``, at a540012, with no change to ``signoff/`` or ``flow/`` between the two). Both use the bench's workload at TT (0.70 V), 7,748.7 ns of activity.

::

    PASS  power        3 of 3 items passed, 233 s
    PASS  ir           2 of 2 items passed, 311 s
    figures: power_mw=38.814
    SIGNOFF PARTIAL rsq_part (not signed off): 2 passed; ...

    PASS  power        4 of 4 items passed, 132 s
    FAIL  ir           2 of 3 items passed, 315 s
            fail pending/*: nothing fails under the pending row rsq:ir: remove the row
    figures: power_mw=58.079

.. list-table::
   :header-rows: 1

   * - figure
     - ``rsq_part``
     - ``rsq``
   * - power (mW)
     - 38.81
     - 58.08
   * - of which SRAMs (mW)
     - 26.62 (4 x 256x128)
     - 35.39 (8 x 256x64)
   * - of which clock tree (mW)
     - 2.46
     - 6.75
   * - leakage (mW)
     - 0.57
     - 1.08
   * - static drop on VDD, VSS
     - 0.501%, 0.458%
     - 1.12%, 1.13% (not used, see below)

The top's drop of this run is not a figure of RSQ. For this run the partial report of ``views-power-part`` was copied to ``build/signoff/rsq_part/report.json``, the path that the top's configuration names, and removed afterwards. The top's drop analysis then gave the four partition instances no power at all (``"u_part0" "0.0"`` in the power list of ``ir/VDD.tcl``), so the worst drop moved from the partitions to a clock buffer in the top region. The drop at the top therefore stays at 1.86% on VDD and 1.77% on VSS, from the whole sign-off run of ``route-top-1`` (889f3ff), and ``rsq:ir`` stays in ``signoff/pending``. The top's 58.08 mW is its own logic and table SRAMs only, and all of RSQ draws 58.08 + 4 x 38.81 = 213.3 mW, 304.7 mA at 0.70 V. All of these are estimates, because the SRAM views are typical only.

What was not read
-----------------

- The GDS files were not opened. LVS of the netlist against the GDS is part of the sign-off runs of both levels (``signoff_rsq_part.txt`` and ``signoff_rsq.txt``, commit 889f3ff), which read the same files.
- The SPEF files were not read by the check. They are copies of the files that sign-off timed.
- The SRAMs have no layout in the kit and are empty cells in both GDS files.
- The top's netlist was linked against the partition views at SS only. The wrapper sessions showed the same pins at every corner.
- Each session prints the worst slack at the wrapper's ports with the clock ideal at the pin. The budgets count from the mean arrival inside the block and the wrapper has no registers, so these figures (for example +238.8 ps setup at the top at SS) are not a verdict on the views and were not judged.
- The views were not placed in any chip-level design.

Changes made for the views
--------------------------

The top's SDC files set their driving cells only when ``::timing_view`` is not set, as the partition's did already, and the top's setup lists the typical SRAM and partition views, which its typical abstract reads. Both files are inputs of the top's floorplan, so make will redo the top from its floorplan in a build that predates this commit. No other behaviour of the flow changes.
