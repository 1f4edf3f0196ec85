Design review
=============

The plan was reviewed against the requirements before design work started, by working concrete cases through it. A second review of the plan added cases C1 to C5, and working the link timeout through the RTL added C6 and C7. Every row below names the bench run (``+test=NAME`` of ``tb/rsq_tb.sv``), the model or the flow run that covers it. The status of each run is in the README and in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A core reset alone sets the epoch and every link to 0 while the fabric is at version 6, so later markers fall outside the window and cells leave with no barrier and the wrong table half.
     - high
     - The epoch and the link versions load from ``START_VERSION`` (``axi_clk`` domain) at the end of ``core_rst_n``.
     - ``core_reset``
   * - R2
     - Credits reloaded by a core reset overrun a traffic manager that still holds cells, and a credit checked at grant but spent later lets four cells through on one credit.
     - high
     - Counters start at zero after ``core_rst_n`` and the traffic manager advertises its free buffers. The scheduler spends a credit when it grants.
     - ``credits``, ``core_reset``
   * - R3
     - A lost marker lets a link's newer cells commit as the old version and leave early, and the timeout comes too late to help.
     - high
     - Every cell carries its version, and a link passes to the next version at its first good cell that carries it. The timeout serves only a link with no good cell.
     - ``lost_marker``, ``timeout``, ``rsq_messages.m``
   * - R4
     - A one-cycle core pulse launched on the ``core_clk`` edge that coincides with an ``axi_clk`` edge is gone before the next ``axi_clk`` edge, so events are missed and a read can hang.
     - medium
     - The core keeps the ``axi_clk`` phase, holds transfers across an ``axi_clk`` edge and takes each request once. Counters live in the core domain.
     - ``errors`` (back-to-back events, every counter exact), ``registers`` (reads at both phases)
   * - R5
     - An AXI access accepted before a core reset never completes.
     - high
     - Core-domain accesses get no ready while the core is in reset, and one already accepted ends with SLVERR.
     - ``core_reset``
   * - R6
     - A head report one stage behind the pop lets a cell be granted twice, and a table half chosen by the live epoch gives the last old cell the new bitmap.
     - high
     - Head reports take the new head in the cycle after the grant register loads, so the one-cycle mask covers the only stale cycle. The cell's version parity selects the table half.
     - ``versions``, ``rsq_pipeline.m``
   * - R7
     - The workload as written could not reach 1.99 cells a cycle, since the link mix offers 1.838 and markers broke the window.
     - medium
     - The workload builds a backlog of at least 56 cells a queue and measures over a window of at least 4,000 cycles with no marker.
     - ``workload``
   * - R8
     - A table write takes one lane's slot while the other lane reads the same single-port SRAM.
     - medium
     - A table access stops both lanes' lookups for its slot. Entries are staged from two 32-bit writes.
     - ``registers``
   * - R9
     - The partition's cell count and utilization did not add up against its flop count.
     - medium
     - The partition is sized from its flop count, and utilization is standard-cell area over the core less macros and halos.
     - first synthesis and placed utilization of ``rsq_part`` (``runs/``)
   * - R10
     - The channels could not carry the outer partitions' cell buses, and the mirrored links cross bit by bit.
     - medium
     - The cell bus passes the inner partition through a buffered feedthrough, and the top wires the mirrored partitions' links in reverse order.
     - global route of ``rsq``, channel overflow
   * - R11
     - The ``axi_clk`` tree is about 170 ps earlier than the top's ``core_clk`` registers, so the crossing bits need hold buffers that the list does not have.
     - medium
     - The ``axi_clk`` tree gets the insertion delay of the top's ``core_clk`` registers.
     - flat timing at FF, hold on the crossing paths
   * - C1
     - A link that fails inside a cell keeps its partial cell in flight, so its oldest version never advances and a forced link still blocks the epoch.
     - high
     - A force drops only the link's open cell and ignores its beats until the next ``link_sop``. A cell whose last beat came before the force is judged as usual. ``link_oldest`` reports the oldest committed cell not yet popped, or else a good data cell waiting for its commit that is not newer than the link version, or else the link version.
     - ``timeout``
   * - C2
     - A table access just after an epoch change addresses the old half as "not in use" and takes the SRAM port from the last old cell's lookup.
     - high
     - Every table access takes a slot without grants, whichever half it addresses.
     - ``registers``, ``rsq_pipeline.m``
   * - C3
     - A force strobe that crosses with the link's own marker moves the link two versions on, and its newer cells are then dropped as old.
     - high
     - The strobe carries the version being left, and the partition ignores it unless the link is still at that version.
     - ``timeout``, ``rsq_messages.m``
   * - C4
     - Credits sent while the core reset is still in its synchronizer are lost for good.
     - medium
     - The output ``out_credit_ready`` rises in the first cycle in which credits are counted, and the traffic manager advertises only after it rises.
     - ``credits``, ``core_reset``
   * - C5
     - After ``axi_rst_n`` alone, a core response held from before the reset answers the first new read.
     - medium
     - The synchronized AXI reset cancels pending core requests and responses, and the ``axi_clk`` phase toggle is reset by the core reset only.
     - ``axi_reset``
   * - C6
     - A good data cell of ``E`` judged in the cycle in which its link takes the force strobe waits for its commit while ``link_version`` already reads ``E+1``. With ``link_oldest`` counting committed cells only, and every other link forced as well, the epoch advances with the cell still to be queued. The cell then never leaves, and the link's later cells queue behind it.
     - high
     - ``link_oldest`` also counts a good data cell that waits for its commit, from its judgement on, unless it is newer than ``link_version``.
     - ``timeout_sweep`` (last beat 0 to 10 cycles after ``LINK_TIMEOUT`` on four links of three partitions, at the force cycle on the other twelve)
   * - C7
     - With ``LINK_TIMEOUT`` below 5, the timer of a forced link expires again before the link's new version reaches the epoch unit, so one forced link counts two to six timeout events.
     - low
     - The timer of a forced link stays stopped until the link no longer waits at the epoch.
     - ``timeout_events`` (``LINK_TIMEOUT`` 0, 1, 2, 4 and 5)

Clock distribution review
-------------------------

The clock distribution, the re-split port budgets and the scan stitching in tree order (``plan.rst``, Clock distribution and Partition port budgets) were reviewed as written, before they were built, by working concrete cases through them with the plan's figures: a common clock part of about 90 ps, about 450 ps of uncommon part at each end of a boundary path at SS and half that at FF, 5% derate and 35 and 8 ps of uncertainty. On those figures a path between a partition register and a top register takes 45 ps of derate at SS and 22.5 ps at FF, and a path with no common clock point, such as a crossing between ``axi_clk`` and ``core_clk``, takes 54 ps at SS and 27 ps at FF. The cases D1 to D18 below are the ones that failed or left a hazard, and D19 was found later in the flat timing check. The last column names the check that shows each case; the runs that have made those checks, and their results, are given in the table after it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - Port registers are held within 58.8 ps of the partition's mean only by the ECO stage, and its result is not used, because the views, netlist and GDS come from ``6_final``. The first routed tree put registers from 303 to 455 ps against a mean of 334 ps, so a port register at the late end stands 121 ps after the mean, 62 ps over the limit. The ECO step also acts only on late registers, while the ``head_valid`` and ``head_version`` registers are clocked about 40 ps early by design and keep 18.8 ps of the limit for their own leaf. The repair of clock pins over 45 ps of slew is lost the same way.
     - high
     - The port-register and clock-slew steps move into the clock-tree stage, before routing, and act on both sides of the mean with a threshold of 45 ps, which leaves 13.8 ps for routing. The routed clock-arrival report fails on any port register outside 58.8 ps at SS or FF. The plan states whether the limit bounds each register against the mean or the spread between two port registers, since the present target allows 117.6 ps between two of them.
     - signoff port skew of ``rsq_part`` at SS and FF, the partition's clock-arrival report (``6_final``)
   * - D2
     - The last hold repair of the main flow is made on global-route parasitics, at 25 ps for scan hops between two leaves, and the 8 ps repair on extracted parasitics belongs to the ECO stage that is not used. The margins are justified by the up to 40 ps that routing moved such hops at FF, which the 30 ps after the tree does not cover, and the plan has no figure for the move from global to detailed routing. A hop that detailed routing moves by more than 25 ps fails shift hold at FF in the handed-off partition and breaks its chain of about 760 flops (6,091 over eight chains). Register data and SRAM inputs are repaired to a margin that the plan does not give.
     - high
     - The move of every repaired endpoint between global-route and extracted parasitics is measured at FF and the global-route margins are set above it, for register, SRAM and scan inputs alike. Every endpoint under 0 ps on the extracted parasitics of ``6_final`` is listed as a miss.
     - signoff hold of ``rsq_part`` and ``rsq`` at FF in ``func`` and ``shift``, scan shift
   * - D3
     - The partition budgets, and the 470 ps that the PCS leaves on the links, count from the mean clock arrival at the registers, but the plan does not say how the top's own constraints or the chip treat the 540 ps of insertion. Counted from the ``core_clk`` pin, an output to the traffic manager has 1,176 − 35 − 590 = 551 ps, of which the insertion to the output register takes 540 x 1.05 = 567 ps at SS before the register's clock-to-output, so all 1,155 output bits fail setup. A link input with 0 ps of minimum delay then needs about 270 ps of data delay at FF on each of its 1,056 bits to meet hold.
     - high
     - The die's input and output delays count from the mean register arrival of their clock, as the partition budgets do. The top is constrained that way with the measured insertion at SS and FF, and that insertion is given in the integration notes and the Liberty view of ``rsq``, so that the chip drives ``core_clk`` and ``axi_clk`` early by it.
     - signoff port budgets of ``rsq`` at SS and FF, flat timing at FF (``check-flat-timing``) on the link inputs
   * - D4
     - The top's register tree is matched to the partitions at SS only, and the plan scales both ends alike to FF. The partitions' side holds the trunk branches that run about 170 um along the south channel to P0 and P3 (from the pin at 282 um to the channel at 112 um), while the top's side is padded with a chain of ``BUFx4`` stages. Wire delay does not speed up at FF as cell delay does, so at FF the top's registers lie before the partitions' by an amount that no step measures. Hold at FF from the top into a partition (``epoch``, ``force_*``, the registered reset, whose register stands by the pin with a few um of wire) takes all of it, on top of 21.5 ps (11.25 ps of derate at the top's end, 2.25 ps on the trunk branch, 8 ps of uncertainty) that the top must cover itself, because the partition's 0 ps minimum delays count from its own mean.
     - medium
     - The mean arrivals of the top and of each partition are reported at FF as well, with the partition's FF insertion, and held within a stated FF limit. Balancing at FF, where boundary hold is decided, and checking the SS residue against the setup budgets is the alternative.
     - the top's clock-arrival report at FF, flat timing at FF (``check-flat-timing``)
   * - D5
     - Every partition budget counts from the mean clock arrival at the registers, but the plan names only the SS insertion (``rsq_part_ss.insertion``). If the FF sign-off of the partition counts from the SS mean (up to 360 ps) instead of the FF mean (about 180 ps), each 0 ps minimum input delay stands about 180 ps late, so every input hold check at FF is optimistic by that much and every output hold check pessimistic by as much.
     - medium
     - The mean insertion is written at each corner with its view, and each corner's budgets count from its own mean.
     - signoff hold of ``rsq_part`` at FF, compared with flat timing at FF at the same ports
   * - D6
     - ``balance_register_tree`` matches the means on placement parasitics in steps of one ``BUFx4`` stage (24 ps), so 12 ps is the best it can reach, and the routed report has no rule. Routing moves both trees. In the plan's own passes it moved leaf-to-leaf hops by up to 40 ps at FF, and a trunk routed on M4 and M5 cost 244 ps of hold at the top's input registers. Any routed shift of the difference lands unchecked on every boundary path.
     - medium
     - The balance is run again on global-route parasitics, and the routed clock-arrival report fails beyond a stated limit at SS and at FF.
     - the top's clock-arrival report (``6_final``), signoff slack and clocks of ``rsq``
   * - D7
     - The 12 ps rule compares the top's mean with the mean over four partitions, and the trunk has no tolerance between its four pins. P0 and P3 are fed over about 170 um of the south channel, P1 and P2 from beside the top region. With the four-partition mean 12 ps off, which the rule allows, a trunk that delivers P0 and P3 one ``BUFx4`` stage (24 ps) later than P1 and P2 puts one pair 24 ps from the top's registers.
     - medium
     - Each partition's mean (its pin arrival plus its insertion) is held within 12 ps of the top's mean, and the four are reported separately.
     - the top's clock-arrival report, per partition
   * - D8
     - The top's register tree has a target for its mean only. Its leaves include the four reset registers by the partitions' reset pins, two of them halfway up the channels beside P0 and P3 (at 112 and 453 um across the die, against a top region from 225 to 340 um), the input registers of the cell buses and reports, and the die-port registers (1,155 outputs, the credits, the AXI ports). Each boundary budget assumes its top register at the mean, and sign-off checks skew at the top's port registers too, but nothing bounds any of them.
     - medium
     - Every top register that meets a partition port or a die port gets a target of 58.8 ps from the mean at SS and FF, and the clock-arrival reports list those registers.
     - signoff port skew of ``rsq``, the top's clock-arrival report
   * - D9
     - The plan does not tie the ``axi_clk`` match to the balanced register tree. The balance moved the top's registers by about 100 ps in the first pass, so an ``axi_clk`` tree matched before it would sit about 100 ps off, which is R11 again at a smaller size. Even when matched, the two clocks enter on separate pins and share no clock path, so a crossing takes 54 ps of derate at SS and 27 ps at FF, not the 45 and 22.5 ps of a boundary path. The pin skew between the two clocks that the integration notes allow is in no constraint that the plan names. Hold at FF from an ``axi_clk`` register to a ``core_clk`` register on their shared edge then needs 35 ps (27 ps of derate, 8 ps of uncertainty) plus the pin skew and the FF difference of the two trees, which is measured nowhere.
     - medium
     - ``axi_clk`` is matched in the same step as the balance, after it, against the register file's ``core_clk`` registers at SS and FF. The pin skew of the integration notes enters the constraints as uncertainty between the two clocks for setup and hold.
     - hold on the crossing paths at FF (signoff of ``rsq``), flat timing at FF (``check-flat-timing``), the top's clock-arrival report
   * - D10
     - The top registers its synchronized core reset once more before each partition's ``core_rst_n``, and the partition may register it again on entry, since every partition input but the links and ``thru_in_*`` goes to a register. The partitions therefore leave reset one or two cycles after the top, three to five cycles after the pin rises, while the interface says that the reset ends two or three cycles after the pin rises and that link beats are ignored only while it is asserted. A cell whose ``link_sop`` comes in the first cycle after the stated end is lost, and its later beats, taken with no cell open, are counted as ``FRAMING`` by counters that are already out of reset.
     - medium
     - The interface gives, for each port, the cycle after the pin rises from which it takes transfers, counted through the reset register and the partition's entry register.
     - ``core_reset``, with a cell whose ``link_sop`` comes in the first cycle after the stated end of the reset
   * - D11
     - The head and next cell buffers put 4,096 of the partition's about 6,100 registers into 32 gated words of 128, each behind its own ``ICGx5``. A scan hop from one gated word to another exists only in ``shift``, where ``scan_en`` opens both gates through their test inputs, and no functional check or bench run reaches it. Its clock paths part above both gates, so its uncommon part holds two clock gates and two gated-word trees, which spread from 30 to 77 ps with ``ICGx1``. The plan gives no spread for ``ICGx5`` and holds these hops to the 30 and 25 ps margins derived for ordinary leaf-to-leaf hops.
     - medium
     - The hops between gated words are reported apart in ``reports/*_hold_buffers.rpt`` with their hold at FF after routing, and get a margin measured on them. Scan shift runs on the routed netlist with FF delays.
     - signoff hold of ``rsq_part`` at FF in ``shift``, scan shift
   * - D12
     - The trunk has no slew target at the partition clock pins. The partition is signed off, and its insertion written, with a ``BUFx4_ASAP7_75t_R`` at its clock pin, and the first top pass gave P0's pin 676 ps of slew at FF. A slower edge moves the whole partition's insertion away from the figure that the trunk and the balance read, by a different amount on each copy.
     - medium
     - The trunk gets a maximum transition at each partition clock pin no worse than that of the driver the partition is signed off with, and the clock-arrival report gives it.
     - signoff slew of ``rsq``, the top's clock-arrival report
   * - D13
     - The partition's static drop of 0.98% (33 mW at 10% activity) leaves out the clock tree, whose nets switch twice in every cycle, and the 1.5% share allows only 1.53 times the estimated current. The top grid, which carries the current of four partitions from the M9 pins down to their M6 pins, has not been analysed, so the 3% limit is shown at neither level.
     - medium
     - The partition drop is estimated with the clock tree and the workload's activity, and the top grid is analysed against its 1.5% before the strap pitches are fixed.
     - signoff power grid and static IR of ``rsq_part`` and ``rsq``
   * - D14
     - The layer table gives the top's clocks M4 to M7, while the clock trees are kept on M6 and M7 because the trunk on M4 and M5 went round the table banks and cost 244 ps of hold. A layer check that reads the table lets the trunk fall back to M4 and M5.
     - low
     - The table gives M6 and M7 for the top's clocks.
     - the CI check of routing layers
   * - D15
     - ``scan_en`` fans out to every scan flop and to the test input of every clock gate, but the plan says that every partition input but the links and ``thru_in_*`` goes to a register, and gives ``scan_en`` no budget and no case value in either mode. Without a case value it is timed in ``func`` at 1,176 ps into every scan-enable pin, and without a budget those pins are unconstrained endpoints.
     - low
     - ``scan_en`` gets a case value of 0 in ``func`` and 1 in ``shift``, with its reason in the constraints, and a row in the budget table.
     - signoff timing of ``rsq_part`` in both modes, the CI check for unconstrained endpoints
   * - D16
     - The restitch cuts each clock's walk into chains afresh at every run, so each chain's length, and whether it returns its data inverted, changes with the netlist. The interface says only that a chain inverts once a flop, so the 41 chains cannot be driven or checked from it.
     - low
     - A table of chain lengths and output polarity is generated with the netlist, handed off with the views and read by the scan shift simulation.
     - scan shift, the CI check of chains
   * - D17
     - The loop text keeps 226 ps at the top, but the grant's input delay of 800 ps leaves the partition 1,176 − 800 − 35 = 341 ps from its pin to the grant register, so the 226 ps lies in the partition's budget and the top has exactly 650 ps. The top registers that feed a partition keep the loop's old 100 ps from clock to pin, while the plan measures 105 ps at SS for a register, its inverter and the output buffer, before 12 ps of tolerance and 22.5 ps of derate at the top's end. No path fails on these figures, because the registered reset stands by its pin and the partition keeps 891 ps after its 250 ps input delay.
     - low
     - The split is restated as constrained, and the top-to-partition inputs get 150 ps from clock to pin out of the same 250 ps.
     - flat timing at SS (``check-flat-timing``)
   * - D18
     - Flat timing (889f3ff) reported 979 ps of slack on the outer cell bus at SS, which leaves 1,176 − 35 − 979 = 162 ps for the whole path. The partition alone took 144 ps to its pin, and the derate at the top's end and on the trunk is 27 ps, so with balanced clocks −9 ps would remain for 250 um of wire, the feedthrough and the register's setup. The figure can only come from a capture clock well behind the launch, which is a hold hazard at FF in the same database, and it gives no support to taking 50 ps from the top's wire.
     - low
     - The path's launch and capture arrivals are quoted with its slack, and flat timing is run again on the balanced top before the figure is used. The 621 ps left after the feedthrough covers the move without it.
     - flat timing at SS and FF (``check-flat-timing``)
   * - D19
     - Flat timing holds no path from a die input into a partition register or from a partition register to a die output. The top's sign-off ends such a path in the view's arc, which leaves out the early derate on the partition's own insertion (about 17 ps of 331.9 ps at SS) and the late derate on the wire from the pin to the register, and about 11 ps at FF for hold. The 1,056 link pins and the partitions' 32 ``scan_in`` and 32 ``scan_out`` chain ends are timed nowhere with them.
     - medium
     - Flat timing gets a group from the die inputs to the partition registers and one from the partition registers to the die outputs in both modes, counted from the mean clock arrival of the top's sign-off.
     - flat timing at SS and FF (``check-flat-timing``)

Runs that cover the clock distribution review
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The review was made on the plan before the top's groups were balanced one by one; its D6 refers to the earlier single balance of the register tree.

.. list-table::
   :header-rows: 1
   :widths: 6 64 30

   * - case
     - run and figure
     - status
   * - D1
     - ``release-1.0``: 2 port registers over 58.8 ps at SS, ``cell_valid_reg`` 69.3 ps after the mean (``signoff-part-4``: 13 registers up to 79.9 ps)
     - passes in ``clean-4`` for the partition (46.8 ps): the ECO stage gives late port registers a clock buffer of their own (``runs/closure_4.rst``)
   * - D2
     - ``release-1.0``: hold -8.8 ps at FF on 121 partition input paths, -13.3 ps at FF on 50 top endpoints; ``clean-5``: sign-off +0.6 ps at FF in the partition and +7.6 ps at FF at the top; flat timing -12.6 ps at SS and -3.9 ps at FF on one partition-to-top path, which the top read through views that hold late arcs without derate (``runs/view_derate.rst``); ``clean-6``, with the views derated early by 0.88 at the top: sign-off +0.6 ps and +7.5 ps at FF, flat timing partitions to top +23.8 ps at SS and +12.4 ps at FF; ``clean-7``, with the top's incremental ECO route: sign-off +0.6 ps and +10.3 ps at FF, flat timing partitions to top +23.3 ps at SS and +13.4 ps at FF, inside the partitions +0.1 ps at FF; ``clean-8``, with the ECO stage in two rounds: sign-off +12.3 ps and +7.6 ps at FF, flat timing partitions to top +21.4 ps at SS and +15.9 ps at FF, inside the partitions +9.1 ps at FF (``runs/closure_7.rst``)
     - passes in sign-off at both levels and in flat timing
   * - D3
     - ``release-1.0``: the sdc and port budget checks of ``rsq`` pass; the die budgets count from the mean arrival
     - passes
   * - D4
     - ``route-top-3``, ``route-top-4`` and ``release-1.0``: hold at FF between the register tree and the gated trees, -27.8, -6.9 and -13.3 ps routed
     - confirmed, open
   * - D5
     - the partition's SDC counts every budget from each corner's own mean arrival, and the insertion is written for each corner (``rsq_part_*.insertion``). In the flow's sessions, which hold both corners, the SDC was read before the parasitics, and its reference register lay 29 ps after the mean at FF in ``release-1.0``
     - fixed: each stage reads the SDC again once its parasitics exist; the partition's hold passes in ``clean-4``
   * - D6
     - ``route-top-4``: no rebalance after routing
     - not done
   * - D7
     - the top's balance report gives the four partitions together
     - not done
   * - D8
     - ``release-1.0``: port skew of ``rsq`` passes (49.8 ps)
     - passes
   * - D9
     - ``release-1.0``: hold on the crossings passes at FF; flat timing at FF, axi_clk to core_clk +6.3 ps
     - passes
   * - D10
     - bench ``core_reset``
     - not run with a cell in the first cycle after the stated end of reset
   * - D11
     - ``signoff-part-4``: the one hold miss at FF was such a hop (-10.3 ps); ``release-1.0`` has no scan-hop miss
     - passes in ``release-1.0``
   * - D12
     - ``release-1.0``: slew at the partition clock pins passes
     - passes
   * - D13
     - ``release-1.0``: IR of ``rsq_part`` (0.63%) and of ``rsq`` (0.83%) pass on the workload's activity, clock tree included
     - passes
   * - D14
     - the plan's layer table gives M6 and M7 for the top's clocks
     - fixed
   * - D15
     - the SDCs hold ``scan_en`` at 0 in ``func`` and 1 in ``shift``, and the plan says so
     - fixed
   * - D16
     - ``build/<level>/scan_chains.txt`` is written with each netlist and read by scan shift; it is not among the hand-off views
     - open
   * - D17
     - the plan now states the partition's 341 ps after the grant; the top-to-partition share is unchanged. Flat timing at SS, top to partitions (the grant into the partitions): +2.3 ps in ``clean-7``, -39.1 ps in ``clean-8``, where the top's sign-off on the views reads +31.8 ps; the views read these inputs 31 to 77 ps better than flat timing (``runs/closure_7.rst``). With 80 ps more setup uncertainty at the partition inputs in the top's flow from placement on: +61.5 ps in trial ``eco-top-clock-slew``, whose sign-off fails on a port register's clock (``runs/closure_8.rst``)
     - fixed in the plan; the grant path fails flat timing in ``clean-8`` and passes in trial ``eco-top-clock-slew``, open until a clean run passes
   * - D18
     - flat timing on ``release-1.0`` with the boundary nets stitched from both levels' SPEF: hold on the cell bus passes (+22.7 ps at SS, +10.3 ps at FF); the 78.3 ps miss on ``final-part-3`` came from the check, which had dropped one level's side of each boundary net (``runs/flat_stitch.rst``)
     - passes

Cases that pass on the plan's figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup at SS from a partition to the top passes on the budgets. Of the 115 ps that the report and event outputs leave outside their wire, the top's end takes 22.5 ps of derate, the trunk 4.5 ps and the tolerance 12 ps, which leaves about 76 ps for the register's setup and its offset from the mean. The cell bus leaves 941 ps and, after the feedthrough, 621 ps outside the partition for the same 39 ps. The cell register, which met 150 ps with 6 ps to spare, has about 56 ps at 200 ps. Setup at SS from the top into a partition leaves the partition 891 ps to its first register.

The release loop passes at SS with the new split. The head output took 105.5 ps against 150 ps, the top's part took 551 ps against 650 ps, and the grant therefore reaches its pin about 656 ps after the clock against a budget of 800 ps. The 270 ps that flat timing found on the first split stand, because the budgets constrain only the partition. Hold at FF on the loop leaves the top its 21.5 ps share (D4) on a path through the scheduler and two channel wires. Hold at FF on the other boundary paths needs about the same 21.5 ps from the top, which the few hold buffers a path that the plan expects can give, once the FF match of D4 is known.

Keeping the four reset registers and ``out_credit_ready`` apart leaves the release order as it was, because all five take the same value at the same edge, and each now meets setup from the synchronizer in a full cycle. C4 holds as long as the credit counters are released by that same registered reset. Equivalence matches five registers to five as long as the RTL holds five, as the plan's account of the merge implies. In ``shift`` they are ordinary chain flops, and the partitions' ``core_rst_n`` and ``out_credit_ready`` toggle with the scan data, which changes no shift because every partition register then takes its scan input. The traffic manager must ignore ``out_credit_ready`` during scan.

The crossings between ``axi_clk`` and ``core_clk`` pass setup at SS with 1,176 − 54 − 15 − 35 = 1,072 ps for a register-file path in either direction. The AXI ports pass even if counted from the pin, with 2,352 − 35 − 1,300 − 567 = 450 ps for an output register's clock-to-output and wire.

Shift setup passes with 5,000 ps a cycle and 2,000 ps at the partition's scan ports, and a partition chain of about 760 flops loads in 3.8 us. Every chain lies within one clock and one level, so no hop needs a lockup latch, which the list does not have. The reset synchronizers stay out of the chains and reach scan flops only through the data input that ``scan_en`` deselects. The 12 ps tolerance is half a ``BUFx4`` step and can be reached on the parasitics it is measured on (D6), and 58.8 ps is 5% of 1,176 ps. The 30 ps for the north channel covers link bits that cross within one link's 66 pins at 0.378 um, about 25 um. The static drop limit is shared between the levels, as the requirements ask.
