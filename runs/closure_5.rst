Closure: the partition views at the top, and one clean run
==========================================================

Flat timing of ``clean-5`` missed hold on one boundary path that the top's sign-off on the partition's views passed (``runs/closure_4.rst``). The cause lies in the views, and is given with the fix and its check in ``runs/view_derate.rst``: ``write_timing_model`` writes each arc from the late analysis without derate, so the top's 5% early derate left hold from a partition output up to 23 ps better than flat timing. Commit dbad795 gives the partition views an early cell derate of 0.88 in both top SDC files (``doc/plan.rst``, Partition views at the top).

Clean run ``clean-6``
---------------------

``make signoff THREADS=8`` from a clean clone of commit dbad795 with an empty ``build/``, started 22:25:20 UTC and ended 00:57:41 UTC with exit code 0 (152 minutes; place-and-route stages at 6 threads). Nothing in the checkout or the build was changed while it ran. It rebuilt both levels from synthesis to ``7_eco``, wrote the views, ran ``signoff`` on both levels and the project's own checks.

.. list-table::
   :header-rows: 1

   * - stage (flow's report)
     - ``rsq_part``: SS setup / FF hold (ps)
     - ``rsq``: SS setup / FF hold (ps)
   * - synthesis
     - 25,340 cells
     - 22,273 cells
   * - clock tree
     - +4.2 / +9.6
     - -7.1 / +8.5
   * - global route
     - -12.5 / +15.0
     - +31.9 / +15.0
   * - ``6_final``
     - -9.0 / +4.5
     - +43.0 / +0.7
   * - ``7_eco``
     - +10.1 / +0.6
     - +45.7 / +7.5
   * - hold buffers at ``7_eco``
     - 4,357 (1,075 on scan hops, 524 at SRAM inputs)
     - 6,215 (1,030 on scan hops, 105 at SRAM inputs, 3,194 at register data)

The partition's figures are those of ``clean-4`` and ``clean-5``: its inputs did not change, and ``signoff --record`` on it wrote the same ``runs/signoff.csv`` rows as before. At the top, the tree stage balanced the ``core_clk`` groups in 20 rounds (20 delay buffers removed) and put 21 buffers at the ``axi_clk`` root (mean arrival at SS: ``core_clk`` 607.9 ps, ``axi_clk`` 600.8 ps). The ECO stage mended 43 nets with a pin over 170 ps of slew and 343 hold endpoints at a margin of 12 ps, routed every signal net again on its global route (38,487 nets) and ended with 0 routing violations.

Sign-off within the make run (``runs/signoff_rsq_part.txt``, ``runs/signoff_rsq.txt``):

- ``rsq_part``: SIGNOFF PASS, 29 checks: setup +10.7 ps at SS, hold +0.6 ps at FF, port registers within 46.8 ps of the mean, clock-pin slew 46.4 ps, static drop 0.62%, power 38.8 mW.
- ``rsq``: SIGNOFF PASS, 30 checks (levels included): setup +45.7 ps at SS, hold +7.5 ps at FF, port registers within 20.9 ps of the mean, clock-pin slew 28.7 ps, DRC and LVS clean, static drop 0.86%, power 212.3 mW.

Own checks within the make run, all passed:

- cell list and SLVT share: 11.4% synthesized and 6.2% routed in the partition, 12.4% and 6.3% at the top;
- floorplan targets of both levels; scan shift through 8 partition chains of up to 763 flops and 9 top chains of up to 792;
- flat timing, 28 group checks in each mode at SS and FF. Functional mode: partitions to top hold +23.8 ps at SS and +12.4 ps at FF (``clean-5``: -12.6 and -3.9 ps); the smallest margins are setup from the top into the partitions, +3.9 ps at SS (``epoch[3]_reg`` to ``u_part3/g_link[2].u_queue.pop_reg``), and hold from ``axi_clk`` to ``core_clk``, +8.9 ps at FF;
- four-state; ``check-views``, 12 sessions and the top's netlist.

Run by hand on the same build afterwards, with later commits whose changes no stage reads:

- ``make check-view-derate`` and ``make check-view-derate-bad`` (``runs/view_derate.rst``).
- ``check/view_derate.tcl`` on the top's ``7_eco`` with ``DERATE=0.88``, for the integration notes: the smallest ratio of flat early arrival to the view's figure at ``rsq``'s outputs is 0.8995 at SS (``scan_out[21]``, whose path runs through a partition view) and 0.9008 at FF; the lane outputs lie at 0.92 and above.
- ``signoff run signoff/rsq_part.toml -j 4 --record`` and ``--release``, and ``signoff run signoff/rsq.toml -j 6 --record`` and ``--release``, each with its own ``--out``: all four gave SIGNOFF PASS (``runs/release_2_0.rst``).

The setup margin from the top into the partitions reads +3.9 ps in flat timing, where the top's sign-off on the views has +45.7 ps as its worst setup. The views' setup checks at the partition's inputs carry no derate of the partition's own clock tree either (``doc/plan.rst``, Partition views at the top); a derate of those checks was not tried, and flat timing remains the check of those paths.
