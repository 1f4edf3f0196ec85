Release 1.0
===========

Release 1.0 was built by one ``make signoff THREADS=8`` from a clean clone of commit 85fbfd9 with an empty ``build/`` (run ``release-1.0``, started 07:30:42 UTC, place-and-route stages at 6 threads). It rebuilt both levels from synthesis to ``6_final`` and GDS, wrote the hand-off views, ran ``signoff`` on ``rsq_part`` and on ``rsq``, and ran the project's own checks. ``signoff run signoff/NAME.toml --release`` was then run once for each level on the same build folder, and ``signoff run signoff/NAME.toml --record`` once for each level, which wrote the figures of ``runs/signoff.csv``. The partition's release run (``release-bars-part``, 08:04 to 08:16 UTC, ``-j 4``) was started as soon as the partition's hand-off files were final, while the make run was still building the top. The top's release run (``release-bars-top``, 09:15 to 09:47 UTC, ``-j 6``) followed the make run's sign-off of the top.

Neither level is signed off. Every check of the design's function, equivalence, layout, DRC, LVS, power and IR drop passes at both levels. What stays open is a set of small timing, slew and clock-skew misses, listed below with their causes.

Place and route
---------------

.. list-table::
   :header-rows: 1

   * - stage
     - ``rsq_part``
     - ``rsq``
   * - synthesis
     - 25,340 cells
     - 22,273 cells
   * - after the tree, SS setup / FF hold
     - +7.0 ps / +9.6 ps
     - +23.8 ps / +6.3 ps
   * - after global routing, SS setup / FF hold
     - +12.6 ps / +15.0 ps, no slew violation
     - +13.5 ps / +15.0 ps
   * - routed and extracted, SS setup / FF hold (flow's report)
     - +12.2 ps / +6.6 ps
     - +62.1 ps / -13.3 ps
   * - hold buffers, routed
     - 3,897 (1,029 on scan hops, 543 at SRAM inputs)
     - 8,157 (1,020 on scan hops, 2,374 at SRAM inputs)
   * - utilization, routed
     - 59.5%
     - 26.7%
   * - mean late clock arrival at SS, routed
     - 380.6 ps from the pin (327.6 to 494.9 ps)
     - ``core_clk`` 654.9 ps, ``axi_clk`` 632.0 ps
   * - stage times
     - synthesis to views 35 minutes (detailed route 16 minutes)
     - 37 minutes

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - ``rsq_part``
     - ``rsq``
   * - verdict of the make run
     - FAIL (25 passed; open: slack, clocks, electrical; failed: record)
     - FAIL (25 passed; open: slack, electrical, levels; failed: clocks, record)
   * - verdict of the release run
     - FAIL (25 passed; failed: slack, clocks, electrical, record)
     - FAIL (25 passed; failed: slack, clocks, electrical, levels, record)
   * - setup at SS
     - -29.1 ps on 8 outputs (``cell_valid_reg`` to ``cell_valid``)
     - +62.1 ps, passes
   * - hold at FF
     - -8.8 ps on 121 input paths (``link_data[122]`` to ``push_data[58]_reg``)
     - -13.3 ps on 50 endpoints (``u_xbar.input_data[2][16]_reg`` to ``lane_group[0]_reg``)
   * - port registers from the mean arrival (at most 58.8 ps)
     - ``cell_valid_reg`` 69.3 ps at SS, 2 registers
     - passes
   * - clock-pin slew at TT (at most 60 ps)
     - passes (42.4 ps)
     - passes
   * - data slew (at most 200 ps)
     - 10 pins at SS, worst 220.3 ps (``output4792/A``)
     - 8 pins at SS, worst 249.3 ps (``u_xbar.gen_lane[1].lane_data[39]_reg/D``)
   * - static IR drop (at most 1.5%)
     - 0.63%
     - 0.83% on VDD, 0.68% on VSS
   * - power (workload, TT)
     - 38.5 mW
     - 211.7 mW, the four partitions included
   * - DRC, LVS, routing, equivalence, gate-level simulation, coverage, mutants
     - pass
     - pass
   * - record
     - differs from ``runs/signoff.csv`` of the second pass (setup slack, wire length)
     - differs from ``runs/signoff.csv`` of the second pass (setup slack, cell area)
   * - pending rows
     - every open item matched a row of ``signoff/pending`` of the second pass
     - the row ``rsq:clocks`` matched nothing, because the top's clocks now pass, so the check asked for its removal

Each release run gave exactly the figures of the make run's sign-off of its level. The top's release run fails ``levels`` because the partition's verdict is FAIL, and ``clocks`` only because the pending row of the top's clocks no longer matched a miss. Excerpts of both release runs are in ``signoff_rsq_part.txt`` and ``signoff_rsq.txt``.

Causes of the open items
~~~~~~~~~~~~~~~~~~~~~~~~

``cell_valid_reg`` is one of the two port registers that the tree stage moved onto a buffer of their own, fed from the net above their leaf. The buffer was placed at the register, at the end of a long wire from the net's driver, and took 65.6 ps at SS, so the register came out later than before (426.8 ps against a mean of 357.5 ps at SS). The same late clock costs the ``cell_valid`` output its setup.

The 121 input hold misses at FF, which the flow's own report saw met (+6.6 ps), come from the reference register of the input budgets. The SDC picks the register nearest the mean arrival when it is read, and every stage read it before its parasitics were in place, so the flow's budgets counted from a register 29 ps after the mean at FF, while sign-off picks one at each corner's mean.

The partition's slew misses lie on gated words' clock nets and on nets into output buffers, which detailed routing lengthened around the SRAMs after the global route had met the limit. The top's hold misses at FF are the cell pipeline's input registers on the register tree against the lane registers on the gated trees (``doc/design_review.rst``, D4), 28 ps short of the global route's figure after detailed routing.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - cell list (``make check-cells``)
     - PASS at both levels, synthesized and routed netlists; routed SLVT share 6.2% (partition) and 5.8% (top)
   * - floorplan and scan targets (``make check-floorplan``)
     - PASS at both levels
   * - scan shift (``make check-scan-shift``)
     - PASS: ``rsq_part`` 8 chains of up to 763 flops, ``rsq`` 9 chains of up to 792 flops
   * - flat timing (``make check-flat-timing``, 5,636 boundary nets stitched)
     - FAIL: 27 of 28 group checks pass in each of ``func`` and ``shift``
   * - four-state simulation (``make check-four-state``)
     - PASS: no unknown control output in 622 cycles after reset, 10 of 10 accesses answered
   * - hand-off views (``make check-views``)
     - PASS: 12 sessions (both levels, three corners, two modes) and the top's netlist on the partition views; the partition views are byte for byte those the top was built with

Flat timing meets the release loop at SS by 140.8 ps and every boundary group at both corners but one, in both modes: hold at FF from ``partition_reset_n[2]_reg`` into ``u_part2`` misses by 0.1 ps. ``make signoff`` ended at 09:25 UTC with status 2, from the two ``signoff`` verdicts and the flat-timing check; every other own check passed.

What was not run
----------------

The ECO stage is not part of the hand-off, so ``make signoff`` did not run it. The make run's and the release runs' record checks compared against the second pass's ``runs/signoff.csv``; the ``--record`` runs that followed replaced those figures with this build's.
