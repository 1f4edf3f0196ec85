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
