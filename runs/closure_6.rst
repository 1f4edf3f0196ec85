Closure: an incremental ECO route at the top, and one clean run
===============================================================

Up to ``clean-6`` the top's ECO stage routed every signal net again on its global route (38,487 nets), because in ``clean-4`` the route of only the changed nets had stopped on a pin without access points (``DRT-1231``) in the crossbar's centre (``runs/closure_4.rst``). The full route moved slew and hold on nets that the stage had not changed, so the top mended slew from 170 ps instead of the partition's 185 ps. This pass tried the partition's incremental route at the top again, on the routed top of ``clean-6``, where the flow itself ends close to sign-off: at ``6_final`` the top has setup +43.0 ps at SS, hold +0.7 ps at FF and two pins over the 200 ps slew limit (211.4 and 204.0 ps), and the ECO stage only mends those and the margins.

Trials on the routed top of ``clean-6``
---------------------------------------

Both trials ran the top's ECO stage (``flow/rsq/eco.tcl``, 6 threads) by hand on a copy of the ``clean-6`` build, with the scripts of commit 0f146a6 and ``eco_route_scope changed`` and ``eco_slew_limit 185.0`` in ``flow/rsq/eco.tcl``, the settings that commit 55d0329 then made. ``eco-top-inc-b`` also lowered the hold margin from 12 to 8 ps.

.. list-table::
   :header-rows: 1

   * - run
     - hold margin
     - slew buffers
     - hold buffers
     - nets routed again
     - detailed route
     - ``7_eco``: SS setup / FF hold (ps)
   * - ``clean-6`` (every signal net)
     - 12 ps
     - 43 (from 170 ps)
     - 343
     - 38,487
     - 13.9 min, 0 violations
     - +45.7 / +7.5
   * - ``eco-top-inc-a``
     - 12 ps
     - 13 (from 185 ps)
     - 343
     - 5,053
     - 8.5 min, 0 violations
     - +44.0 / +9.2
   * - ``eco-top-inc-b``
     - 8 ps
     - 13
     - 85
     - 1,979
     - 7.6 min, 0 violations
     - +43.9 / +6.4

Neither route stopped on a pin without access points. In ``clean-4`` the stage had also moved port registers up the tree and repaired slew on placement parasitics, and so changed many more cells in the crossbar's centre; with the present stage the changed cells are fewer, and the router found access points for all of them. ``eco-top-inc-a`` keeps the partition's margin of 12 ps and ends with 1.7 ps more hold at FF than the full route of ``clean-6``, since the 33,434 nets whose wires it keeps are not routed again. ``eco-top-inc-b`` changes fewer nets but ends 2.8 ps lower, so the top keeps the margin of 12 ps, as the partition does.

``signoff run signoff/rsq.toml -j 4`` on the ``7_eco`` of ``eco-top-inc-a`` (its GDS streamed as ``flow/eco.mk`` does, the partition's files and sign-off report those of ``clean-6``, own ``--out``) gave SIGNOFF PASS, 30 checks: setup +44.0 ps at SS, hold +9.2 ps at FF, port registers within 20.5 ps of the mean, clock-pin slew 28.8 ps, DRC and LVS clean, static drop 0.86%, power 212.3 mW.

Commit 55d0329 sets ``eco_route_scope changed`` and ``eco_slew_limit 185.0`` for the top. The fall-back of the stage, every signal net routed again after a stop or left violations, is unchanged.

Clean run ``clean-7``
---------------------

``make signoff THREADS=8`` from a clean clone of commit 55d0329 with an empty ``build/``, started 02:40:40 UTC and ended 05:17:59 UTC with exit code 0 (157 minutes; place-and-route stages at 6 threads). Nothing in the checkout or the build was changed while it ran. It rebuilt both levels from synthesis to ``7_eco``, wrote the views, ran ``signoff`` on both levels and the project's own checks.

The partition's inputs are those of ``clean-6``, and its results came out the same: its netlist, LEF and three Liberty views are byte for byte those of ``clean-6``, and its SPEF differs only in its date line. The top's clock-tree stage gave the same figures as in ``clean-6`` (20 delay buffers removed in the balance, 21 buffers at the ``axi_clk`` root), but its database was not byte for byte the same, and from global routing on the top's figures differ by a few picoseconds: the top's stages do not repeat exactly from one clean run to the next at the same thread count.

.. list-table::
   :header-rows: 1

   * - stage (flow's report)
     - ``rsq``: SS setup / FF hold (ps), ``clean-7``
     - ``clean-6``
   * - clock tree
     - -7.1 / +8.5
     - -7.1 / +8.5
   * - global route
     - +31.8 / +15.0
     - +31.9 / +15.0
   * - ``6_final``
     - +44.5 / -0.8; three pins over 200 ps of slew (210.8, 201.2 and 201.1 ps)
     - +43.0 / +0.7; two pins (211.4 and 204.0 ps)
   * - ``7_eco``
     - +44.0 / +10.3
     - +45.7 / +7.5
   * - ECO stage
     - 14 slew nets from 185 ps, 303 hold buffers at 12 ps; 4,622 nets routed again, detailed route 9.4 min, 0 violations
     - 43 slew nets from 170 ps, 343 hold buffers; 38,487 nets routed again, 13.9 min, 0 violations
   * - hold buffers at ``7_eco``
     - 6,244 (1,031 on scan hops, 110 at SRAM inputs, 3,185 at register data)
     - 6,215

The top's ECO route did not stop on a pin without access points, so the fall-back to every signal net was not used.

Sign-off within the make run (``runs/signoff_rsq_part.txt``, ``runs/signoff_rsq.txt``):

- ``rsq_part``: SIGNOFF PASS, 29 checks, the figures of ``clean-6``: setup +10.7 ps at SS, hold +0.6 ps at FF, port registers within 46.8 ps of the mean, clock-pin slew 46.4 ps, static drop 0.62%, power 38.8 mW.
- ``rsq``: SIGNOFF PASS, 30 checks (levels included): setup +44.0 ps at SS, hold +10.3 ps at FF, port registers within 23.5 ps of the mean, clock-pin slew 28.8 ps, DRC and LVS clean, static drop 0.86%, power 212.3 mW.

Own checks within the make run, all passed:

- cell list and SLVT share: 11.4% synthesized and 6.2% routed in the partition, 12.4% and 6.3% at the top;
- floorplan targets of both levels; scan shift through 8 partition chains of up to 763 flops and 9 top chains of up to 792;
- flat timing, 28 group checks in each mode at SS and FF. Functional mode: the smallest margins are setup from the top into the partitions, +2.3 ps at SS (``epoch[3]_reg`` to ``u_part3/g_link[2].u_queue.pop_reg``, +3.9 ps in ``clean-6``), and hold from ``axi_clk`` to ``core_clk``, +11.1 ps at FF (+8.9 ps in ``clean-6``); hold from the partitions to the top is +23.3 ps at SS and +13.4 ps at FF;
- ``check-view-derate``: smallest ratio 0.9130 at SS and 0.9184 at FF against the views' early derate of 0.88;
- four-state; ``check-views``, 12 sessions and the top's netlist.

The setup path from the top's ``epoch`` registers into the partitions' ``pop`` registers is the tightest path of the design in flat timing. It is timed at the top against the partition views, which carry no derate of the partition's own tree (``doc/plan.rst``, Partition views at the top), and flat timing is its check; its margin moved from +3.9 to +2.3 ps with the top's route alone.
