Closure: the partition-input margin from placement on, and the clean runs after it
==================================================================================

``clean-8`` (``runs/closure_7.rst``) passed sign-off at both levels and missed flat timing from the top into the partitions by 39.1 ps at SS, because the top's flow reads the partitions' inputs through views that are up to 77 ps optimistic there. Trial ``eco-top-margin`` gave those checks 80 ps more setup uncertainty in the ECO stage's data round alone and reached -9.3 ps; the route after the round's repair took back about 27 ps. This record covers the next attempt at that cause, the margin in every repairing session of the top's flow, and what the runs with it showed.

Every run below used 6 threads for each OpenROAD session. The trials ran their stages by hand on copies of a build folder, each in its own checkout, with the partition of ``clean-8`` (whose ``7_eco`` netlist, DEF and SS view the clean runs reproduced byte for byte).

The margin from placement on
----------------------------

Commit 3ea3b31 sets ``partition_setup_uncertainty 115.0`` on ``u_part*/core_clk`` in ``flow/rsq/setup.tcl``. ``apply_flow_margins`` (``flow/lib/stage.tcl``) applies it as a pin clock uncertainty in the placement session (after the SDC is read), in the clock tree session (after the SDC is read again on the tree) and in the global route session (after the SDC is read again on the global routes); it reports ``FLW-0014`` with the number of pins, and stops with ``FLW-0013`` when the pattern matches no pin, which a session with the pattern ``u_nothing*/core_clk`` showed. The data round of the ECO stage uses 115 + 27 = 142 ps. The final report, sign-off and flat timing keep the SDC's 35 ps. The partition's flow is unchanged.

Trial ``eco-top-flow-margin``
-----------------------------

The top's stages from ``3_place`` to ``7_eco`` of commit 3ea3b31, run on a copy of the build of ``clean-8`` from its ``2_floorplan`` (12:24 to 13:20 UTC).

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at SS
     - hold at FF
     - note
   * - ``3_place``
     - met (``RSZ-0098``)
     -
     -
     - margin in the session, clocks ideal
   * - ``4_cts``
     - +25.3 ps
     - +11.7 ps
     - +8.7 ps
     - with the margin; ``clean-8`` gave +38.3 ps without it
   * - ``5_global_route``
     - -20.6 ps
     - +21.1 ps
     - +15.0 ps
     - with the margin
   * - ``6_final``
     - +62.2 ps
     - +13.7 ps
     - +0.5 ps
     - no margin (final report)
   * - ``7_eco``
     - -4.6 ps
     - -14.9 ps
     - -20.8 ps
     - with the data round's 142 ps

The data round added 23 slew buffers and 234 hold buffers (2 rounds, none left under 12 ps), repaired setup to +23.5 ps with its margin, and routed 4,272 nets with no stop and no violation. The one hold miss of the extracted database is the head of the ``scan_in[32]`` chain, ``partition_reset_n[0]_reg/SI``: -20.8 ps at FF and -14.9 ps at SS. Its data path is the same in ``7_eco_clock`` and ``7_eco`` (448 ps at FF); its capture clock moved from 433.4 to 454.9 ps. One of the 23 slew buffers, ``slew_mend_416303`` (``BUFx8``), went into the clock net ``clknet_5_8_0_core_clk_regs``, whose load ``eco_clock_buffer_014029`` (the global route stage's buffer for this one register) lies 110 um away across a partition and read 209.3 ps of slew at SS. The slew buffer landed 0.4 ps of wire from the driver, so it added its own delay and left the long wire as it was. While hold was mended, its new net counted as ideal, so the register's clock read early, and the hold mend saw the path met. This is the fault that the two rounds were made to remove for the clock round's edits (``runs/closure_7.rst``), here through a slew buffer of the data round.

Clean run ``clean-9``
---------------------

One ``make signoff THREADS=8`` from a clean clone of commit 3ea3b31 with an empty ``build/``, started 12:23:52 UTC, ended 14:20:26 UTC with exit code 2 in the top's ECO data round.

- ``rsq_part``: up to its views, byte for byte those of ``clean-8`` (netlist, DEF and SS view of ``7_eco``). Its sign-off was not reached.
- ``rsq``: ``3_place`` equal to that of ``eco-top-flow-margin`` byte for byte, ``4_cts`` with equal figures but a different database, and different from global routing on (-12.7 ps with the margin there). ``6_final``: +87.6 ps of setup at SS, hold -5.1 ps at FF. The data round added 24 slew buffers and 237 hold buffers (3 rounds), and routed 4,195 changed nets. The router stopped in its third pass on ``DRT-1231`` (``out_bitmap[3]_reg/SI`` without an access point); the stage's fall-back destroyed every signal wire but the kept clock nets' and routed all 38,582 signal nets on their global routes in the same session, which kept 370 violations from its sixth pass to its 64th (169 ``Lef58EolKeepOut``, 74 shorts, 53 metal spacing, 35 end-of-line spacing, 19 cut spacing, 19 recheck, 1 cut short), nearly all in the crossbar's centre between x = 240 and 280 um. The stage then stopped with ``FLW-0064``.

The stop on a pin without access points is the kind that ``clean-4`` met in the crossbar's centre; the changed-net routes of ``clean-7``, ``clean-8`` and the trials since did not meet it. The fall-back had routed every signal net clean when it was the first route (up to ``clean-6``); after a stop in the same session it did not. Neither the stop nor the fall-back was changed in this pass.

Trial ``eco-top-clock-slew``
----------------------------

Commit b2f05d5 (``eco_clock_slew_in_clock_round 1`` in ``flow/rsq/eco.tcl``) has the clock round split each clock net with a pin over 185 ps (``split_slow_clock_nets``: a ``BUFx8`` halfway between the driver and those pins, driving only them), and the data round count such nets without mending them (``FLW-0015``). The trial ran both ECO rounds on the ``6_final`` of ``eco-top-flow-margin`` (14:55 to 15:15 UTC), with the procedures of that commit as first written, before the report parsing of ``mend_slew`` and ``split_slow_clock_nets`` was moved into one procedure, ``slew_violator_pins``, in the same commit.

- Clock round: 1 clock net split, the net above. The midpoint, 171.7 um from the left edge, lies on a partition; legalization put the buffer at 118.1 um, beside its load, so the buffer's input kept 200.1 ps at SS and the register's clock came later still. 2 nets routed. ``7_eco_clock``: hold -2.9 ps at SS and -13.8 ps at FF, on that register's scan input.
- Data round: 22 slew buffers (the one clock net over 185 ps counted, not mended), 301 hold buffers (3 rounds, none left under 12 ps), 5,269 nets routed with no stop and no violation. Extracted: setup -4.7 ps at SS with the 142 ps margin, hold +20.7 ps at SS and +11.2 ps at FF.
- Flat timing (``make check-flat-timing``, own ``CHECKS`` folder): PASS in both modes, 36 group checks each. Top to partitions +61.5 ps at SS (``epoch[0]_reg`` to ``u_part3/g_link[2].u_queue.pop_reg``), against -39.1 ps in ``clean-8`` and -9.3 ps in ``eco-top-margin``; inside the partitions +9.1 ps of hold at FF, inside the top +9.4 ps, partitions to top +14.9 ps.
- Sign-off (``signoff run signoff/rsq.toml -j 6``, own ``--out``, GDS streamed as ``flow/eco.mk`` does, the partition's files and report those of ``clean-8``; 15:16 to 15:52 UTC): SIGNOFF FAIL, 28 checks pass, ``electrical`` and ``clocks`` fail. ``electrical``: the split buffer's input at 200.1 ps at SS in both modes, against 200 ps. ``clocks``: port skew of ``partition_reset_n[0]_reg`` at 82.7 ps at SS, 71.1 ps at TT and 63.3 ps at FF, against 58.8 ps (1 of 1,169 port registers). Setup +54.8 ps at SS, hold +11.2 ps at FF, clock-pin slew 24.3 ps, DRC and LVS clean, static drop 0.91%, power 212.4 mW.

The margin from placement on therefore closes flat timing into the partitions with 61.5 ps to spare, where the ECO stage alone had reached -9.3 ps. What fails in this build is one register: the partition reset register of ``u_part0`` stands by that partition's pin, its tree leaf lies on the far side of a partition, and its clock comes over a 110 um wire that no buffer can split, since the wire runs over the partition. The tree gives no leaf on the register's side; neither a slew buffer in the data round (``eco-top-flow-margin``) nor a split in the clock round (``eco-top-clock-slew``) mends that, and the second made the register later. In ``clean-8`` the top's port skew was 24.0 ps and no pin broke the slew limit; the top's tree differs from one run to the next from the clock tree stage on, and where ``clean-8`` clocked this register was not looked at.

Clean run ``clean-10``
----------------------

One ``make signoff THREADS=8`` from a clean clone of commit b2f05d5 with an empty ``build/``, started 14:58:45 UTC and ended 18:24:58 UTC with exit code 2. The partition's ``7_eco`` was written at 15:58 and the top's ``5_route`` at 16:57; the top's ECO rounds followed.

- ``rsq_part``: ``7_eco`` netlist and DEF byte for byte those of ``clean-8``. Its record run from a separate clone at b2f05d5 on this build (``signoff run signoff/rsq_part.toml -j 4 --record``, own ``--out``, 16:25 to 16:40 UTC): SIGNOFF PASS, 28 checks (record not compared), setup +12.1 ps at SS, hold +12.3 ps at FF, port registers within 49.3 ps of the mean, clock-pin slew 44.7 ps, static drop 0.61%, power 38.8 mW; ``runs/signoff.csv`` came out unchanged.
- ``rsq``: ``3_place`` and the ``6_final`` netlist and DEF byte for byte those of ``eco-top-flow-margin``, and the ``7_eco`` netlist and DEF, written at 17:26, byte for byte those of ``eco-top-clock-slew`` (the same log lines: 1 clock net split, 22 slew buffers, 301 hold buffers in 3 rounds, 5,269 nets routed with no violation; -4.7 ps of setup at SS with the margin, hold +20.7 ps at SS and +11.2 ps at FF). The make run ended at 18:24:58 UTC (206 minutes) with exit code 2. Its sign-off of ``rsq_part``: SIGNOFF PASS, 29 checks. Its sign-off of ``rsq``: SIGNOFF FAIL, 28 checks pass, ``electrical`` and ``clocks`` fail with the lines of ``eco-top-clock-slew`` (``clock_slew_mend_116300/A`` at 200.1 ps at SS; port skew of ``partition_reset_n[0]_reg`` 82.7 ps at SS, 71.1 ps at TT, 63.3 ps at FF). Every own check passed: cell list and SLVT share, floorplan targets, scan shift through every chain of both levels, flat timing in both modes (36 group checks each), the views' derate (0.9129 at SS, 0.9183 at FF), four-state and the 13 view sessions. ``clean-10`` is not released.

A probe at placement: trial ``top-reset-south``
-----------------------------------------------

``runs/probes/reset_register_regions.tcl``, sourced by a copy of ``flow/lib/place.tcl`` before global placement, keeps the reset registers of ``u_part0`` and ``u_part3`` in a region at the south end of their channels, where the trunk to the partitions' clock pins passes, instead of halfway up the channel by the reset pin (``partition_reset_n[0]_reg`` stood at y = 88.3 um in ``eco-top-flow-margin``). On the ``2_floorplan`` of ``clean-8`` with the flow of 3ea3b31 (4 threads, 16:05 to 16:22 UTC), placement put the two registers at y = 18.9 um and the reset path into ``u_part0`` kept +190.5 ps of setup at SS. After the clock tree, on placement parasitics, the four reset registers' clocks read 704.0, 620.4, 707.0 and 699.3 ps at SS against a mean of 587.1 ps, with clock slews of 19 to 28 ps, where ``eco-top-flow-margin`` at the same stage read 643.3 ps (with 139.6 ps of slew), 636.3, 679.5 and 740.7 ps against 648.4 ps. The estimate at that stage does not decide port skew, which the global route stage and the ECO stage's clock edits change; the trial was stopped in its route stage at 17:00 UTC, to leave the cores to the clean run's sign-off, and gave no verdict.

Open after this record
----------------------

- The partition reset registers need a clock from their own side of the partitions, by the tree's structure (for example a branch of their own from the trunk, as the plan's clock distribution gives the partitions' pins), so that port skew and slew do not depend on where the tree builder puts the nearest leaf.
- The ECO stage's fall-back after a stop on a pin without access points does not converge at the top.
