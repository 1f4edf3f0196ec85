Closure: the link timeout's RTL, the reset registers' region, and the clean run ``clean-11``
=========================================================================================

Commit 08c2e8c changed the RTL of both levels. A good data cell of the epoch whose judgement fell in the cycle in which its link took the force strobe waited for its commit while ``link_version`` already read the next version, and ``link_oldest`` covered committed cells only, so the epoch could advance with the cell still to be queued. ``rsq_version`` now hands the queue the version of a good data cell that waits for its commit, and ``rsq_queue`` reports it as ``link_oldest`` while the queue is empty. A short ``LINK_TIMEOUT`` (below 5) counted two to six timeout events for one forced link, because the timer expired again before the link's new version came back to the epoch unit. ``rsq_epoch`` now keeps a forced link's timer stopped until the link no longer waits at the epoch. The partition holds ``rsq_queue`` and ``rsq_version`` and the top holds ``rsq_epoch``, so both levels were synthesized, laid out and signed off again in one new clean run rather than by ECO.

The existing bench passed on the new RTL at ``SKID_BEATS`` 2 with the same figures (2.00 cells a cycle, no dropped cell, 13 cycles from the last marker to the first newer cell). The new bench tests ``timeout_sweep`` and ``timeout_events`` fail on the RTL before 08c2e8c and pass on it (below).

The reset registers kept at the channels' south end
----------------------------------------------------

In ``clean-10`` the top failed sign-off on one register, ``partition_reset_n[0]_reg``, which the placer put halfway up the channel between ``u_part0`` and ``u_part1`` by the reset pin, with its nearest clock leaf beyond ``u_part1`` (``runs/closure_8.rst``). Commit 915bcfb keeps the reset registers of ``u_part0`` and ``u_part3`` in exclusive regions at the south end of their channels, 11.36 um high, where the trunk to the partitions' clock pins passes, as the probe ``top-reset-south`` did. The regions are derived from the partitions' outlines in ``flow/lib/place.tcl`` (``FLW-0091``).

A side build of the new RTL placed the partition and then the top on the partition's ``3_place`` views (4 threads). With the regions, the congestion estimate at the end of the top's placement stopped the router:

::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (393, 11) usage=65535 limit=3400

The gcell lies at x = 224.3 um, y = 6.5 um, by ``u_part1``'s clock pin, and the same placement without the regions finished its estimate. The estimate routes the unbuffered ``core_clk`` net of 3,166 pins as one net, which the clock tree replaces. Commit 4603223 leaves nets of more than 1,000 pins out of the estimate (``-skip_large_fanout_nets 1000``); the placement with the regions then finished, and the databases that the stage writes are unchanged. Without the regions, the new netlist's placement put the two registers at y = 20.0 and 20.3 um anyway, where ``clean-10`` had y = 88.3 um, so the regions fix a place that timing-driven placement does not hold from one netlist to the next.

The side build's clock tree stage stopped on ``RSZ-0090`` (528.8 ps of slew into 855.9 fF), the load of the placed partition's unbuffered clock net at its pin in a ``3_place`` view. That build cannot time the top's tree, so the regions' effect on the clock was judged in the clean run.

The clean run ``clean-11``
--------------------------

``clean-11`` is one ``make signoff THREADS=8`` from a clean clone of commit 4603223 with an empty ``build/`` (``/work/rel13``, started 00:42 UTC; the flow gives each OpenROAD session 6 threads). A first start at 915bcfb (23:53 UTC) was stopped in the partition's route stage, once the side build had shown the stop in the top's placement.

The partition
~~~~~~~~~~~~~

The partition's stages took from 00:42 to 02:36 UTC, about twice their time in ``clean-8``, with the side builds and the bench runs on the same cores.

.. list-table::
   :header-rows: 1

   * - stage (flow's report)
     - SS setup / FF hold (ps)
     - ``clean-8``
   * - ``6_final``
     - -28.6 / +8.9
     - -9.0 / +4.5
   * - ``7_eco_clock`` (extracted)
     - -49.2 / -22.9
     - -65.5 / -26.0
   * - ``7_eco`` before its route (estimated on the new nets)
     - +8.9 / +12.1
     -
   * - ``7_eco`` (extracted)
     - **-64.0 / -25.7**
     - +10.8 / +12.3

The clock round gave 38 port registers a clock buffer of their own (``FLW-0067``). The data round mended 11 nets with a pin over 185 ps of slew, one of them the clock net ``clknet_1_1_0_core_clk_regs``, which feeds one of those port buffers and 15 other tree pins. ``mend_slew`` puts its buffer in front of every load of a net, so the buffer (``slew_mend_19411``, ``BUFx8``) became a new stage in that branch of the tree. Its new nets count as ideal until they are routed, so the data round's hold and setup repair saw +8.9 ps and +12.1 ps. Once routed and extracted, the branch's registers had their clock 53 ps later, the port buffer behind it 116 ps later still, and the mean arrival moved from 386.5 to 393.9 ps at SS:

::

   slew_mend_19411/Y (BUFx8_ASAP7_75t_L)          53.17  347.41
   clkbuf_port_registers/Y (BUFx8_ASAP7_75t_L)   116.28  463.70
   head_version[1]_reg/CLK                          3.66  467.36
   ...
   -64.03   slack (VIOLATED)   head_version[1]_reg to head_version[1]

Hold at FF went to -25.7 ps on 894 ps of total negative slack, from the head buffers into the same branch's ``head_version`` registers. This is the hazard that commit b2f05d5 removed at the top, where the data round now leaves clock nets alone and the clock round splits slow clock nets before they are routed (``eco_clock_slew_in_clock_round``). The partition had kept the old order because its one clock net mended in ``clean-8`` did no harm (``runs/closure_8.rst``).

Sign-off of the partition (record run ``rec-part-11``, ``signoff run signoff/rsq_part.toml -j 4 --record`` from a clone of commit 7e084e2 on this build, own ``--out``, 02:37 to 03:04 UTC): SIGNOFF FAIL, 26 checks pass, slack and clocks fail. The bench with the new tests, coverage (100% of lines and branches), mutants (26 of 30, 19 of 20 in control logic), equivalence, gate-level simulation, DRC, LVS, IR (static) and power (38.8 mW) pass.

::

   fail output_setup/func/SS: -0.063666 ns (at least 0), head_version[1]_reg/QN to head_version[1]; 20 of 1118 endpoints miss
   fail hold/func/FF: -0.025697 ns (at least 0), g_link[2].u_queue.buffer_cell[7]_reg/QN to head_version[11]_reg/D; 144 of 12783 endpoints miss
   fail hold/func/SS: -0.001179 ns (at least 0), epoch[1] to epoch_copy[1]_reg/D; 2 of 12783 endpoints miss
   fail port_skew/func/SS/core_clk: 0.11431 ns (at most 0.0588), g_link[2].u_queue.head_select_reg/CLK at 0.4842, mean 0.3699; 433 of 1224 port registers over

The record run rewrote the partition's rows of ``runs/signoff.csv`` with these failing figures; that file was not committed, and holds the figures of ``clean-8``.

Trial ``eco-part-clock-slew``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO rounds of the partition were run again on a copy of ``clean-11``'s ``6_final`` with ``eco_clock_slew_in_clock_round 1``, as at the top (4 threads, 02:39 to 03:34 UTC). The clock round found no clock net over 185 ps on ``6_final`` (``FLW-0017``), so the slow net is made by the clock round's own port-register buffer, whose input wire runs from ``clknet_1_1_0_core_clk_regs`` to the head outputs' registers. The data round left that net alone (``FLW-0015``), mended hold to +12.1 ps at FF with 66 buffers, and its setup repair stopped at -25.7 ps at SS, on the same ``head_version`` and ``head_valid`` outputs (``RSZ-0062``). The route of the changed nets stopped on ``DRT-1231`` at ``g_link[3].push_data[51]_reg/D``, and the fall-back route of all 32,906 signal nets was stopped, since the setup miss already decided the trial. The change is not committed.

Both runs show that the partition's late head outputs come from the clock round's port-register buffer of this netlist, which ``clean-8`` did not have in that form: its new wire is both slow and late. The next step is to feed such a buffer from a tree net beside its registers, or to split its input net in the clock round after the buffer is placed, and to judge it on the clock round's extracted wires before the data round.

The legalization of the data round pads the cells that the round changed (``legalize_changed_cells`` in ``flow/lib/eco.tcl``). It finds them by their database names, which ``get_cells`` does not take for names with escaped brackets (``STA-0349 instance 'head_version\\[10\\]_reg' not found``), so such cells are legalized without their padding. Whether this adds to the stops on pins without access points (``DRT-1231``) was not checked.

The top
~~~~~~~

The top's placement kept both reset registers in their regions (``FLW-0091``), at y = 18.9 um, and its congestion estimate finished without the clock nets. Its global route stage gave +11.3 ps of setup at SS (with the 115 ps margin at the partitions' inputs) and +6.8 ps of hold at FF. On the clock tree stage's database (``runs/probes/reset_register_clocks.tcl``, placement parasitics, SS), the reset registers' clocks arrive against a mean of 595.0 ps at:

.. list-table::
   :header-rows: 1

   * - register
     - place (um)
     - clock at SS (ps)
     - from the mean (ps)
   * - ``partition_reset_n[0]_reg``
     - 117.4, 18.9 (region)
     - 606.5
     - +11.5
   * - ``partition_reset_n[1]_reg``
     - 228.3, 92.6
     - 560.3
     - -34.7
   * - ``partition_reset_n[2]_reg``
     - 335.0, 92.1
     - 522.6
     - -72.4
   * - ``partition_reset_n[3]_reg``
     - 446.3, 18.9 (region)
     - 686.8
     - +91.8

The register of ``u_part0`` now takes its clock beside its own channel, 11.5 ps from the mean, where ``clean-10`` fed it across ``u_part1``. The register of ``u_part3`` is late and that of ``u_part2`` early at this stage; both stand in open channel or top area, where the ECO stage's port-register buffers can reach them.

Flat timing at the die ports
----------------------------

Commit a38e4cb adds the groups "inputs to partitions" and "partitions to outputs" to ``check/flat_timing.tcl`` in both modes (design review D19). In a session like the top's sign-off (the top netlist with the partitions as Liberty views, propagated clocks), ``mean_clock_arrival`` averages the late and early arrivals over every top register and each partition's clock pin once, and the SDC's ``at_mean_arrival`` takes the top register nearest that mean as the reference pin. The flat session reads the SDC before the clocks are propagated, so its die ports counted from the ideal edge. The check now sets every die port delay again at each corner, with propagated clocks, from the top register nearest that mean; the two reset inputs keep the plain edge that the SDC gives them. On the top's ``4_cts`` with the routed partition of ``clean-11`` (func), the sign-off-style session and the flat session gave the same mean and reference at SS (591.6 ps, ``u_xbar.gen_lane[0].lane_data[107]_reg``).

On ``clean-11``'s placed databases (``FLAT_PLACED``, ideal clocks) both new groups pass in both modes (func: setup +524.7 ps and hold +10.6 ps at FF into the partitions, setup +366.0 ps and hold +128.0 ps at FF out of them), and each mode misses hold at FF in two existing groups by up to 8.7 ps, as expected before the hold repair. ``check-flat-timing-bad`` fails all eight new group checks on die ports with budgets of a whole cycle (-304.0 to -1,165.4 ps) and all eight with "no path found" on die ports without budgets.

On the top's ``4_cts`` (placement parasitics) with the routed partition, func mode only, the one miss of the new groups was hold at FF into the partitions, -33.1 ps from ``link_data[238]`` to ``u_part0/g_link[3].push_data[46]_reg/D``; that top has no route and its FF figures carry the weakness below, so the figure does not decide the path.

Not run: the check on the routed databases of ``clean-11`` at this commit, and shift mode with propagated clocks. A weakness was seen and left: the script reads each SPEF file without ``-corner``. In a session with both corners loaded, the reference register ``out_cell[597]_reg`` read 387.0 and 339.4 ps at FF against 395.6 and 347.4 ps with a read for each corner, and the flat mean at FF came out 362.6 ps against 371.5 ps in the sign-off-style session, so the FF figures of flat timing may rest on wires that differ from the FF extraction. Reading every file for each corner moved the SS mean to 439.0 ps, probably because the later reads replace the stitched boundary nets, so the read order was left as it is.

The end of ``clean-11``
~~~~~~~~~~~~~~~~~~~~~~~

The top's route stage started at 03:03 UTC, wrote ``5_global_route`` at 03:29 (setup +11.3 ps at SS with the margin, hold +6.8 ps at FF) and was stopped by the flow's 3,600 s time-out at 04:03 UTC in the third pass of detailed routing:

::

   [INFO DRT-0199]   Number of violations = 13294.
   [INFO DRT-0199]   Number of violations = 2639.
       Completing 80% with 2238 violations.
   make[1]: *** [flow/pnr.mk:54: build/rsq/5_route.odb] Error 1

The machine carried the trial ``eco-part-clock-slew``, the record run of the partition, the bench runs and a CI run beside it, and the top's detailed routing took 10 and 12 minutes for its first two passes. ``make signoff`` ended with exit code 2 after 201 minutes, so ``clean-11`` has no routed top, no top sign-off, no views and no own checks after the route. The detailed routing was started again by hand from ``5_global_route`` at 10 threads on the same build, outside the clean run.
That continuation (04:07 UTC on) repeated the clean run's passes to the violation: 13,294 after the first pass and 2,639 after the second, 2,288 after the third at 04:44 UTC. It had not finished when these records were written, so it gives no routed figure.

Not run on the RTL of 08c2e8c: the top's detailed routing to the end, its ``6_final`` and ECO stage, the views, the top's sign-off, and the own checks on routed databases (cell list on ``7_eco``, floorplan targets of the top, scan shift, flat timing, view derate, view sessions). The partition's own checks outside ``signoff`` were not run on ``clean-11`` either.
