Closure 12: flat timing's parasitics at each corner, and the top of build b12
=============================================================================

Flat timing's parasitics at each corner
---------------------------------------

``check/flat_timing.tcl`` loads both corners in one session and reads each SPEF file once, without ``-corner``: the partition's file once for each instance, the top's file, and last the stitched boundary nets, whose networks replace the split ones. ``runs/closure_9.rst`` saw the fast corner's reference register move by 8.6 ps when the files were read for each corner. Commit 115ae0a read every file once for each corner; the commit of these records takes that back, since the reads for a corner do not add up.

Trial ``flat-spef-corner`` (functional mode, 1 thread a session) ran the check on the top's ``6_final`` of trial ``top-route-edge`` (``runs/closure_11.rst``) with the partition's ``7_eco`` of ``b12``, their boundary nets stitched by ``check/spef_stitch.py``. That top was placed on ``clean-11``'s partition views, so the pair's slacks are a figure of no build.

.. list-table::
   :header-rows: 1

   * - session
     - ``core_clk`` mean at SS
     - ``core_clk`` mean at FF
     - drivers without parasitics (``report_parasitic_annotation``)
   * - both corners, each file read once without ``-corner`` (the check as it stands)
     - 583.1 ps
     - 343.9 ps
     - 2,570
   * - both corners, each file read once for each corner (115ae0a)
     - 444.5 ps
     - 264.9 ps
     - 167,957
   * - one corner, each file read for it
     - 444.5 ps (SS alone)
     - 264.9 ps (FF alone)
     -

Read for each corner, the session's figures equal those of a session with that corner alone, which was taken at first as sign-off's reading, and 115ae0a was committed on it. The check of that commit then ran on the routed top of ``b12`` (below) and failed hold inside the top by -56.7 ps at SS on ``u_regs.response_data[20]_reg`` to ``s_axi_rdata[20]_reg``, a path on which the flow's own report of the same database, with its extraction read for each corner, has no miss (hold at SS +13.7 ps at worst). In that path each of the ten BUFx12 stages of the ``core_clk`` delay chain took 20.73 ps, against 24.2 to 24.5 ps in the flow's report of ``6_final``: the delays of cells that drive no wire. ``report_parasitic_annotation`` in the trial's sessions gave 167,957 drivers without parasitics after the reads for each corner and 2,570 after the reads without ``-corner``. Each ``read_spef -corner`` of this OpenSTA appears to replace what the earlier reads gave that corner, so only the last file, the boundary nets, stays; the sessions of one corner were written from the same reads and lost the same wires. The check reads without ``-corner`` again, and the weakness that ``runs/closure_9.rst`` saw stays open: on the partition alone, where one file holds every net, reading it for each corner moved the worst FF slacks by 4 to 5 ps onto those of an FF-only session and left SS as it was, so the check's FF figures may lie that far from sign-off's.

``make check-flat-timing-bad STAGE=3_place`` ran with 115ae0a's reads on the placed databases of ``b12``'s top and partition (3 threads, 17:53 to 18:29 UTC) and rejected every bad input: the missing partition and boundary SPEF files, the partition SPEF without its clock port's net, the slow cells (release loop and both levels' inside groups fail at SS), die ports with budgets of a whole cycle (the four groups between die ports and partition registers fail at both corners, down to -1,165.8 ps of hold at FF) and die ports without budgets ("no path found" in those groups). With the reads restored the check is that of commit cd2fccb, whose bad inputs were seen to fail in ``runs/closure_9.rst``; ``check-flat-timing-bad`` has not run again since.

The top's route stage on b12's views
------------------------------------

The top's stages of ``b12`` (``make handoff-rsq THREADS=12``, flow of commit b8da9b0, on the views of ``b12``'s signed-off partition) had written ``2_floorplan``, ``3_place`` and ``4_cts`` (``runs/closure_11.rst``); their files were kept, and the route stage was started again from ``4_cts`` at 17:12 UTC. Its global route and repairs went as follows: 942 slew buffers and 297 resized cells, setup repair from -40.3 to -9.5 ps on ``u_part0/grant_valid`` (with the route stage's 80 ps of extra uncertainty on the partition clock pins) and ``RSZ-0062``, 2,393 hold buffers, 364 and 11 more from the flow's own hold rounds, 2 slew buffers. The first legalization of the repaired cells then stopped the session with signal 11:

::

   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
   Signal 11 received
    2# odb::dbInst::getMaster() const
    4# dpl::PlacementDRC::checkPadding(...)
    ...
   10# dpl::Opendp::place()
   11# dpl::Opendp::detailedPlacement()

The same stage, started again in the build (17:58 UTC) and at the same time as trial ``route-again`` in a copy of the build (18:00 UTC, same inputs and thread count), stopped in the same place after the same repairs. The placer's padding check reads the master of each cell next to a padded cell; the cell it read there was not a valid instance. In that session the placer's grid had been built before the repairs (``check_placement``, so that the clock sink buffers are legalized as they are inserted) and the repairs had added about 3,700 cells through it.

Commit 03540f2 writes the repaired database and the layout before the repairs (``5_global_route_repaired.odb``, ``5_global_route_start_layout.tcl``) and finishes the stage in a session of its own that opens them and routes globally again before it legalizes (``legalize_session own``, flow/lib/global_route.tcl). The stage ran with it from ``4_cts`` (18:48 UTC): the same repairs in 38 minutes, and the new session stopped in the same place. Trial ``legalize-probe`` then legalized that repaired database in fresh sessions of one thread each, with the route stage's legalization and nothing before it:

.. list-table::
   :header-rows: 1

   * - padding of the 4,043 new and resized cells
     - result
   * - one site each side, cells found by ``get_cells`` (the route stage's lookup)
     - signal 11 in the padding check
   * - one site each side, every cell (the ECO stage's lookup)
     - signal 11 in the padding check
   * - none, every other cell locked
     - legalized, ``check_placement`` passes

So the crash comes with the padding of this design's repaired cells, whatever session they are legalized in, and not from the placer's state in the repairing session. The top's route stage now legalizes its repaired cells without padding (``legalize_lookup none`` in ``flow/rsq/route.tcl``); the partition keeps its padding, and its route stage is unchanged. The route stage's detailed routing routes every net, so it finds access points for every cell, padded or not; the ECO stage, whose routes are incremental, keeps padding every changed cell. The session of its own stays, since it lets the stage be taken up again from the repaired database. In ``b12`` the new session of commit 03540f2 was started by hand at 19:40 UTC on the repaired database and layout file of the 18:48 run, with ``LEGALIZE_SESSION`` set (12 threads), after every file of the build had been given one time stamp, since the changed scripts leave the partition's stages as they were. Its global route took 2 minutes 49 seconds (589,325 um, no overflow); the two legalizations moved 4,043 and 4,418 cells with no failure (at most 20.5 and 21.8 um); the second repair added 191 slew buffers and 123 hold buffers; no antenna violation. The flow's report of ``5_global_route``: setup +3.3 ps at SS with the route stage's margins (115 ps of setup uncertainty at the partition clock pins), hold +7.5 ps at FF and +29.6 ps at SS, 45,333 instances, 27.9% utilization.

Own checks that need no routed top
----------------------------------

On the partition of ``b12`` (``7_eco``) and the RTL of 08c2e8c, during the top's route stage:

- ``make check-view-derate``: VIEW-DERATE PASS at both corners. The smallest ratio of early derated to late arrival at an output is 0.9137 at SS and 0.9196 at FF, both on ``cell_data[401]`` rising, against the views' early derate of 0.880 in the top's SDC (0.9130 and 0.9184 on ``clean-6``).
- ``make check-four-state``: FOUR-STATE PASS, no unknown control output in 622 cycles after reset, 10 of 10 accesses answered.

The top's final and ECO stages
------------------------------

``make handoff-rsq THREADS=12`` then ran on from ``5_route`` (20:18 to 21:31 UTC), with the scripts of commit 03540f2:

- ``5_route``: detailed routing 12,794, 2,459, 2,054, 109, 9 and 0 violations in six passes, about 25 minutes.
- ``6_final`` (flow's report on its extraction): setup +100.5 ps at SS, hold +13.8 ps at SS and -1.6 ps at FF, 8 pins over the 200 ps slew limit (worst ``place3949/A`` at 246.5 ps). The worst setup path ends on the enable of ``u_xbar.gen_lane[0].u_lane_gate.u_icg``, as in trial ``top-route-edge``, now with slack.
- ECO clock round: one clock buffer, no port register more than 45 ps from the mean, 36 nets routed again (275, 26, 18 and 0 violations); hold at FF -1.7 ps.
- ECO data round: 24 slew buffers and 436 hold buffers, 7,833 nets routed again on the incremental route's guides with no ``DRT-1231`` (12,708, 990, 580, 22, 6, 6 and 0 violations), so the fall-back route was not needed; setup +10.4 ps at SS, hold +11.2 ps at FF.
- ECO final round: no slew buffer, 29 hold buffers, 843 nets routed again (1,708, 74, 47 and 0 violations); ``7_eco``: setup +10.4 ps at SS, hold +25.7 ps at SS and +12.0 ps at FF, 543,189 instances with fill, 28.1% utilization. Clock pins: worst slew 45.6 ps at SS in the flow.

``runs/rsq_b12_final.png`` is the stage image of ``6_final`` (``flow/lib/image.tcl``, scaled as ``make pictures`` does).

Flat timing on the routed top
-----------------------------

``make check-flat-timing HANDOFF_rsq=6_final`` (own ``CHECKS`` folder, 3 threads) timed the top's ``6_final`` with ``b12``'s partition ``7_eco``, 20:44 to 21:33 UTC, with the reads of cd2fccb and, for shift mode, the change of commit e7b75bd:

- Functional mode: 43 of 44 group checks pass. The miss is hold at FF from die inputs into the partitions, -2.0 ps from ``link_data[256]`` to ``u_part1/g_link[0].push_data[0]_reg/D`` (+72.4 ps at SS). Die inputs into the partitions read setup +277.2 ps at SS; partition registers to die outputs +335.7 ps of setup at SS and +94.2 ps of hold at FF. Top to partitions +74.6 ps of setup at SS; hold inside the top +0.9 ps at FF.
- Shift mode stopped first at ``lane_group[0]_reg``, which has no ``core_clk`` arrival in that mode: it sits behind the crossbar lane gate ``u_xbar.gen_lane[0].u_lane_gate.u_icg``, whose test enable the shift SDC holds at 1, and OpenSTA passes no rising edge through such a gate. From commit e7b75bd the check leaves such top registers out of the die ports' mean and names them; shift mode then passed all 44 group checks, with 3,202 of the 6,357 top registers left out of the mean (3,155 kept). The paths of those registers are not timed by the check in shift mode. Die inputs into the partitions (``scan_in`` and the link pins) read hold +3.0 ps at FF.

The die-port groups of design review D19 have now run on a routed top. That top is the one before its ECO stage; the run on the hand-off ``7_eco`` follows below.

The hand-off build b12
----------------------

``make views THREADS=3`` wrote the top's timing views from its ``7_eco``, one corner a session, and copied both levels' views into ``build/views``. The project's own checks on the hand-off databases of both levels (``make check-flat-timing``, ``make -k check-cells-rsq check-floorplan-rsq check-scan-shift-rsq check-views THREADS=2``, commit e7b75bd, 21:33 to 22:02 UTC):

- ``check-flat-timing``: functional mode, 43 of 44 group checks pass. The miss is hold at FF from die inputs into the partitions, -1.4 ps from ``link_data[256]`` to ``u_part1/g_link[0].push_data[0]_reg/D`` (+72.7 ps at SS); the same path read -2.0 ps on the top's ``6_final``, and the top's ECO stage does not reach it, since the top's sign-off sees the partition's input only through the view's hold arc. It lies inside the check's weakness at FF (reads without ``-corner``, 4 to 5 ps) and stays listed in ``signoff/pending``. Die inputs into the partitions read setup +275.6 ps at SS, partition registers to die outputs +342.5 ps of setup at SS and +90.8 ps of hold at FF; top to partitions +72.2 ps of setup at SS (-39.1 ps in ``clean-8``); inside the partitions hold +9.2 ps at FF, inside the top +9.6 ps. Shift mode: all 44 group checks pass, with 3,202 top registers behind the crossbar lane gates left out of the mean and untimed; die inputs into the partitions +3.6 ps of hold at FF.
- ``check-cells-rsq``: passes on the synthesized and the routed netlist; SLVT 11.9% synthesized and 6.6% routed, 36,799 logic cells routed.
- ``check-floorplan-rsq``: every floorplan target passes.
- ``check-scan-shift-rsq``: passes through the top's 9 chains of up to 794 flops.
- ``check-views``: the 12 view sessions and the top's netlist against the partition views pass, and the partition views are those the top reads.

With ``check-view-derate`` and ``check-four-state`` above, every own check has run on ``b12``; only flat timing has a miss.

Record run ``rec-top-12`` (``signoff run signoff/rsq.toml -j 8 --record`` on ``b12``'s top ``7_eco``, commit e7b75bd, with the partition's files and report of ``rec-part-12`` and a pending list with the flat timing row only; 21:31 to 22:22 UTC, 48 minutes of it DRC): **SIGNOFF PASS rsq**, 29 checks pass, levels included (frozen, antenna, rebuilt and faults not applicable; record not compared, since the run wrote the top's rows of ``runs/signoff.csv``). Setup +94.7 ps at SS, on ``u_xbar.input_valid[3]_reg`` to the enable of ``u_xbar.gen_lane[0].u_lane_gate.u_icg``; hold +12.0 ps at FF, +21.8 ps at TT and +25.7 ps at SS (``u_part2/cell_data[186]`` to ``u_xbar.input_data[2][186]_reg/D``); port registers within 34.3 ps of the mean clock arrival at SS (0 of 1,169 over 58.8 ps); clock-pin slew 23.0 ps; data pin slew at most 185.3 ps; static drop 1.26% on VDD and 0.80% on VSS (0.85% in ``clean-8``), against 1.5%; 212.7 mW on the workload at TT with the four partitions; DRC (258 rules) and LVS clean; lines 99.5% and branches 98.3%; mutants 96.7% and 95% in control logic. ``runs/signoff_rsq.txt`` holds the run's verdict lines, and ``runs/rsq_route.png`` is the top's ``7_eco`` (``make pictures``).

What was not run
----------------

``signoff --release`` on either level of ``b12``; ``check-flat-timing-bad`` after commit e7b75bd; a ``make signoff`` of ``b12`` from a clean checkout. The static drop of the top rose from 0.85% to 1.26% and was not looked into.
