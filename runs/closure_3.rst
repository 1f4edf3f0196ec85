Clean rebuild
=============

The second pass had taken each level stage by stage from kept databases. This pass ran ``make signoff THREADS=8`` from clean clones with an empty ``build/``, as the release needs, and fixed what stopped or spoiled those runs. Every stage then ran with 6 threads.

First clean run
---------------

``clean-1`` (commit 6f95062) placed the partition afresh with the present port budgets, so its placement differs from the one that ``final-part-3`` had kept from the first pass. Its tree stage matched the earlier figures (hold +9.6 ps at FF), but the global-route stage stopped in the hold mender:

::

   [WARNING STA-0363] pin 'cell_data[187]' not found.
   Error: route.tcl, 11 TypeError in method 'sta_to_db_pin', argument 1 of type 'Pin *'

``repair_timing`` had left a hold miss at an output port, and the mender asked the timer for the port as a pin. Port endpoints are now left to ``repair_timing`` (``flow/lib/hold.tcl``).

Detours of the incremental route
--------------------------------

The 531 ps slew of ``final-part-3`` at the input of the ``scan_out[2]`` port buffer came from global routing, not from the detailed router. Its net runs 61 um from the last flop of the chain to the buffer, and the routed wire went round an SRAM to about 200 um (35 fF, 5.5 kohm). A trial on the kept clock-tree database read the pin's slew at SS after each step of the global-route stage (``gr-part-probe``):

.. list-table::
   :header-rows: 1

   * - step
     - ``output4912/A``
     - ``buffer_cell[395]_reg/D``
     - slew violations
   * - after the repairs
     - 156.7 ps
     - 90.6 ps
     - 1
   * - after their incremental route
     - 495.0 ps
     - 319.3 ps
     - 18
   * - after a second slew repair and incremental route
     - 51.3 ps
     - 27.3 ps
     - 1

The second slew repair went into the flow. ``clean-2`` (commit 674c3c7) then reached the end of global routing on the new placement, but at -24.8 ps of hold at FF on a scan hop between two gated words: the capture side's leaf buffer ``clkbuf_2_0_0`` of ``g_link[0]``'s word took 99.4 ps at FF against 55 ps on the launch side, and two clock-buffer inputs stood at 204 and 210 ps at SS.

Trials of the global-route stage on ``clean-2``'s clock-tree database, 4 threads:

.. list-table::
   :header-rows: 1

   * - trial
     - setup at SS
     - hold at FF
     - slew violations
   * - ``clean-2``, every cell legalized after the repairs
     - +28.9 ps
     - -24.8 ps
     - 2, clock-buffer inputs up to 210 ps
   * - ``gr-part-lock``, only new and resized cells legalized, hold mended after the second slew repair
     - +12.6 ps
     - +15.0 ps
     - 2, ``clkload459/A`` and ``buffer_cell[671]_reg/CLK`` at 222 ps
   * - ``gr-part-sinks``, as above, and a ``BUFx8`` among far sinks of clock pins over 45 ps on the global routes (24 buffers, 14 leaves)
     - +12.6 ps
     - +15.0 ps
     - none

The first try of the last trial crashed in ``insert_buffer`` (signal 8 in the placer's ``pointOffMacro``), because a buffer for a single load is legalized at once and the placer's grid did not exist yet in that session. A ``check_placement`` ahead of the clock edits sets it up.

The tree stage gained two edits of its own in this pass, described in ``doc/plan.rst`` (Clock distribution): 3 buffers among register pins more than 30 um from their leaf, and the two port registers more than 30 ps after the mean arrival (``cell_valid_reg`` at 31.3 ps and ``u_assembler.granted_lane_reg`` at 34.4 ps) on buffers of their own.

The release run
---------------

``clean-3`` (commit 8e7e4e2, with the stitched flat timing of ``flat_stitch.rst``) was stopped in the partition's detailed route once the trials above had shown the fix, and the release run ``release-1.0`` was started from commit 85fbfd9 (``release_1_0.rst``). Its partition reached the global-route stage's end with the trial's figures, and detailed routing left it at +12.2 ps of setup at SS and +6.6 ps of hold at FF on the flow's report, with the slew violations down from 24 pins up to 531 ps to 10 pins up to 220 ps in sign-off, and the clock-pin slew at TT passing (42.4 ps against 60 ps, 143.9 ps before). The top passes setup (+62.1 ps at SS), clock-pin slew and port skew in sign-off.

Two misses of ``release-1.0`` come from this pass's own changes or from the flow's view of the budgets, and are described in ``release_1_0.rst``: the port-register buffer made ``cell_valid_reg`` later, and the flow counted the input budgets at FF from a register 29 ps after the mean.

After the release
-----------------

The reference register of the input and output budgets is picked when the SDC is read (``at_mean_arrival``). Every stage of the flow read the SDC when it opened its database, before the stage's parasitics existed, so the picked register could lie far from the mean once the parasitics were in place: in ``6_final`` of ``release-1.0`` it was ``buffer_cell[659]_reg``, 29 ps after the mean at FF, while sign-off, with one corner a session, counts from a register at each corner's mean. The flow now reads the SDC again once the parasitics are in place, after the tree's clock edits, after the first estimate on the global routes, in the final stage after the SPEF and in the ECO stage (``reread_constraints``, ``flow/lib/stage.tcl``). The tree stage's port-register buffer, which made ``cell_valid_reg`` later, was taken out of the flow.

The trial ``part-reread`` ran the partition's tree, route and final stages with these changes from the placement of ``release-1.0`` (6 threads; the port-register buffer was then switched off in the partition's settings, which gives the same result as taking it out), and ``signoff run signoff/rsq_part.toml -j 4`` on it, with the pending rows of ``release-1.0``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``release-1.0``
     - ``part-reread``
   * - verdict
     - FAIL (slack, clocks, electrical, record)
     - OPEN, 26 checks pass (slack, clocks, electrical open)
   * - setup at SS
     - -29.1 ps, 8 outputs
     - -6.9 ps on one input path (``grant_valid``), -4.3 ps on 7 outputs (``head_version``)
   * - hold at FF
     - -8.8 ps, 121 input paths
     - +4.5 ps, passes
   * - port registers from the mean (at most 58.8 ps)
     - 69.3 ps, 2 registers
     - 124.2 ps, 4 registers (``buffer_cell[576]_reg``)
   * - clock-pin slew at TT
     - 42.4 ps
     - 45.9 ps
   * - data slew at SS
     - 10 pins, up to 220.3 ps
     - 4 pins, up to 206.7 ps
   * - hold buffers, routed
     - 3,897
     - 4,330

The flow's figures now agree with sign-off at the inputs: the final stage reported -9.0 ps of setup at SS and +4.5 ps of hold at FF. With the budgets counted from the right register, the global route stage ended at -12.5 ps of setup at SS where it had shown +12.6 ps, and its repair did not close the release loop's input and the head outputs.

The four late port registers of ``part-reread`` lie on one gated word of ``g_link[1]``, whose tree buffers took 130 and 114 ps at SS on routed wires round the SRAMs. The registers of a gated word are placed by their data, across the SRAM rows, and the tree builder gives each word one tree. A clock gate cloned for each region of its registers, or the registers of a word kept together by placement, would remove these long clock wires; neither was tried.

The top was not rebuilt on the trial's partition, so the flow changes of this section did not enter release 1.0 and have no top figures.
