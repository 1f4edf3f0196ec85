Runs
====

Every run below was made with the scripts of the commit named and the flow's pinned thread count. The runs of the first pass started from a clean build; those of the second pass were started by hand, stage by stage, from the previous stage's database, as their records say. The third pass ran ``make signoff`` from clean clones, and its trials of the global-route stage ran with 4 threads on a clock-tree database kept from a clean run. Slack is at the SS corner with 5% OCV and 35 ps of setup uncertainty, from the flow's own reports. Figures before routing use estimated parasitics and, before the clock tree, ideal clocks. Overflow is the global-route estimate that placement makes.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area
   * - ``synth-part-skid4``
     - d0f5952
     - rsq_part
     - synthesis
     - -12.2
     - -47.1
     -
     -
     -
     - 29,283
     -
   * - ``synth-part-skid2``
     - d86278f
     - rsq_part
     - synthesis
     - -12.2
     - -40.4
     -
     -
     -
     - 25,340
     -
   * - ``synth-top-reset``
     - e2cab16
     - rsq
     - synthesis
     - +444.8
     - 0
     -
     -
     -
     - 24,545
     -
   * - ``synth-top``
     - d0f5952
     - rsq
     - synthesis
     - +444.8
     - 0
     -
     -
     -
     - 22,274
     -
   * - ``place-part``
     - d86278f
     - rsq_part
     - placement
     - -0.3
     - -0.3
     - not timed
     - 84
     -
     - 30,402 instances
     - 103.68 x 166.86 um, 53.1%
   * - ``place-top-a``
     - scratch floorplan
     - rsq
     - placement
     - -37.0
     - -361
     - not timed
     - 38,007
     -
     - 
     - 570.24 x 184.14 um
   * - ``place-top-b``
     - scratch floorplan
     - rsq
     - placement
     - +55.8
     - 0
     - not timed
     - 1,409
     -
     - 37,396 instances
     - 570.24 x 184.14 um
   * - ``place-top-c``
     - 0f809f0
     - rsq
     - placement
     - +67.7
     - 0
     - not timed
     - 39,254
     -
     - 35,453 instances
     - 570.24 x 184.14 um
   * - ``cts-part``
     - afbff69
     - rsq_part
     - clock tree
     - -39.8
     - -500
     - -36.6 (FF)
     -
     -
     - 5,367 hold buffers
     - 61.0%
   * - ``final-part``
     - afbff69
     - rsq_part
     - routed, GDS
     - -49.0
     - -691
     - -14.3 (FF)
     - 0
     - 0
     - 164,357 instances with fill
     - 63.1%, 11,032 um2
   * - ``signoff rsq_part``
     - afbff69
     - rsq_part
     - sign-off
     - -44.9
     -
     - -14.3 (FF)
     -
     - 0
     - 23,022 logic cells
     - 16,096 um2 die
   * - ``eco-part-1``
     - e167def
     - rsq_part
     - ECO, routed
     - -141.9
     - -2,574
     - -98.1 (FF)
     -
     - 1,287 router
     -
     - not kept
   * - ``place-top``
     - afbff69
     - rsq
     - placement
     - +93.1
     - 0
     - not timed
     - 595
     -
     -
     - 565.06 x 172.53 um
   * - ``cts-top``
     - afbff69
     - rsq
     - clock tree
     - +12.4
     -
     - -44.6 (FF)
     - 0 (global route)
     -
     - 3,816 hold buffers
     - 
   * - ``cts-part-2``
     - 889f3ff
     - rsq_part
     - clock tree (corner clock pin, buffers moved to their pins, hold mended)
     - -11.6
     - -41.5
     - -7.8 (FF)
     -
     -
     - 39,620 instances
     - 63.0%
   * - ``final-part-2``
     - 889f3ff
     - rsq_part
     - routed, extracted
     - -2.0
     - -2.0
     - -19.8 (FF)
     - 0
     - 0
     - 160,881 instances with fill
     - 65.2%
   * - ``eco-part-2``
     - 889f3ff
     - rsq_part
     - ECO, every wire rerouted
     - +1.3
     - 0
     - -60.7 (FF)
     - 0
     - 0
     - 159,087 instances with fill
     - 66.1%
   * - ``cts-top-2``
     - 889f3ff
     - rsq
     - clock tree on the views of ``final-part-2``
     - -18.0
     - -35.7
     - +3.5 (FF)
     -
     -
     - 10,046 hold buffers
     -
   * - ``route-top-1``
     - 889f3ff
     - rsq
     - routed, extracted, no repair after global route
     - -163.3
     - -431.9
     - -38.3 (SS), -33.8 (FF)
     - 0 (global route)
     - 4 (M4 spacing at the SRAM pairs)
     - 554,600 instances with fill
     - 28.3%
   * - ``gr-top-2``
     - the commit adding ``buffer_sram_clocks``
     - rsq
     - global route and repair, trial, not routed in detail
     - -18.4
     - -28.4
     - +8.2 (SS), +1.4 (FF)
     - 0
     -
     - 4,765 + 3,635 hold buffers
     -
   * - ``synth-top-3``
     - f5a68b1
     - rsq
     - synthesis, reset registers kept apart
     - +444.8
     - 0
     -
     -
     -
     - 22,285
     -
   * - ``cts-part-3``
     - f5a68b1
     - rsq_part
     - clock tree, chains in tree order
     - +10.2
     - 0
     - +8.7 (FF)
     -
     -
     - 3,501 hold buffers
     - 59.3%
   * - ``final-part-3``
     - f5a68b1
     - rsq_part
     - routed, extracted
     - +4.6
     - 0
     - -10.3 (FF)
     - 0 (global route)
     - 0
     - 4,073 hold buffers
     - 60.0%
   * - ``eco-part-3``
     - a457fbc
     - rsq_part
     - ECO stage, five tries
     - +18.0 (last try)
     - 0
     - -25.8 (FF, last try)
     -
     - 0 (last two tries)
     - 62 hold buffers mended
     -
   * - ``cts-top-3a``
     - f5a68b1
     - rsq
     - clock tree, one balance for all registers
     - +9.6
     - 0
     - -9.7 (FF)
     -
     -
     - 12,317 hold buffers
     -
   * - ``cts-top-3``
     - f5a68b1
     - rsq
     - clock tree, groups balanced
     - +8.6
     - 0
     - +8.4 (FF)
     -
     -
     - 2,607 hold buffers
     -
   * - ``route-top-3``
     - f5a68b1
     - rsq
     - routed, extracted, first grid
     - +15.1
     - 0
     - -27.8 (FF)
     - 0 (global route)
     - 0
     - 3,395 hold buffers
     - 25.0%
   * - ``route-top-4``
     - a3a255b
     - rsq
     - routed, extracted, derived grid
     - -13.8
     - -82.8
     - -6.9 (FF)
     - 0 (global route)
     - 0
     - 4,937 hold buffers
     - 25.7%
   * - ``eco-top-4``
     - a457fbc
     - rsq
     - ECO stage, three tries
     -
     -
     -
     -
     - stopped (DRT-1231)
     - 410 hold buffers mended
     -
   * - ``clean-1``
     - 6f95062
     - rsq_part
     - clean make signoff, stopped at global routing (STA-0363 in the hold mender)
     - +7.6
     - 0
     - +9.6 (FF) after the tree
     -
     -
     -
     -
   * - ``gr-part-probe``
     - 6f95062, with a slew read after each step
     - rsq_part
     - global route on the clock-tree database of ``final-part-3``
     -
     -
     -
     - 0
     -
     -
     -
   * - ``clean-2``
     - 674c3c7
     - rsq_part
     - clean make signoff, global route
     - +28.9
     - 0
     - -24.8 (FF)
     - 0
     -
     -
     -
   * - ``gr-part-lock``
     - 85fbfd9 without far-sink buffers
     - rsq_part
     - global route on the clock-tree database of clean-2
     - +12.6
     - 0
     - +15.0 (FF)
     - 0
     -
     -
     -
   * - ``gr-part-sinks``
     - 85fbfd9
     - rsq_part
     - global route on the clock-tree database of clean-2
     - +12.6
     - 0
     - +15.0 (FF)
     - 0
     -
     - 3,897 hold buffers
     -
   * - ``release-1.0``
     - 85fbfd9
     - rsq_part
     - clean make signoff, routed, extracted
     - +12.2 (flow), -29.1 (sign-off)
     - 0, -45.9
     - +6.6 (flow), -8.8 (sign-off, FF)
     - 0 (global route)
     - 0
     - 3,897 hold buffers
     - 59.5%
   * - ``release-1.0``
     - 85fbfd9
     - rsq
     - clean make signoff, routed, extracted
     - +62.1
     - 0
     - -13.3 (FF)
     - 0 (global route)
     - 0
     - 8,157 hold buffers
     - 26.7%
   * - ``part-reread``
     - dafea6d, with the SDC read again after parasitics
     - rsq_part
     - tree, route and final from the placement of ``release-1.0``
     - -9.0 (flow), -6.9 (sign-off)
     - -12.3
     - +4.5 (FF)
     - 0 (global route)
     - 0
     - 4,330 hold buffers
     -
   * - ``gates-part``
     - b479eb9
     - rsq_part
     - tree, route and final from the placement of ``release-1.0``, clock gates moved to their registers' median before the tree
     - -15.9
     - -157.7
     - +4.1 (FF)
     - 0 (global route)
     - 0
     - 4,013 hold buffers
     - 59.6%
   * - ``eco-part-a``
     - b93605f
     - rsq_part
     - ECO on ``part-reread``
     - -0.8 (flow), -3.1 (sign-off, outputs)
     - -0.8
     - +0.7 (FF)
     - -
     - 0
     - 6,092 nets routed again
     - -
   * - ``eco-part-b``
     - 4663d5c, with setup repaired on placement parasitics as in b93605f
     - rsq_part
     - ECO on ``part-reread``
     - +0.1 (flow), -4.6 (sign-off, outputs)
     - 0
     - +0.6 (FF)
     - -
     - 0
     - 1,359 nets routed again
     - -
   * - ``eco-part-d``
     - 4663d5c
     - rsq_part
     - ECO on ``part-reread``
     - +6.2 (flow), +10.7 (sign-off)
     - 0
     - +0.6 (FF)
     - -
     - 0
     - 1,321 nets routed again
     - 59.9%
   * - ``top-t1``
     - b93605f
     - rsq
     - tree, route and final from the placement of ``release-1.0``, views of ``part-reread``
     - +30.8
     - 0
     - -7.4 (FF)
     - 0 (global route)
     - 0
     - 4,201 hold buffers
     - 25.3%
   * - ``eco-top-a``
     - 4663d5c, with setup repaired on placement parasitics as in b93605f
     - rsq
     - ECO on ``top-t1``
     - +44.7 (flow)
     - 0
     - +2.6 (FF)
     - -
     - 0
     - 4,749 nets routed again
     - 25.4%
   * - ``clean-4``
     - 85d48c0 (partition), b2b458b (views and top)
     - rsq_part
     - clean make signoff, ECO stage, sign-off by hand
     - +10.1 (flow), +10.7 (sign-off)
     - 0
     - +0.6 (FF)
     - 0 (global route)
     - 0
     - SIGNOFF PASS
     - 59.9%
   * - ``clean-4``
     - b2b458b
     - rsq
     - tree, route and final; the ECO stage stopped on DRT-1231
     - -90.1 (flow), -90.7 (sign-off, one scan_in path)
     - -90.1
     - -1.4 (FF)
     - 0 (global route)
     - 482 after the ECO's retry
     - -
     - -
   * - ``eco-top-b``
     - f473379
     - rsq
     - ECO on ``6_final`` of ``clean-4``, every signal net routed again; sign-off
     - +42.0 (flow and sign-off)
     - 0
     - +5.6 (FF)
     - -
     - 0
     - 37,042 nets routed again; slew 202.8 ps on 1 pin
     - -
   * - ``clean-5``
     - f473379
     - rsq_part
     - clean make signoff, ECO stage, sign-off
     - +10.1 (flow), +10.7 (sign-off)
     - 0
     - +0.6 (FF)
     - 0 (global route)
     - 0
     - SIGNOFF PASS
     - 59.9%
   * - ``clean-5``
     - f473379 to ``6_final``, 32c6b7a (ECO stage)
     - rsq
     - clean make signoff; sign-off electrical failed on one mended net
     - +53.1 (flow)
     - 0
     - +7.9 (FF)
     - 0 (global route)
     - 0
     - 29 slew pins up to 210.8 ps
     - -
   * - ``clean-5``
     - 83cfcfe (ECO stage again, views, sign-off, own checks)
     - rsq
     - ECO stage on the same ``6_final``, sign-off
     - +52.9 (flow and sign-off)
     - 0
     - +7.6 (FF)
     - -
     - 0
     - SIGNOFF PASS; flat timing -12.6 ps hold at SS on one path
     - -
   * - ``clean-6``
     - dbad795
     - rsq_part
     - clean make signoff, ECO stage, sign-off
     - +10.1 (flow), +10.7 (sign-off)
     - 0
     - +0.6 (FF)
     - 0 (global route)
     - 0
     - SIGNOFF PASS
     - 59.9%
   * - ``clean-6``
     - dbad795
     - rsq
     - clean make signoff, ECO stage, sign-off, own checks
     - +45.7 (flow and sign-off)
     - 0
     - +7.5 (FF)
     - 0 (global route)
     - 0
     - SIGNOFF PASS; flat timing passes in both modes
     - 26.2%
   * - ``eco-top-inc-a``
     - 0f146a6, with the ECO settings of 55d0329
     - rsq
     - ECO on ``6_final`` of ``clean-6``, only the changed nets routed again; sign-off
     - +44.0 (flow and sign-off)
     - 0
     - +9.2 (FF)
     - -
     - 0
     - 5,053 nets routed again, no DRT-1231; SIGNOFF PASS
     - -
   * - ``eco-top-inc-b``
     - 0f146a6, as ``eco-top-inc-a`` with a hold margin of 8 ps
     - rsq
     - ECO on ``6_final`` of ``clean-6``, only the changed nets routed again
     - +43.9 (flow)
     - 0
     - +6.4 (FF)
     - -
     - 0
     - 1,979 nets routed again, 85 hold buffers; not used
     - -
   * - ``clean-7``
     - 55d0329
     - rsq_part
     - clean make signoff, ECO stage, sign-off
     - +10.1 (flow), +10.7 (sign-off)
     - 0
     - +0.6 (FF)
     - 0 (global route)
     - 0
     - SIGNOFF PASS; results those of ``clean-6``
     - 59.9%
   * - ``clean-7``
     - 55d0329
     - rsq
     - clean make signoff, incremental ECO route, sign-off, own checks
     - +44.0 (flow and sign-off)
     - 0
     - +10.3 (FF)
     - 0 (global route)
     - 0
     - SIGNOFF PASS; flat timing passes in both modes
     - 26.2%
   * - ``eco-part-2r``
     - 68e9110
     - rsq_part
     - ECO in two rounds on ``6_final`` of ``clean-7``; sign-off
     - +11.2 (flow)
     - 0
     - +12.3 (FF, flow)
     - -
     - 0
     - sign-off fails electrical: 10 scan-enable pins at 216.5 ps behind a ``BUFx4`` slew buffer; stopped
     - -
   * - ``eco-top-2r``
     - 68e9110
     - rsq
     - ECO in two rounds on ``6_final`` of ``clean-7``, views of ``clean-7``
     - +44.0 (flow)
     - 0
     - +10.3 (FF)
     - -
     - 0
     - clock round changed nothing; figures those of ``clean-7``
     - -
   * - ``eco-part-2s``
     - 6cec4df
     - rsq_part
     - data round again on ``7_eco_clock`` of ``eco-part-2r``; sign-off
     - +10.8 (flow), +12.1 (sign-off)
     - 0
     - +12.3 (FF)
     - -
     - 0
     - SIGNOFF PASS
     - -
   * - ``clean-8``
     - 6cec4df
     - rsq_part
     - clean make signoff, two-round ECO stage, sign-off
     - +10.8 (flow), +12.1 (sign-off)
     - 0
     - +12.3 (FF)
     - 0 (global route)
     - 0
     - SIGNOFF PASS; ``7_eco`` that of ``eco-part-2s``
     - 59.9%
   * - ``clean-8``
     - 6cec4df
     - rsq
     - clean make signoff, two-round ECO stage, sign-off, own checks
     - +31.8 (flow and sign-off)
     - 0
     - +7.6 (FF)
     - 0 (global route)
     - 0
     - SIGNOFF PASS; flat timing fails top to partitions at SS by 39.1 ps (``runs/closure_7.rst``); not released
     - 26.2%
   * - ``eco-top-margin``
     - 8b118f7 (the stage's margin), on the build of ``clean-8``
     - rsq
     - data round again on ``7_eco_clock`` of ``clean-8``, 115 ps setup uncertainty at the partition inputs in the flow
     - -17.7 (flow, with the margin)
     - -17.7
     - +7.9 (FF)
     - -
     - 0
     - 8,311 nets routed again; flat timing top to partitions -9.3 ps at SS; SIGNOFF PASS, setup +62.3 ps in sign-off; not released
     - 26.2%
   * - ``eco-top-flow-margin``
     - 3ea3b31, on the build of ``clean-8`` from ``2_floorplan``
     - rsq
     - every stage to ``7_eco``, 115 ps setup uncertainty at the partition inputs from placement on, 142 ps in the data round
     - -4.6 (flow, with the margin)
     - -4.6
     - -20.8 (FF)
     - -
     - 0
     - 4,272 nets routed again; hold misses at the head of the ``scan_in[32]`` chain after a slew buffer on its clock net (``runs/closure_8.rst``)
     - 26.3%
   * - ``clean-9``
     - 3ea3b31
     - rsq_part
     - clean make signoff
     - +10.8 (flow)
     - 0
     - +12.3 (FF)
     - 0 (global route)
     - 0
     - ``7_eco`` netlist, DEF and SS view byte for byte those of ``clean-8``; sign-off not reached
     - 59.9%
   * - ``clean-9``
     - 3ea3b31
     - rsq
     - clean make signoff
     - +87.6 (``6_final``)
     - 0
     - -5.1 (FF, ``6_final``)
     - 0 (global route)
     - 370
     - stopped in the ECO data round: ``DRT-1231``, then the fall-back route of 38,582 nets kept 370 violations (``FLW-0064``)
     - -
   * - ``eco-top-clock-slew``
     - b2f05d5, on ``6_final`` of ``eco-top-flow-margin``
     - rsq
     - both ECO rounds, slow clock nets split in the clock round; flat timing; sign-off
     - -4.7 (flow, with the margin)
     - -4.7
     - +11.2 (FF)
     - -
     - 0
     - flat timing passes both modes (top to partitions +61.5 ps at SS); sign-off fails electrical (200.1 ps) and port skew (82.7 ps at SS) on ``partition_reset_n[0]_reg``
     - 26.3%
   * - ``clean-10``
     - b2f05d5
     - rsq_part
     - clean make signoff, sign-off, record run
     - +10.8 (flow), +12.1 (sign-off)
     - 0
     - +12.3 (FF)
     - 0 (global route)
     - 0
     - SIGNOFF PASS in the make run and the record run; ``7_eco`` that of ``clean-8``
     - 59.9%
   * - ``clean-10``
     - b2f05d5
     - rsq
     - clean make signoff, to ``7_eco``
     - -4.7 (flow, with the margin)
     - -4.7
     - +11.2 (FF)
     - 0 (global route)
     - 0
     - ``7_eco`` that of ``eco-top-clock-slew`` byte for byte; SIGNOFF FAIL (electrical 200.1 ps, port skew 82.7 ps on ``partition_reset_n[0]_reg``); own checks pass, flat timing in both modes; not released
     - 26.3%
   * - ``top-place-regions``
     - 915bcfb
     - rsq
     - placement on the partition's ``3_place`` views (side build)
     - met
     - 0
     -
     - stopped
     -
     - the congestion estimate stopped on ``GRT-0229`` at gcell (393, 11); without the regions it finished, and the reset registers stood at y = 20.0 and 20.3 um
     -
   * - ``top-place-regions-2``
     - 4603223
     - rsq
     - placement on the partition's ``3_place`` views (side build)
     - met
     - 0
     -
     - congestion reported
     -
     - estimate without nets of over 1,000 pins finished; the next stage cannot run on a ``3_place`` partition view (``RSZ-0090``, 855.9 fF at its clock pin)
     -
   * - ``clean-11``
     - 4603223
     - rsq_part
     - clean make signoff to ``7_eco``, record run at 7e084e2
     - -64.0 (flow), -63.7 (sign-off)
     - -953.3
     - -25.7 (FF)
     - 0 (global route)
     - 0
     - SIGNOFF FAIL (slack, clocks: port skew 114.3 ps at SS); the data round's slew buffer on a clock net (``runs/closure_9.rst``)
     - 59.9%
   * - ``eco-part-clock-slew``
     - 4603223 with ``eco_clock_slew_in_clock_round 1``
     - rsq_part
     - ECO rounds on the ``6_final`` of ``clean-11``
     - -25.7 (before the route)
     - -320.5
     - +12.1 (FF, before the route)
     -
     -
     - the data round left the clock net alone (``FLW-0015``); the route stopped on ``DRT-1231`` and the fall-back was stopped
     -
   * - ``eco-part-repeat``
     - a2ffb23 in development (repeater in place of the chain)
     - rsq_part
     - ECO rounds on the ``6_final`` of ``clean-11``
     - -40.9 (``7_eco_clock``), -39.6 (data round, before the route)
     -
     - -12.7 (FF, ``7_eco_clock``)
     -
     -
     - a repeater halfway along the head buffer's 129 um feed made its registers 11 ps later; stopped in the data round's route
     -
   * - ``eco-part-chain``
     - a2ffb23 in development (far-sink buffer kept)
     - rsq_part
     - ECO rounds on the ``6_final`` of ``clean-11``
     - -11.6 (``7_eco_clock``), -6.2 (data round, before the route)
     -
     - -11.0 (FF, ``7_eco_clock``)
     -
     -
     - head buffer fed from the clock port by 11 ``BUFx4``; the route stopped on ``DRT-1231`` and the fall-back was stopped
     -
   * - ``eco-part-chain-far``
     - a2ffb23
     - rsq_part
     - ECO rounds on the ``6_final`` of ``clean-11``, the data round three times
     - -11.3 (``7_eco_clock``), +9.6 (data round, before the route)
     -
     - -16.3 (FF, ``7_eco_clock``), +12.0 (before the route)
     -
     - 93, 91, 91
     - ``7_eco_clock`` routed clean, port registers within 39.9 ps of the mean; every data round stopped on ``DRT-1231`` at ``g_link[3].push_data[51]_reg/D`` and its fall-back kept 91 to 93 violations (``FLW-0064``, ``runs/closure_10.rst``)
     -
   * - ``eco-part-data-cells``
     - a2ffb23 and the padding of every changed cell
     - rsq_part
     - the data round on the ``7_eco_clock`` of ``eco-part-chain-far``, stopped after its legalization
     - +9.6 (before the route)
     -
     - +12.0 (FF, before the route)
     -
     -
     - 40 changed cells; 34 of the 91 violations of ``eco-part-chain-far`` lie within 5 um of one of them (``runs/closure_10.rst``)
     -
   * - ``eco-part-clock-reroute``
     - a2ffb23
     - rsq_part
     - every signal net of the ``7_eco_clock`` of ``eco-part-chain-far`` routed again on a new global route (layer adjustment 0.15)
     -
     -
     -
     - 0 (0.15); overflow at 0.25
     - 0
     - the clock round's database routes clean; the data round's violations come with its cells or its incremental guides (``runs/closure_10.rst``)
     -
   * - ``top-route-pilot``
     - 9fe2093, then a2ffb23 for the ECO clock round
     - rsq
     - detailed routing from the ``5_global_route`` of ``clean-11`` (6 threads), ``6_final``, ECO clock round
     - +82.6 (``6_final``), +83.0 (``7_eco_clock``)
     - 0
     - -3.0 (FF, ``6_final``), -2.9 (FF, ``7_eco_clock``)
     -
     - 0
     - detailed routing in 48 minutes, 14 passes; ``partition_reset_n[3]_reg`` 73.6 ps after the mean on ``6_final`` and 81.5 ps after the clock round (``runs/closure_10.rst``)
     -
   * - ``top-place-edge``
     - a2ffb23
     - rsq
     - placement and clock tree on ``clean-11``'s partition views (8 threads)
     - -5.0 (placement)
     -
     -
     -
     -
     - reset registers of ``u_part0`` and ``u_part3`` beside those of ``u_part1`` and ``u_part2``; the four within 43.6 ps of the tree's target at SS after the clock tree
     -
   * - ``b12`` clock round
     - c88a0eb
     - rsq_part
     - ECO clock round on ``clean-11``'s ``6_final`` (6 threads, ``make eco-rsq_part``)
     - -11.3
     - -11.3
     - -16.3 (FF)
     -
     - 0
     - equal byte for byte to ``eco-part-chain-far``'s ``7_eco_clock`` (``runs/closure_11.rst``)
     -
   * - ``b12`` data round, first route
     - c88a0eb
     - rsq_part
     - ECO data round, fall-back route in the same session on a new global route
     -
     -
     - +12.2 (FF, new nets ideal)
     - 0 (0.15)
     - 91
     - stopped by ``FLW-0064``; no database written
     -
   * - ``eco-part-fresh-session``
     - 9937251 (by hand)
     - rsq_part
     - legalized database of ``eco-part-data-cells``, every signal net routed on a new global route in a fresh session
     -
     -
     -
     - 0 (0.15)
     - 0
     - eight passes; the 91 violations come from routing again in the session that had stopped on ``DRT-1231``
     -
   * - ``b12`` data round
     - 9937251
     - rsq_part
     - ECO data round, fall-back route in a session of its own (``7_eco_data``)
     - +2.9
     - 0
     - +5.6 (FF)
     - 0 (0.15)
     - 0
     - sign-off: SIGNOFF FAIL on 32 pins over the 200 ps slew limit at SS (up to 369 ps); setup +3.8 ps, hold +5.6 ps, port skew 42.9 ps pass
     -
   * - ``eco-part-final-round`` (``b12`` final round)
     - 9937251, as the final round of b8da9b0
     - rsq_part
     - a second data round on the data round's ``7_eco``, 26 slew and 11 hold buffers, 927 nets routed incrementally (6 threads); its outputs are ``b12``'s ``7_eco``
     - +12.9
     - 0
     - +12.0 (FF)
     -
     - 0
     - no slew violation in the flow's report
     - 33,111 logic cells
   * - ``top-route-edge``
     - c88a0eb
     - rsq
     - route, final and ECO stages by hand on ``top-place-edge``'s ``4_cts`` (8 threads)
     - -81.9 (``6_final``), +10.5 (data round before its route)
     - -81.9
     - +0.6 (FF, ``6_final``)
     -
     - 0 (route stage)
     - route stage 77 minutes; the data round's route stopped on ``DRT-1231`` and the trial was stopped in its fall-back (``runs/closure_11.rst``)
     -
   * - ``flat-spef-corner``
     - cd2fccb and 115ae0a (by hand)
     - flat
     - flat timing, functional mode, on ``top-route-edge``'s ``6_final`` and ``b12``'s partition ``7_eco``: each SPEF file read once without ``-corner`` against once for each corner, and sessions of one corner
     -
     -
     -
     -
     -
     - read for each corner, each corner keeps only the last file's parasitics (167,957 drivers without, against 2,570); the check reads without ``-corner`` again (``runs/closure_12.rst``)
     -
   * - ``route-again``
     - b8da9b0 (by hand)
     - rsq
     - ``b12``'s route stage again from ``4_cts`` in a copy of the build (12 threads), beside the build's own second run
     -
     -
     -
     -
     -
     - both stopped with signal 11 in the first legalization after the repairs, as the first run had
     -
   * - ``legalize-probe``
     - 03540f2 (by hand)
     - rsq
     - legalization alone of the repaired database of ``b12``'s route stage, fresh sessions of 1 thread
     -
     -
     -
     -
     -
     - signal 11 with padding by either lookup; legalized without padding
     -
   * - ``b12`` top route
     - 03540f2
     - rsq
     - route stage: repairs of the 18:48 run, then the stage's own session from the repaired database (12 threads)
     - +3.3 (global route, with margins)
     - 0
     - +7.5 (FF)
     - 0 (0.25)
     -
     - 589,325 um of global route
     - 45,333 instances
   * - ``b12`` top final and ECO
     - 03540f2
     - rsq
     - ``6_final``; ECO clock round (1 buffer, 36 nets); data round (24 slew and 436 hold buffers, 7,833 nets, no fall-back); final round (29 hold buffers, 843 nets) to ``7_eco`` (12 threads)
     - +100.5 (``6_final``), +10.4 (``7_eco``)
     - 0
     - -1.6 (FF, ``6_final``), +12.0 (FF, ``7_eco``)
     -
     - 0 (each round)
     - ``runs/closure_12.rst``
     - 543,189 instances with fill
   * - ``rec-top-12``
     - e7b75bd
     - rsq
     - ``signoff run signoff/rsq.toml -j 8 --record`` on ``b12``'s ``7_eco``
     - +94.7 (SS)
     -
     - +12.0 (FF)
     -
     - 0
     - SIGNOFF PASS rsq, 29 checks; port skew 34.3 ps, clock-pin slew 23.0 ps, static drop 1.26%, 212.7 mW
     -
   * - ``clean-12``
     - 06158ec and this commit's top thread count
     - rsq_part
     - clean ``make signoff`` to ``7_eco`` (6 threads)
     - +12.9 (flow)
     -
     - +12.0 (FF)
     - 0 (global route)
     - 0
     - every stage's figures those of ``b12`` (``runs/closure_13.rst``)
     - 59.7%
   * - ``part-c13``
     - 7bc95a8 bench
     - rsq_part
     - ``signoff run signoff/rsq_part.toml -j 3`` on ``clean-12``'s ``7_eco``
     - +13.9 (SS)
     -
     - +12.0 (FF)
     -
     - 0
     - SIGNOFF PASS rsq_part, 29 checks, record 18 of 18; the figures of ``rec-part-12``
     -
   * - ``clean-12``
     - dd5a96b
     - rsq
     - clean ``make signoff THREADS=12`` on ``clean-12``'s partition views, to ``6_final``, the ECO clock round and the data round's fall-back route, stopped unfinished (12 threads)
     - +69.0 (flow)
     - 0.0
     - -1.1 (FF)
     - 0 (global route)
     - 0
     - 47 pins over the 200 ps slew limit at ``6_final``; parts from ``b12`` in the route stage's first repair (``runs/closure_13.rst``)
     - 27.9%

The synthesis slack of ``rsq`` leaves out every path through the partitions, whose Liberty views did not yet exist. The top's synthesis counts include 1,039 tie cells on the unused feedthrough inputs of ``u_part0`` and ``u_part3``.

Records
-------

- ``sizing.rst``: partition size against ``SKID_BEATS``, the reset gates of the wide data registers, and the bench figures at each depth
- ``placement.rst``: first placement of both levels, and the top floorplan
- ``route_part.rst``: the partition's clock tree, routing and first sign-off run
- ``flat_placed.rst``: flat timing and the top's scan shift at placement
- ``flat_stitch.rst``: the boundary nets that flat timing lost between the two levels' SPEF files, and the check's figures with them
- ``route_top.rst``: the top's clock tree and global route
- ``eco_part.rst``: the partition's ECO rounds
- ``route_top.rst`` also holds the top's first routed pass
- ``ir_top.rst``: the top's static drop and the grid that followed, judged by estimate
- ``closure_part.rst`` and ``closure_top.rst``: the second pass of both levels, their ECO stages and sign-off runs
- ``signoff_rsq_part.txt`` and ``signoff_rsq.txt``: excerpts of the record runs of both levels of build ``b12`` (``rec-part-12`` and ``rec-top-12``)
- ``mutants.rst``: the surviving mutants of both levels and why each survives
- ``closure_3.rst``: the clean rebuilds, the fixes of the global-route stage, and the trials after the release
- ``release_1_0.rst``: release 1.0, its ``make signoff`` run and the release runs of both levels
- ``closure_4.rst``: the clock gates of the buffer words, the ECO stage's trials, and the ECO stage as the hand-off of both levels
- ``view_derate.rst``: the partition views against flat timing, the views' early derate at the top and its check
- ``closure_5.rst``: the clean run ``clean-6`` of both levels, with its sign-off runs and own checks
- ``release_2_0.rst``: release 2.0, the build of ``clean-6`` and the record and release runs of both levels
- ``closure_6.rst``: the top's ECO stage with an incremental route, its trials, and the clean run ``clean-7``
- ``release_2_1.rst``: release 2.1, the build of ``clean-7`` and the record and release runs of both levels
- ``closure_7.rst``: flat timing inside each level, the ECO stage in two rounds, the views' input setup against flat timing, and the clean run ``clean-8``
- ``closure_8.rst``: the partition-input setup margin in the top's flow from placement on, its trials, and the clean run ``clean-9``
- ``closure_9.rst``: the link timeout's RTL change, the reset registers' regions, the partition's ECO data round on a clock net, and the clean run ``clean-11``
- ``closure_10.rst``: the partition's head-output clock and the ECO clock round of both levels, the data round's route on the partition of ``clean-11``, the top's route time and its reset registers
- ``closure_11.rst``: the force's cycle after a good cell of the forced link, the ECO stage's fall-back route, and the build ``b12``
- ``closure_12.rst``: flat timing's parasitics at each corner, and the top of build ``b12``
- ``closure_13.rst``: the clean run ``clean-12`` after a clean ``make signoff`` of 06158ec failed at the top, and the top's thread count
- ``probes/``: the probe scripts that ``closure_7.rst`` cites
