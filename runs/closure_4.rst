ECO stage as the hand-off
=========================

After ``part-reread`` (``runs/closure_3.rst``) the partition missed sign-off by a few picoseconds and a few pins: setup -6.9 ps on one input path, output setup -4.3 ps on 7 head report outputs, slew on 4 pins up to 206.7 ps, and 4 port registers up to 124.2 ps after the mean clock arrival, on one gated word of ``g_link[1]``. This pass looked first at the cause of the late gated word, then made the ECO stage mend the remaining misses on the extracted wires, and made it the last stage of both levels.

Every trial below ran stage by stage with 6 threads, from databases kept from ``part-reread`` (the partition) and from the placement of ``release-1.0`` (the top); each sign-off run named is ``signoff run`` with the configuration of the commit named, with ``--only`` where the table says so.

Clock gates of the buffer words
-------------------------------

The late word's gate, ``g_link[1].u_queue.g_buffer[0].g_word[0].u_gate.u_icg``, stood at (35.0, 109.9) um after placement, among the upper part of its registers, and at (65.4, 56.4) um after the tree, in the SRAM channel. The tree builder moves each clock gate to the centre of the bounding box of the registers that it gates. The word's registers take their data from the SRAM's read-data pins along the SRAM's 84 um edge, and spread from y = 2 to 110 um, so the centre falls on the SRAM row and the gate is legalized beside it. The word's tree then spans the row: on the routed ``part-reread``, its registers' clock path runs through the gate (203 ps at SS), its root buffer (336 ps), and two more buffers 65 um apart (458 and 497 ps), against a mean arrival of 358 ps.

The trial ``gates-part`` (commit b479eb9) moved each gate to the median of its registers before the tree. The tree builder moved the gates again (the same gate ended at (46.2, 56.4) um), and the partition came out no better: setup -15.9 ps at SS (TNS -157.7 ps), hold +4.1 ps at FF, and the latest register at 507.5 ps against a mean of 363.9 ps. The move was taken out (commit e4aaecb). Keeping a word's registers together, or a gate for each part of a word, remains the structural fix.

ECO trials on the partition
---------------------------

Each trial ran ``flow/rsq_part/eco.tcl`` on the routed ``part-reread`` database (``6_final`` and its SPEF).

.. list-table::
   :header-rows: 1

   * - trial
     - stage as run
     - nets routed again
     - flow at SS / FF (ps)
     - sign-off
   * - ``eco-part-a``
     - that of b93605f: one buffer up the tree for late port registers, ``repair_design`` and ``repair_timing`` on placement parasitics
     - 6,092
     - setup -0.8, hold +0.7
     - ``--only timing``: output setup -3.1 ps on 6 head outputs; slew 218.2 ps on ``head_version[3]_reg/SE``; setup and hold pass
   * - ``eco-part-b``
     - slew mended on the extracted wires (nets over 185 ps get a buffer halfway); a late port register gets a ``BUFx8`` of its own, fed from the net of its clock path nearest the mean; setup still on placement parasitics
     - 1,359
     - setup +0.1, hold +0.6
     - ``--only timing`` and ``--only clocks``: electrical and clocks pass; output setup -4.6 ps on 7 head outputs
   * - ``eco-part-c``
     - as ``eco-part-b``, and the head report registers' clock buffer fed one buffer further up
     - stopped before its route
     - output hold at FF -8.0 ps on the extracted parasitics
     - not run
   * - ``eco-part-d``
     - as ``eco-part-b``, with setup repaired on the extracted parasitics with the incremental route open (commit 4663d5c, before a change that only moved a centroid into a procedure)
     - 1,321
     - setup +6.2, hold +0.6
     - full run: every check passes except the pending rows that no longer fail and the record of ``release-1.0``

In ``eco-part-a``, ``repair_design`` on placement parasitics put 380 buffers into 190 nets that only the estimate put over the slew limit, which is why 6,092 nets were routed again, and it still left one scan-enable pin at 218.2 ps. Mended on the extracted wires, 11 nets took one buffer each. The late port registers of ``eco-part-a``, moved one buffer up, gained too little on the gated word and took 154 ps of clock slew at SS; with a buffer of their own the six registers over 45 ps (``cell_valid_reg`` at 69.4 ps, ``granted_lane_reg`` at 71.3 ps and ``buffer_cell[575]``, ``buffer_cell[576]`` at 124 ps among them) were expected within 37 ps of the mean, and sign-off's port skew passed.

The head report outputs missed setup by 3 to 5 ps in ``eco-part-a`` and ``eco-part-b`` although the stage's repair on placement parasitics left them 15 ps to spare. In a session with the incremental global route open, ``repair_timing`` timed on the parasitics read from the SPEF (without it, the resizer crashed in the global router's callback), resized 8 cells on those paths and ended at +10.5 ps. ``eco-part-c`` tried useful skew instead: the head registers' buffer, fed one buffer further up, would have met setup, but the outputs' hold at FF, whose budget starts at the mean arrival, fell to -8.0 ps.

The top on ``part-reread``
--------------------------

``top-t1`` ran the top's tree, route and final stages from the placement of ``release-1.0``, with the views of the routed ``part-reread``: setup +16.1 ps and hold +9.5 ps after the tree, +11.6 ps and +15.0 ps after global routing, and +30.8 ps and -7.4 ps at FF (TNS -29.6 ps) after detailed routing, with 4,201 hold buffers. Its ECO (``eco-top-a``, the stage of ``eco-part-b``) mended 24 slew nets and 332 hold endpoints and routed 4,749 nets again; the flow then read +44.7 ps and +2.6 ps at FF. Sign-off (``--only timing``) passed slack, electrical, corners and parasitics.

Clean run ``clean-4``
---------------------

``make signoff THREADS=8`` from a clean clone of commit 85d48c0 rebuilt the partition from synthesis to ``7_eco`` with the figures of ``eco-part-d`` (global route -12.5 ps and +15.0 ps as in ``part-reread``; ECO stage +10.1 ps of setup at SS and +0.6 ps of hold at FF in the flow). The top's tree stage then read -382.5 ps of setup and -74.3 ps of hold at FF: ``flow/lib/abstract.tcl`` propagated the clock only for stages 4 to 6, so the ``7_eco`` views had ideal clocks (53 ps from the partition's clock pin to ``cell_data`` at FF). The run was stopped, the view script fixed (commit b2b458b), and ``make signoff`` continued in the same build folder; the partition's stages, whose inputs did not change, were kept, and its views and the whole top ran again.

The top then reached -68.5 ps and +8.9 ps after the tree, -99.6 ps and +15.0 ps after global routing, and -90.1 ps and -1.4 ps at FF after detailed routing, the setup miss on one ``scan_in`` path. Its ECO stage mended 25 slew nets and 140 hold endpoints, and its detailed route of 2,634 nets stopped on a pin without access points (``DRT-1231``, ``u_xbar.gen_lane[1].lane_data[145]_reg/SI``). The stage took up the 4 nets of that cell and routed again in the same session, which stayed at 482 violations to the end, so the stage failed and ``make signoff`` ended before any ``signoff`` run.

Run by hand on that build:

- ``signoff run signoff/rsq_part.toml -j 4``: SIGNOFF PASS, 29 checks pass (``runs/signoff_rsq_part.txt``): setup +10.7 ps at SS, hold +0.6 ps at FF, port registers within 46.8 ps of the mean, clock-pin slew 46.4 ps, static drop 0.62%, power 38.8 mW.
- ``signoff run --only timing`` (with clocks and sdc) on the top's ``6_final``, with the partition's report above: setup -90.7 ps at SS in ``func`` (``scan_in[26]`` into ``u_part3/scan_in[2]``), hold -1.4 ps at FF on 2 endpoints, 4 slew pins up to 226.7 ps; clocks and sdc pass.

Not run on ``clean-4``: the views, the top's sign-off on a hand-off database, and the project's own checks. The retry after ``DRT-1231`` needs a fresh session from a database saved before the route, as the tool's notes advise.

Top ECO with every signal net routed again (``eco-top-b``)
---------------------------------------------------------

The top's ``scan_in[26]`` miss was read on ``clean-4``'s views. The partition's chain head for ``scan_in[2]``, ``g_link[1].u_queue.buffer_cell[576]_reg``, is a register of the late gated word; after the tree it took 2 hold buffers (hold +11.2 ps at FF on placement parasitics), and the repairs of the global-route stage added 10 more, so the input reaches the register through 13 buffers, 457 ps at SS. On the ``7_eco`` database that input has +334 ps of hold at SS; the partition's view then carries a setup arc of 139 ps at ``scan_in[2]`` (-155.5 ps in release 1.0). The top budgeted its functional scan ports at 500 ps and took 220 ps of buffered wire to ``u_part3``, so it delivered the input 760 ps after the partition's mean, where the partition's budget is 500 ps. The top's functional scan budget is now 200 ps, derived in ``doc/plan.rst`` as the shift budgets already were; the over-repaired chain head inside the partition is left as it is.

``eco-top-b`` (commit f473379) ran the top's ECO stage, now routing every signal net again on its global route, on the ``6_final`` database of ``clean-4`` with the new constraints, with 6 threads, and then ``signoff run signoff/rsq.toml -j 6`` on its hand-off database, with the partition's report of ``clean-4``. The stage mended 25 slew nets and 140 hold endpoints, and its setup repair left no miss; the route of 37,042 nets ended with 0 violations in 6 passes. Sign-off: setup +42.0 ps at SS, hold +5.6 ps at FF, DRC and LVS clean, static drop 0.86%, power 212.0 mW; 28 checks pass. Two fail: slack only on its pending row, which has nothing left to cover, and electrical on one pin, ``_23887_/C``, at 202.8 ps, which was 183.1 ps on ``6_final``, under the stage's 185 ps, and rose with the new routes. The top now mends slew from 170 ps (commit 32c6b7a), 88 pins on ``clean-4``'s ``6_final`` against 28 over 185 ps.

Clean run ``clean-5``
---------------------

``make signoff THREADS=8`` from a clean checkout of commit f473379, with ``build/`` empty. The checkout was moved to 32c6b7a before the top's ECO stage (only ``flow/rsq/eco.tcl`` changed, which no earlier stage reads), and to 83cfcfe after it; each stage below names the commit of its scripts.

- ``rsq_part``, synthesis to ECO stage (f473379): the same databases as ``clean-4``, compared file by file (``7_eco.def``); setup +10.1 ps at SS and hold +0.6 ps at FF in the flow. Sign-off within the make run: SIGNOFF PASS, 29 checks (``runs/signoff_rsq_part.txt``).
- ``rsq``, synthesis to ``6_final`` (f473379, with the top's functional scan budget at 200 ps): -7.0 ps setup at SS and +8.5 ps hold at FF after the tree, +27.1 ps and +15.0 ps after global routing, +63.5 ps and -4.6 ps at FF at ``6_final``.
- ``rsq`` ECO stage (32c6b7a): 55 slew nets over 170 ps, 178 hold buffers, every signal net (37,157) routed again with 0 violations; +53.1 ps setup at SS and +7.9 ps hold at FF. The make run's sign-off of the top failed electrical on 29 pins of one net up to 210.8 ps at SS: the mend's ``BUFx4`` drove 58 ``AO221`` inputs within 8 by 27 um, a net that counted as ideal until the route, and slack failed only on its pending row. The make run was stopped there.
- ``rsq`` ECO stage again on the same ``6_final`` (83cfcfe, by hand, 6 threads, as the make run gives it): the mend gave that net a ``BUFx12f``; 0 routing violations; +52.9 ps setup at SS and +7.6 ps hold at FF. The partition's ECO stage at 83cfcfe, run on a copy of its ``6_final``, gave the same ``7_eco.def`` and parasitics.
- The top's GDS (the make rule's command, by hand), ``make views``, ``signoff run signoff/rsq.toml -j 8`` and the own checks (``make -k`` of the six) ran on that build at 83cfcfe, with the date of ``flow/lib/eco.tcl`` set back so that make took the partition's databases as they were.

Results:

- ``rsq``: SIGNOFF PASS, 30 checks (``runs/signoff_rsq.txt``): setup +52.9 ps at SS, hold +7.6 ps at FF, port registers within 27.0 ps of the mean, clock-pin slew 28.1 ps, no slew miss, DRC and LVS clean, static drop 0.82%, power 212.1 mW, record within 2% of ``runs/signoff.csv`` (whose top rows came from ``eco-top-a``). ``signoff run signoff/rsq.toml -j 12 --record`` on the same build then passed the same checks (SIGNOFF PASS, record not compared) and rewrote the top's rows of ``runs/signoff.csv``, committed with these records; the partition's rows already held ``clean-5``'s figures, since its databases are those of ``eco-part-d`` and ``clean-4``.
- Own checks: cell list (SLVT 11.4% and 6.2% for the partition, 12.4% and 6.6% for the top, synthesized and routed), floorplan targets, scan shift (8 partition chains of up to 763 flops, 9 top chains of up to 792), four-state, and ``check-views`` (12 sessions and the top's netlist) pass. ``check-flat-timing`` passes in shift mode (28 group checks) and fails 2 of 28 in functional mode: hold from ``u_part1/cell_data[471]_reg`` into ``u_xbar.input_data[1][471]_reg``, -12.6 ps at SS and -3.9 ps at FF. The partition's register is clocked at 560.6 ps at SS and the top's at 660.8 ps, on a leaf of the top's register tree about 60 ps after the top's mean, and the data path is an inverter and the partition's output buffer. The top's sign-off, on the partition's views, passes hold on every endpoint. A timing session on the top's ``7_eco`` with both corners gives that endpoint +10.3 ps at SS and +11.0 ps at FF through the views, 22.9 and 14.9 ps more than flat timing, about 5% of the partition's clock path and data path (383 ps at SS); this suggests that the views carry no on-chip variation inside the partition, which was not checked further. In that session, 371 endpoints at SS and 959 at FF whose worst hold path starts at a partition pin are within 30 ps, so a hold margin on all of them in the top's ECO stage would add on the order of a thousand buffers; it was not tried.

