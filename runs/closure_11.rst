Closure 11: the force's cycle, the ECO fall-back route, and the build b12
=========================================================================

The force's cycle after a good cell of the forced link
------------------------------------------------------

``doc/interface.rst`` (Link timeout) gives the cycle at the pins in which the force takes effect. A good cell of the forced link whose last beat comes in the five cycles before that cycle does not move it, since the timer restarts at the cell's commit, about five cycles after its last beat, and an expiry already under way goes on. The paragraph now says so. The figure was checked on the RTL of commit 08c2e8c by a scratch case of the bench, not kept in the tree (Verilator 5.046, the bench's model with its own timer off, as in ``timeout_sweep``): with ``t`` the cycle of the last beat of a marker of ``E+1`` on link m, a good idle cell of ``E`` on a silent link r with its last beat in cycle ``t + LINK_TIMEOUT + 8 - j``, a good data cell of ``E`` right behind it, and every other link silent, the model's links were forced in the cycle that the new sentence gives, for j = 1, 2, 3, 4, 5, 6, 7, 9 and 10 on nine links, at ``LINK_TIMEOUT`` 64, 5, 2, 1 and 0, with ``SKID_BEATS`` at 2 and at 8. Every one of these 90 cases passed: for j up to 5 the force takes effect ``LINK_TIMEOUT`` + 8 cycles after the marker and the data cell, open then, is dropped; from j = 6 the idle cell and then the data cell each delay it to their last beat + ``LINK_TIMEOUT`` + 7, and the data cell is queued and leaves before any newer cell. Forced in the cycle that the sentence before the change gives, the same case failed at every ``LINK_TIMEOUT`` and both ``SKID_BEATS`` values (a newer cell left while the data cell was queued, or the data cell stayed queued).

The ECO stage's fall-back route
-------------------------------

Build ``b12`` rebuilds the partition of the RTL of commit 08c2e8c through the ECO stage in ``build/`` by ``make eco-rsq_part THREADS=6``. Its stages up to ``6_final`` are those of ``clean-11`` (flow of 4603223), copied into an empty build and given one time stamp, because the content of every input of those stages is the same at commit c88a0eb: the changes to ``flow/lib/eco.tcl`` since 4603223 add procedures that the route stage does not call, or keep its behaviour (``legalize_changed_cells`` keeps its old lookup there), and the other changed files concern the top and the ECO stage. The floorplan stage ran once more when the copied files' time stamps differed by a few nanoseconds, and wrote a database equal byte for byte to ``clean-11``'s.

The clock round of commit c88a0eb wrote a ``7_eco_clock.odb`` equal byte for byte to that of trial ``eco-part-chain-far`` (``runs/closure_10.rst``): 42 port registers on 8 clock buffers of their own, 447 nets routed again with no violation, -11.3 ps of setup at SS and -16.3 ps of hold at FF on its extraction, before the data round. The data round added 10 slew buffers and 25 hold buffers (+12.2 ps of hold at FF with the new nets ideal), and its route of 981 nets stopped on ``DRT-1231`` at ``g_link[3].push_data[51]_reg/D``, as in every trial on this database. The fall-back of c88a0eb then destroyed every signal wire in the same session and routed 32,865 nets on a new global route with the layer adjustment of 0.15 (no overflow, 389,775 um): 11,858 violations after the first pass, 1,115 after the second, and 91 after 64, the same count as on the incremental route's guides. 48 of the 91 lie between signal wires and the supply nets' M3 shapes (spacing, end of line and shorts), many of them on five nets along x = 98.6 um by the east edge's pins, and many lie 10 to 28 um from the nearest changed cell.

Trial ``eco-part-fresh-session`` (6 threads, 13:13 to 13:58 UTC) opened the legalized database of the same data round (kept from trial ``eco-part-data-cells`` of ``runs/closure_10.rst``, the same 40 changed cells), destroyed every signal wire but the clock nets' in a new session, routed globally with the adjustment of 0.15 (389,787 um) and in detail: 11,393, 1,107, 638, 32, 3, 1, 1 and 0 violations in eight passes. The cells route, and the 91 violations come from routing again in the session whose route had stopped on ``DRT-1231``. From commit 9937251 the round writes its database with those wires destroyed (``7_eco_unrouted.odb``) and starts a session of its own (``ECO_REROUTE``) that routes it and finishes the round.

The data round of ``b12`` ran with the scripts of commit 9937251 on the same ``7_eco_clock`` (13:27 to 14:25 UTC, 6 threads). It made the same edits (10 slew buffers, 25 hold buffers, 981 nets), its route of the changed nets stopped again on ``DRT-1231`` after two passes (2,964 and 124 violations), and the session of its own routed 32,865 nets on a new global route (389,366 um) with 11,443, 1,132, 680, 29, 3, 3 and 0 violations in seven passes, 27 minutes of detailed routing. The flow's report of the extracted ``7_eco``: setup +2.9 ps at SS and +93.5 ps at FF, hold +27.8 ps at SS and +5.6 ps at FF; clock arrivals at the registers from 345.5 to 473.5 ps at SS (mean 382.7 ps). On the extracted ``7_eco_clock`` before the round they were -11.3 and -16.3 ps.

The top on the new reset-register regions
-----------------------------------------

Trial ``top-route-edge`` ran the top's route, final and ECO stages of commit c88a0eb by hand on the clock-tree database of trial ``top-place-edge`` (``runs/closure_10.rst``: the synthesized top and partition views of ``clean-11``, the reset registers of all four partitions on the top region's edges), 8 threads, from 11:58 UTC. The route stage took 77 minutes, 31 of them in detailed routing (13,881, 2,854, 2,513, 166, 11 and 0 violations in six passes). ``6_final`` read -81.9 ps of setup at SS, on the enable of the clock gate ``u_xbar.gen_lane[0].u_lane_gate.u_icg``, whose clock comes 244 ps before that of the launching register ``u_xbar.input_valid[2]_reg``, after eight buffers of fan-out repair; hold was +0.6 ps at FF. The ECO clock round added one clock buffer and routed 34 nets clean, and found no port register, the four reset registers included, more than 45 ps from the mean. The data round added 38 slew buffers and 399 hold buffers and took setup at SS to +10.5 ps before its route (new nets ideal); its route of 7,821 nets stopped on ``DRT-1231``, and the trial was stopped during the fall-back route of that commit, which runs in the same session, to free the cores for build ``b12``. The trial's figures rest on ``clean-11``'s partition views, not on those of ``b12``.

Sign-off of the data round's database, and the final round
----------------------------------------------------------

A sign-off run on the data round's database (``signoff run signoff/rsq_part.toml -j 4 --record``, 14:32 to 14:55 UTC) failed on electrical alone, beside the pending rows of ``clean-11`` that it no longer needed: 32 pins over the 200 ps slew limit at SS, worst ``output4539/A`` at 369.4 ps and ``g_link[3].u_queue.u_sram.u_macro/wd_in[74]`` at 334.7 ps, 3 at TT and 2 at FF, on nets that the new global route of the fall-back had laid out anew; setup (+3.8 ps at SS), hold (+5.6 ps at FF), port skew (42.9 ps at SS against 58.8 ps) and the routing checks passed. The data round had mended slew on the clock round's wires, which the fall-back route then replaced.

Trial ``eco-part-final-round`` ran the data round's scripts (commit 9937251) again on that database, copied in as the round's input (6 threads, 14:47 to 15:14 UTC): 26 slew buffers and 11 hold buffers, 927 nets routed again on the incremental route's guides with no ``DRT-1231`` (2,742, 185, 77, 5, 5 and 0 violations in six passes), and on its extraction +12.9 ps of setup at SS, +12.0 ps of hold at FF and no pin over the slew limit in the flow's report. Commit b8da9b0 makes this the ECO stage's third round (``ECO_ROUND=final``, ``7_eco_data`` to ``7_eco``), whose scripts are those of the trial; the data round writes ``7_eco_data``. In ``b12`` the data round's outputs were renamed to ``7_eco_data`` and the trial's outputs taken as ``7_eco``, which the final round of b8da9b0 writes from the same inputs with the same code; the GDS, the three timing views (one corner a session) and the stage picture (``runs/rsq_part_eco.png``) were then written by ``make eco-rsq_part``.

Record run ``rec-part-12`` (``signoff run signoff/rsq_part.toml -j 4 --record`` on ``b12``'s ``7_eco``, with the scripts of b8da9b0 and a pending list with rows of the top and of flat timing only; 15:17 to 15:40 UTC): **SIGNOFF PASS rsq_part**, 28 checks pass (frozen, antenna, rebuilt, levels and faults not applicable; record not compared, since the run wrote ``runs/signoff.csv``). Setup +13.9 ps at SS (``g_link[0].u_queue.head_valid_reg`` to ``head_valid[0]``) and +19.8 ps inside (``grant_lane`` to ``u_assembler.granted_lane_reg``); hold +12.0 ps at FF (``g_link[3].u_queue.ram_wdata[43]_reg`` to the SRAM's ``wd_in[43]``), +22.4 ps at TT and +39.1 ps at SS; port registers within 43.6 ps of the mean clock arrival at SS (0 of 1,224 over 58.8 ps), 35.0 ps at TT and 30.7 ps at FF; clock-pin slew 38.2 ps at TT; data pin slew at most 189.4 ps; static drop 0.47% (VDD) and 0.48% (VSS); 38.6 mW on the workload at TT; DRC and LVS clean; lines and branches 100% (228 and 97); mutants 86.7% of 30 and 95% of 20 in control logic. ``runs/signoff_rsq_part.txt`` holds the run's verdict lines.

Own checks on the partition of ``b12`` (``make -k check-cells-rsq_part check-floorplan-rsq_part check-scan-shift-rsq_part``): the cell list passes on the synthesized and the routed netlist (SLVT 10.7% and 5.9%, 33,111 logic cells routed), the floorplan targets pass, and scan shift passes through the 8 chains of up to 763 flops.

What was not run
----------------

No top was routed on ``b12``'s partition views. The top's stages of ``b12`` (``make handoff-rsq THREADS=12``, commit b8da9b0) started at 15:16 UTC from its floorplan, with the synthesized top of ``clean-11`` (inputs unchanged); its placement read -12.7 ps of setup at SS and its clock tree stage +38.7 ps (flow reports, placement and ideal-wire parasitics), and it was in its route stage when these records were written. So there is no top sign-off, no flat timing on a routed build (with the die-port groups of commit a38e4cb), no ``check-view-derate`` or ``check-views`` run, and no views of the mended RTL for hand-off. The ECO stage's final round at the top, and its fall-back route in a session of its own, have not run at the top.
