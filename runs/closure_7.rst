Closure: hold inside the partition, the ECO stage in two rounds, and one clean run
=================================================================================

``clean-7`` signed off both levels, but the partition's hold at FF ended 0.6 ps above zero in sign-off, on the scan hop from ``g_link[0].u_queue.buffer_cell[546]_reg`` to ``buffer_cell[527]_reg``. ``signoff help closing`` (asap7, at 20,000 cells and more) says that flat timing found hold inside a block 4 to 6 ps worse than the block alone, and that the block should keep that margin. The project's flat timing check did not time the paths inside a level, so this pass added them, found the cause of the thin hop in the ECO stage, and changed the stage.

Flat timing inside each level
-----------------------------

``check/flat_timing.tcl`` now also times two groups: ``inside partitions`` (from every partition register to every partition register, the release loop between partitions included) and ``inside top`` (from every top register to every top register, both clocks). Run by hand on the build of ``clean-7`` with the check of commit 68e9110 (``make check-flat-timing BUILD=<clean-7 build> STAGE=handoff``, own ``CHECKS`` folder), functional mode:

.. list-table::
   :header-rows: 1

   * - group
     - setup at SS (ps)
     - hold at SS (ps)
     - setup at FF (ps)
     - hold at FF (ps)
   * - inside partitions
     - +116.2
     - +17.2
     - +538.2
     - +0.1
   * - inside top
     - +100.0
     - +36.5
     - +509.2
     - +9.8

The partition's worst hold inside the flat netlist is the same hop, 0.5 ps below the partition's own sign-off figure. The other 28 group checks gave the figures of ``clean-7`` (``runs/closure_6.rst``).

``make check-flat-timing-bad`` on the same build: its slow case now also derates the top's own cells (``tests/cases/flat_timing_slow_partition.sdc``), and the run fails 15 of 36 group checks on it, among them ``inside partitions`` (setup at SS -2,880.5 ps) and ``inside top`` (setup at SS -3,451.7 ps). A first version of the case named the scheduler's cells by ``u_scheduler.*``, which matches only its registers in the flat netlist, and left ``inside top`` met at +100.0 ps; the filter ``is_hierarchical==0`` takes every cell of the top.

Cause
-----

The ECO stage of ``clean-7`` made, in one session on the extracted wires of ``6_final``, the clock edits (5 buffers for far clock sinks, 6 port registers on a clock buffer of their own), then slew, hold and setup repair. A net that an edit changes loses its extracted wires and counts as ideal until it is routed. The capture register of the hop, ``buffer_cell[527]_reg``, had moved to a new clock buffer, so the hold mend read its clock without the new buffer's wires.

A probe (``runs/probes/eco_clock_nets.tcl``, then ``runs/probes/eco_clock_nets_routed.tcl``) on the ``6_final`` of ``clean-7`` made the same clock edits and timed the 85 registers on the new and the changed clock nets, with the edited nets ideal, with every net estimated from placement, and with the SPEF read again after the estimate; a second session timed them on the routed and extracted ``7_eco``. For the hop into ``buffer_cell[527]_reg``:

.. list-table::
   :header-rows: 1

   * - parasitics
     - clock arrival at SS (ps)
     - hold at SS (ps)
     - hold at FF (ps)
   * - extracted, edited nets ideal (as the stage read them)
     - 442.0
     - +32.6
     - +13.8
   * - SPEF read again after a placement estimate
     - 443.1
     - +33.0
     - +14.7
   * - every net estimated from placement
     - 409.9
     - +17.9
     - +1.1
   * - routed and extracted ``7_eco``
     - 449.4
     - +17.2
     - +0.6

Reading the SPEF again puts back the old, longer network on the edited leaf net and keeps the error; an estimate of every net comes near the routed figure on this hop, but the stage already knew that setup repair on placement parasitics misjudges the head report outputs (``doc/plan.rst``). The edited nets therefore have to be routed and extracted before hold is mended.

Fix: two rounds
---------------

Commit 68e9110 splits the stage into two sessions (``flow/lib/eco_stage.tcl``, ``flow/eco.mk``). The clock round reads ``6_final``, makes the clock edits, routes the changed nets and their neighbours' and writes ``7_eco_clock`` with its SPEF files. The data round reads those and mends slew, hold and setup, routes, fills and writes ``7_eco``.

Trials on the routed partition of ``clean-7`` (6 threads, by hand on a copy of its build):

- ``eco-part-2r`` (commit 68e9110). The clock round added the same 5 and 6 buffers and routed 351 nets in 5.6 minutes of detailed routing, with no violation. Extracted, that database had setup -65.5 ps at SS and hold -24.0 ps at SS and -26.0 ps at FF: the 6 port registers now launch earlier (by up to 87 ps at SS by the stage's estimate), and the scan hops that leave them lost hold, the worst from ``g_link[1].u_queue.buffer_cell[576]_reg``, which its new buffer clocks at 264.6 ps at FF, to ``buffer_cell[526]_reg``. The data round then added 12 slew buffers and 25 hold buffers (4 rounds, none left under the 12 ps margin), repaired setup, and routed 1,153 nets with no violation; the flow's report gave +11.2 ps of setup at SS and +12.3 ps of hold at FF. Its sign-off run (own ``--out``) failed ``electrical``: 10 scan-enable pins of ``g_link[3].u_queue.ram_wdata[*]_reg`` at 216.5 ps of slew at SS, over the 200 ps limit. The slew mend had put a ``BUFx4`` into ``net302``, which a ``BUFx16f`` drove to 17 such pins; the clock round's route of the neighbours had taken one pin of that net over 185 ps, and the new buffer, which drives all 17 pins from halfway, was weaker than the driver. The run was stopped after that result.
- Commit 6cec4df gives a slew buffer the driver's master when the driver is a stronger buffer. ``eco-part-2s`` ran the data round again on the same ``7_eco_clock``: 12 slew buffers, two of them ``BUFx16f`` after such drivers and one ``BUFx5`` after a ``BUFx5``, 25 hold buffers in 4 rounds, 1,160 nets routed in 6.6 minutes of detailed routing with no violation, and +10.8 ps of setup at SS and +12.3 ps of hold at FF in the flow's report. ``signoff run signoff/rsq_part.toml -j 6`` on it (GDS streamed as ``flow/eco.mk`` does, own ``--out``) gave SIGNOFF PASS, 29 checks: setup +12.1 ps at SS, hold +12.3 ps at FF (+38.8 ps at SS), port registers within 49.3 ps of the mean, clock-pin slew 44.7 ps, no slew violation, static drop 0.61%, power 38.8 mW. The stage took 10.7 minutes for the clock round and 11 for the data round, against 12 minutes for the one session of ``clean-7``.

The top's stage, run the same way on the routed top of ``clean-7`` (``eco-top-2r``, commit 68e9110, the partition views of ``clean-7``): the clock round found 2 clock nets over 45 ps but no sink more than 12 um from its leaf buffer, changed nothing and routed nothing (3 minutes); the data round gave the figures of ``clean-7`` (14 slew buffers, 303 hold buffers, 4,622 nets routed, +44.0 ps of setup at SS and +10.3 ps of hold at FF in the flow's report).

Setup at the partition inputs: views against flat timing
--------------------------------------------------------

The views' setup checks at a partition input carry no derate of the partition's own tree and data path, and flat timing is the check of those paths. A probe measured how far the two readings lie apart on the build of ``clean-7``, at SS in functional mode: ``runs/probes/view_input_setup_views.tcl`` read the setup slack of every input pin of the four partitions in the top's session on the views (the top's ``7_eco`` netlist and SPEF, the partition's SS Liberty view, the top's SDC), and ``runs/probes/view_input_setup_flat.tcl`` timed, for the 150 pins with the least slack there (the clock pins left out), the worst flat path through each pin, with the netlist, parasitics and SDC of ``check/flat_timing.tcl``.

.. list-table::
   :header-rows: 1

   * - partition pin
     - views (ps)
     - flat (ps)
     - views less flat (ps)
   * - ``u_part3/grant_valid``
     - +44.0
     - +2.3
     - 41.7
   * - ``u_part0/grant_lane``
     - +50.4
     - +12.3
     - 38.1
   * - ``u_part0/grant_valid``
     - +78.3
     - +11.8
     - 66.5
   * - ``u_part3/epoch[2]``
     - +339.7
     - +263.1
     - 76.6

The top's worst setup in sign-off, +44.0 ps, is the path into ``u_part3/grant_valid``, and flat timing reads the same path 41.7 ps lower. Of the 150 pins, the 68 with a register or clock gate behind them inside the partition read 31 to 77 ps better through the views, the more the longer the partition's path from the pin to its register; of the 82 feedthrough inputs, whose flat paths end at the top's input registers, 81 read up to 20 ps worse through the views and one (``u_part2/thru_in_parity``) 27.8 ps better. The views' input checks are therefore optimistic by up to about 77 ps at SS, at this level and in the chip's views of ``rsq``, and the top's flow, which reads them, sees the release-loop inputs 40 ps better than they are. Flat timing stays the check of those paths; a setup margin on the views' input checks was not tried.

Clean run ``clean-8``
---------------------

``make signoff THREADS=8`` from a clean clone of commit 6cec4df with an empty ``build/``, started 07:42:46 UTC and ended 10:29:32 UTC with exit code 2 (167 minutes; place-and-route stages at 6 threads). A first start from commit 68e9110 was stopped in the partition's routing once ``eco-part-2r`` had shown the slew miss. Nothing in the checkout or the build was changed while it ran. Both levels passed ``signoff``, and every own check passed but one: flat timing in functional mode failed 1 of its 36 group checks.

The partition's inputs up to ``6_final`` are those of ``clean-7``, and its ``7_eco`` netlist and DEF are byte for byte those of ``eco-part-2s``. The top read the new partition views and came out different from ``clean-7`` from its clock tree on.

.. list-table::
   :header-rows: 1

   * - stage (flow's report)
     - ``rsq_part``: SS setup / FF hold (ps)
     - ``rsq``: SS setup / FF hold (ps)
   * - ``6_final``
     - -9.0 / +4.5
     - +36.1 / -1.8
   * - ``7_eco_clock`` (extracted)
     - -65.5 / -26.0
     - +36.1 / -1.9
   * - ``7_eco`` (extracted)
     - +10.8 / +12.3
     - +31.8 / +7.6

The top's clock round added 2 buffers for far clock sinks and routed 63 nets (6.9 minutes of detailed routing); its data round added 23 slew buffers and 661 hold buffers (2 rounds, none left under 12 ps) and routed 7,941 nets in 10.8 minutes, with no violation and no stop on a pin without access points. The top's hold at FF came out 4.4 ps under the margin once routed.

Sign-off within the make run:

- ``rsq_part``: SIGNOFF PASS, 29 checks. Setup +12.1 ps at SS, hold +12.3 ps at FF, port registers within 49.3 ps of the mean, clock-pin slew 44.7 ps, static drop 0.61%, power 38.8 mW.
- ``rsq``: SIGNOFF PASS, 30 checks (levels included). Setup +31.8 ps at SS, hold +7.6 ps at FF, port registers within 24.0 ps of the mean, clock-pin slew 23.6 ps, DRC and LVS clean, static drop 0.85%, power 212.2 mW.

Own checks: cell list and SLVT share (6.2% and 6.3% routed), floorplan targets, scan shift (8 and 9 chains), the views' derate (0.9129 at SS, 0.9183 at FF), four-state and the 13 view sessions pass. Flat timing passes in shift mode (36 group checks) and fails in functional mode on one:

::

    func  ss setup top to partitions      FAIL slack    -39.1 ps  epoch[3]_reg/QN to u_part0/g_link[2].u_queue.pop_reg/D
    func  ff hold  inside partitions      ok   slack      9.1 ps  u_part0/g_link[3].u_queue.loading_reg/QN to u_part0/g_link[3].u_queue.u_sram.u_macro/addr_in[1]
    func  ff hold  inside top             ok   slack      6.2 ps  u_xbar.input_data[2][73]_reg/QN to u_xbar.gen_lane[0].lane_data[73]_reg/D
    FLAT-TIMING FAIL func handoff: 1 of 36 group checks fail (extracted parasitics, clocks propagated)

The failing path is the release loop's grant into ``u_part0``: the top's ``epoch[3]_reg`` launches at 640.3 ps, the path enters the partition through its input buffer and three of the partition's hold buffers and ends at ``pop_reg`` at 1,737.2 ps, against 1,698.1 ps required. The top's sign-off reads these inputs through the views, which are 31 to 77 ps optimistic there (see above), and passes them; in ``clean-7`` the same group met by 2.3 ps. With the new partition views the top's worst setup in sign-off fell from +44.0 to +31.8 ps, and flat timing of this group from +2.3 ps (into ``u_part3``) to -39.1 ps (into ``u_part0``); the view reading of the failing path itself was not taken apart further. The partition's hold inside the flat netlist is now +9.1 ps at FF, where ``clean-7`` gave +0.1 ps.

``clean-8`` is therefore not released. Its flat miss is the open item of the views' input checks: the top's flow and sign-off time the release-loop inputs through views that read them up to 77 ps better than flat timing, so a fix belongs in the top's constraints for the flow: a setup margin at the partition inputs derived from the measured gap, tried at the ECO stage below. Release 2.1, the build of ``clean-7``, passes every check and stays the build to hand off.

Record runs of ``clean-8``
--------------------------

On the build of ``clean-8``, from a clean clone of commit 6cec4df whose ``runs/signoff.csv`` the runs rewrote, each with its own ``--out`` and with the partition's report of the make run:

- ``record-part-8``: ``signoff run signoff/rsq_part.toml -j 4 --record``, 08:44 to 08:57 UTC, SIGNOFF PASS, 28 checks (record not compared); the partition's rows of ``runs/signoff.csv`` now hold hold 0.012256 ns and setup 0.01208 ns.
- ``record-top-8``: ``signoff run signoff/rsq.toml -j 6 --record``, 10:20 to 10:54 UTC, SIGNOFF PASS, 29 checks (record not compared); the top's rows hold hold 0.00762 ns and setup 0.031815 ns.

No ``--release`` run was made on ``clean-8``, since its flat timing fails.

A setup margin at the partition inputs in the top's ECO stage
-------------------------------------------------------------

A session on the views of ``clean-8`` showed that ``set_clock_uncertainty -setup`` on the partitions' ``core_clk`` pins replaces the SDC's 35 ps on the checks at the partitions' inputs: with 100 ps there, the slack at ``u_part0/grant_valid`` fell from +31.8 to -33.2 ps. The views read these inputs up to 77 ps better than flat timing, so trial ``eco-top-margin`` ran the top's data round again on the ``7_eco_clock`` of ``clean-8`` (6 threads) with a setup uncertainty of 35 + 80 = 115 ps on those pins in the flow's session alone; the sign-off SDC is unchanged. The margin put the top at -43.9 ps of setup at SS in the flow; setup repair brought it to +9.5 ps (10 ps margin), the stage routed 8,311 nets with no violation, and the extracted database read -17.7 ps with the margin, so the route took about 27 ps from the release loop's inputs. Flat timing on that database (``make check-flat-timing``, own ``CHECKS`` folder) gave top to partitions -9.3 ps at SS, against -39.1 ps in ``clean-8``, on the same path; every other group of both modes passed. ``signoff run signoff/rsq.toml -j 8`` on it (GDS streamed as ``flow/eco.mk`` does, the partition's files and report those of ``clean-8``, own ``--out``) gave SIGNOFF PASS, 30 checks: setup +62.3 ps at SS, hold +7.9 ps at FF, port registers within 24.0 ps of the mean, clock-pin slew 23.6 ps, DRC and LVS clean, static drop 0.85%, power 212.2 mW. The flow change is commit 8b118f7.

The margin closes 30 of the 39 ps but not the whole miss, because the route after the stage's repair takes back about a third of what the repair gains on these paths. A margin from the tree stage on, where the flow's own repairs and routes see it, and a margin that covers the route's loss at the ECO stage, are the next steps; neither was run in this pass.
