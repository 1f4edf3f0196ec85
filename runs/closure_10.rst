Closure: the partition's head-output clock, port registers fed near their place, and the ECO route
=================================================================================================

``clean-11`` (``runs/closure_9.rst``) built the mended RTL of commit 08c2e8c, and its partition failed sign-off on the ECO stage's clock edits. This pass found the cause in the partition's clock tree at the head outputs' corner, changed the ECO stage's clock round at both levels (commit a2ffb23), and moved the top's reset registers of ``u_part0`` and ``u_part3``. The new clock round meets its aim on the partition of ``clean-11``, but the route after the data round that follows it keeps 91 to 93 violations, so no partition database of the mended RTL was finished, and the top was not built on it. No build of the mended RTL passes sign-off.

The head outputs' corner of the partition
-----------------------------------------

On ``6_final`` of ``clean-11`` (extracted, SS) the head outputs missed setup by 28.6 ps before any ECO edit, where ``clean-8`` had missed by 9.0 ps. The partition's clock port and head outputs share the south-east corner, and the tree's root buffer ``clkbuf_regs_0_core_clk`` stands at (49.8, 111.0) um. The tree stage's clock buffer of the 20 head registers, ``clkbuf_port_registers`` at (99.4, 11.6) um, is fed from the net three buffers above their leaf, ``clknet_1_1_0_core_clk_regs``, whose driver stands at (74.7, 116.4) um: 129 um of wire. The buffer's input arrived at 325.5 ps and its output at 405.6 ps (80 ps in the buffer from the slow edge), and the registers came 27 ps after the mean of all registers on average; the two ``head_valid`` registers behind a far-sink buffer of the tree stage (``clkbuf_far_05106``, 31 um north) came 79 ps after it. No tap of the tree near that corner comes earlier: within 45 um the leaf buffers' inputs arrive at 395 to 398 ps and the registers on them at 435 to 440 ps, against a mean of 361.5 ps.

The ECO stage's clock round then gave 38 late port registers a clock buffer of their own, each fed from the net of its own clock path that its estimate put nearest the mean. Twelve of them took ``clknet_1_1_0_core_clk_regs`` and hung their wires on its far end beside ``clkbuf_port_registers``; once routed, that buffer took 139.2 ps in place of 102.6 ps, and the head outputs missed setup by 46.5 ps (``7_eco_clock`` of trial ``eco-part-clock-slew``). The data round of ``clean-11`` then put its slew buffer in front of the whole net (``runs/closure_9.rst``).

Trials on a copy of ``clean-11``'s ``6_final`` (6 threads, as the flow gives each session):

.. list-table::
   :header-rows: 1

   * - trial
     - clock round
     - ``7_eco_clock`` (extracted): SS setup / FF hold (ps)
     - data round
   * - ``eco-part-repeat``
     - a ``BUFx12`` halfway along the port buffer's feed; port registers fed from taps within 25 um of them, either side of the mean
     - -40.9 / -12.7: the repeater took 58.0 ps and the port buffer 56.0 ps, so the head registers came 11 ps later than on ``6_final``
     - setup repair stopped at -39.6 ps on the head outputs; stopped
   * - ``eco-part-chain``
     - the port buffer fed from the ``core_clk`` port through 11 ``BUFx4``; taps as above, registers on one net within 12 um sharing a buffer (40 registers, 7 buffers)
     - -11.6 / -11.0
     - 25 hold buffers, setup repair stopped at -6.2 ps on ``head_valid[0]`` and ``head_valid[2]``, the two registers behind ``clkbuf_far_05106``; the route of the changed nets stopped on ``DRT-1231`` and the fall-back route of every signal net was stopped
   * - ``eco-part-chain-far``
     - as ``eco-part-chain``, and ``clkbuf_far_05106`` removed so that all 20 head registers hang on the port buffer (42 registers, 8 buffers)
     - -11.3 / -16.3
     - 10 slew buffers, 25 hold buffers (+12.2 ps at FF), setup repair to +9.6 ps at SS on the new nets as ideal; the route of the changed nets stopped on ``DRT-1231`` at the same pin, and the fall-back route of every signal net kept 93 violations through 64 passes (``FLW-0064``)

The clock round now feeds such a port buffer from the clock port, since the port and its registers share the corner (``delay_chain_feed`` in ``flow/lib/eco.tcl``), and gives every port register more than 45 ps from the mean, either side, a buffer fed from a tap of its own buffer tree within reach (``port_register_clocks``); the data round leaves clock nets alone at both levels (``eco_clock_slew_in_clock_round``). The procedures, their limits and the reasons are in ``doc/plan.rst`` (the ECO stage).

On ``7_eco_clock`` of ``eco-part-chain-far`` (routed with no violation, extracted) the 20 head registers stand 11.0 ps before the mean at SS by the stage's estimate, and the setup miss of -11.3 ps at SS is one internal path into ``u_assembler.granted_lane_reg``, a port register that the round moved 78.5 ps earlier; hold at FF misses by 16.3 ps on 48.6 ps in all, before the data round's mend. The head outputs meet setup there by 8.7 ps or more at SS, where ``6_final`` missed by 28.6 ps. By the stage's own count (1,224 port registers, as many as sign-off counted in ``rec-part-11``, and the mean of sign-off's SDC helper), every port register stands within 39.9 ps of the mean at SS and within 27.5 ps at FF, against 114.3 ps in ``clean-11``'s sign-off.

The data round that follows it was run three times on that database (6 threads):

.. list-table::
   :header-rows: 1

   * - data round
     - route
   * - the flow of commit a2ffb23
     - 981 changed nets; stopped on ``DRT-1231`` at ``g_link[3].push_data[51]_reg/D`` in the second pass, as in ``eco-part-clock-slew`` and ``eco-part-chain``; the fall-back route of 32,865 signal nets kept 93 violations from its seventh pass to its 64th (``FLW-0064``)
   * - every changed cell padded (``legalize_changed_cells`` with ``db``), and on a stop the nets of the named pin's cell and of its neighbours within 2 um routed again before the fall-back
     - the same stop; the second route of 57 nets kept 91 violations through 64 passes, and the fall-back was stopped
   * - every changed cell padded, and the fall-back routing every net, the clock nets too
     - the same stop; the route of 33,932 nets went from 10,467 violations to 91 in six passes and kept 91 to its 64th (``FLW-0064``)

Before each route the round's own figures were +9.6 ps of setup at SS and +12.0 ps of hold at FF, with the new nets ideal. The 91 violations of the last route are 36 metal spacing, 20 shorts, 16 end-of-line keep-outs, 14 cut spacing and 5 end-of-line spacing, 52 of them on M3 and 23 on M2; 45 lie within 13 um of the east edge, where the partition's output pins and the chain of clock buffers stand, and the rest by the SRAMs' edges (x from 20 to 30 um and from 60 to 70 um). The ``7_eco_clock`` database that they start from routed clean. A session of the data round stopped after its legalization (trial ``eco-part-data-cells``, 4 threads) lists the 40 cells that the round changed: 25 hold buffers (``BUFx2_ASAP7_75t_R``) by the link 3 input registers (x from 88 to 99 um, y from 118 to 151 um), by the SRAMs (x 20 to 27 um and 66 um), 10 slew buffers (``BUFx4_ASAP7_75t_R``), four head registers sized up to ``SDFHx4`` and two hold buffers swapped to SLVT in the head outputs' corner. Only 34 of the 91 violations lie within 5 um of one of them; most of the others lie on M3 and M2 along x = 98.5 to 99.4 um, by the east edge's pins, and five cut-spacing violations on V5 lie along y = 10.5 um between x = 27 and 53 um. A whole new route of ``7_eco_clock`` itself, every signal wire destroyed and the clock nets kept, on a new global route with the partition's layer adjustment of 0.15 (trial ``eco-part-clock-reroute``, 8 threads, 10:12 to 10:52 UTC), ended with no violation after seven passes (11,452, 1,028, 550, 35, 5, 5, 0); with an adjustment of 0.25 its global route overflowed (``GRT-0116``). So the clock round's database routes, and the violations come with the data round's cells or with the guides of its incremental global route, on which the fall-back routes; a new global route before the fall-back was not tried. Only the padding of every changed cell is kept from these three: the route stage keeps its old lookup, which misses cells whose names have escaped brackets (``STA-0349``), so that its databases repeat, and the fall-back routes signal nets only, as before, since routing the clock nets too did no better.

The top's route and its reset registers
---------------------------------------

Trial ``top-route-pilot`` ran the detailed routing of ``clean-11``'s top again from its ``5_global_route`` (the partition views of ``clean-11``, 6 threads, 05:23 to 06:11 UTC, with the partition trials on the same machine): 14 passes, from 13,294 violations after the first to 2,639, 2,288, 131, 4, then 2 for eight passes, and 0. With the 26 minutes of global routing and repair before it, the route stage needs about 75 minutes at 6 threads, past the flow's one-hour time-out, which is why ``clean-11`` stopped there. The route stage now has two hours (``OPENROAD_ROUTE`` in ``flow/pnr.mk``), and the top's sessions take up to 12 threads (``flow/rsq/setup.tcl``), where the partition keeps 6. The trial's ``6_final`` read +82.6 ps of setup at SS and -3.0 ps of hold at FF in the flow's report.

On that top the reset register of ``u_part3``, kept at the south end of the channel between ``u_part2`` and ``u_part3`` (``clean-11``'s regions), took its clock from a leaf at (448.0, 20.8) um that the tree fed from (337.4, 136.1) um through two buffers of the tree builder's wire repair, over about 220 um, and came 122 ps after the mean at global routing (estimate) and 73.6 ps after it on the extracted ``6_final``. The ECO clock round of this pass, run on the trial's ``6_final``, found no tap within 40 um nearer than 50 ps expected, fed the register from the leaf's feed, and left it 81.5 ps after the mean at SS and 72.2 ps at FF once routed; the 20 late ``out_cell`` registers of lane 1 (50 ps) were mended on one buffer, and no other port register stood more than 45 ps from the mean. The registers of ``u_part1`` and ``u_part2``, which the placer puts by their partitions' reset pins on the edges of the top region, stood at -1.3 ps and -23.9 ps.

The reset registers of ``u_part0`` and ``u_part3`` are now kept beside those of ``u_part1`` and ``u_part2``, in exclusive regions of 4.32 by 5.4 um on the top region's side of those partitions' reset pins (``register_regions`` in ``flow/rsq/setup.tcl``, ``flow/lib/place.tcl``), and reach their own partitions' reset pins round ``u_part1`` and ``u_part2``. At the top, the ECO stage's port-register step is on, with the four reset registers counted as port registers, as sign-off counts them.

Trial ``top-place-edge`` ran the top's placement and clock tree stages of commit a2ffb23 on ``clean-11``'s synthesized top and partition views (8 threads, 07:21 to 07:43 UTC): the regions held, and the four reset registers stood at (226.8, 90.7), (229.9, 92.6), (333.3, 91.8) and (337.0, 91.3) um, with their clocks at SS on placement parasitics at 570.5, 568.6, 549.8 and 550.7 ps (``runs/probes/reset_register_clocks.tcl``), against the register tree's target of 593.4 ps: -22.9, -24.8, -43.6 and -42.7 ps, within the 58.8 ps of sign-off, where ``clean-11`` had +11.5, -34.7, -72.4 and +91.8 ps from its mean at the same stage. The flow's report of the placement gave -5.0 ps of setup at SS. The trial was not routed, and the timing of the longer reset wires of ``u_part0`` and ``u_part3``, which now run round ``u_part1`` and ``u_part2``, was not read.

What was not run
----------------

No partition database of the mended RTL with the new clock round was finished, so no partition views, no top of this commit, no sign-off run of either level, and none of the project's own checks on a routed build (flat timing with the die-port groups included) ran in this pass. The top's ECO stage with the port-register step was run only on the routed top of trial ``top-route-pilot``, which rests on ``clean-11``'s partition views and regions, and its data round was not run. ``runs/signoff.csv`` still holds the figures of ``clean-8``.
