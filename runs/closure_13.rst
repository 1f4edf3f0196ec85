Closure 13: a clean run of the top at a fixed thread count
==========================================================

A clean ``make signoff`` of commit 06158ec failed at the top on items that ``signoff/pending`` did not list:

- ``rsq:electrical:slew/func/SS``: 82 pins over the 200 ps limit, worst ``u_xbar.gen_lane[0].lane_data[211]_reg/D`` at 326.8 ps (``_21978_/Y`` 295.4 ps); ``slew/func/TT`` 5 pins (244.1 ps), ``slew/func/FF`` 1 pin (203.5 ps), and three more electrical items.
- ``rsq:record:setup_slack_ns``: +57.5 ps against the record's +94.7 ps (within 23.5 ps).

The top of ``b12``, whose record run ``rec-top-12`` gave +94.7 ps and no pin over 185.3 ps, ran its layout sessions at 12 threads (``make handoff-rsq THREADS=12``, ``runs/closure_12.rst``). At 06158ec the top's sessions took ``min(THREADS, 12)`` threads, and the Makefile's default is 8, so ``make signoff`` without ``THREADS`` ran the top at 8. The stages of either level repeat exactly only at one thread count (README, Open), so such a run lays out a top that was never signed off. From this commit the top's sessions take 12 threads whatever ``THREADS`` is (``flow/rsq/setup.tcl``); the partition's take ``THREADS`` up to 6, as before, which is 6 at the default.

Whether the top at 8 threads fails for that reason alone was not shown: no top was laid out at 8 threads in this record.

The clean run ``clean-12``
--------------------------

``clean-12`` is a ``make signoff`` in an empty build. It was started on a clean checkout of 06158ec; the bench of commit 7bc95a8 and the top's thread count of ``flow/rsq/setup.tcl`` took their present form while the partition's stages ran, before any stage that reads them, and the partition's flow files are those of 06158ec. It was started with the Makefile's default of 8 threads (23:55 UTC), which gives the partition's sessions 6, and stopped when the partition's stages and views were done and the top's began (02:32 UTC); ``make signoff THREADS=12`` then carried on in the same build, so the partition's stages and the top's sessions ran at 6 and 12 threads, as in ``b12``. The top's synthesis ran beside the partition's stages (``make synth-rsq``, the same targets). When the first make was stopped, the session that wrote the partition's SS view was left running and wrote the view once more while the second make wrote it; the LEF, the SS Liberty and the insertion file are whole, and the second session's writes, 20 to 30 seconds later, are the last.

Partition
~~~~~~~~~

Every stage repeated ``b12``'s figures: ``6_final`` -28.6 ps of setup at SS and +8.9 ps of hold at FF (those of ``clean-11``); the ECO data round's route of the changed nets stopped on ``DRT-1231`` and the fall-back route went through 11,443, 1,132, 680, 29, 3, 3 and 0 violations; the final round added 26 slew and 11 hold buffers and routed with 2,742, 185, 77, 5, 5 and 0 violations; ``7_eco`` reads +12.9 ps of setup at SS and +12.0 ps of hold at FF in the flow.

Sign-off run ``part-c13`` (``signoff run signoff/rsq_part.toml -j 3``, 03:07 to 03:43 UTC, beside the top's stages): **SIGNOFF PASS rsq_part**, 29 checks pass (frozen, antenna, rebuilt, levels and faults not applicable), record 18 of 18. Setup +13.9 ps at SS, hold +12.0 ps at FF, port skew 43.6 ps, clock-pin slew 38.2 ps, static drop 0.48%, 38.63 mW, 359,134 um of wire, DRC and LVS clean: the figures of ``rec-part-12``.

Top
~~~

The top's flow files are those of ``b12`` but for the thread count, which is 12 in both: ``b12``'s floorplan, placement and clock tree ran with the flow of b8da9b0 and its route stage on with that of 03540f2, and the files of the top's stages have not changed since, but for ``flow/rsq/setup.tcl``. The top was synthesized from the same RTL and placed on partition views written from a ``7_eco`` that repeats ``b12``'s.

- ``3_place``: setup -12.7 ps at SS, 35,848 instances; ``4_cts``: setup +38.7 ps at SS, hold +6.0 ps at FF, 41,298 instances. The figures that ``runs/closure_11.rst`` gives for ``b12`` are -12.7 and +38.7 ps.
- ``5_route``, first repairs after the global route (594,095 um, no overflow): 625 slew violations, 326 cells resized and 913 buffers in 523 nets, then setup repair from -33.6 to +7.1 ps (ending on ``u_part0/grant_valid``) and 565 hold buffers in the first hold round. ``b12``'s route stage, with the same scripts and threads, made 942 slew buffers and 297 resized cells and repaired setup from -40.3 to -9.5 ps (``runs/closure_12.rst``).
- The route stage's session of its own (``legalize_session own``, 03:58 UTC): global route 578,980 um, no overflow (``b12``: 589,325 um), 136 slew buffers in 79 nets and 31 resized cells, 289 hold buffers, legalization with at most 20.5 um of displacement and no failure. The flow's report of ``5_global_route``: setup +21.2 ps at SS, hold +14.1 ps at FF and +33.8 ps at SS, 45,440 instances (``b12``: +3.3 ps, +7.5 ps, +29.6 ps and 45,333).
- ``5_route``: detailed routing 12,051, 2,511, 2,225, 94, 5, 1, 1 and 0 violations in eight passes, 04:06 to about 04:31 UTC (``b12``: 12,794, 2,459, 2,054, 109, 9 and 0 in six).
- ``6_final`` (flow's report on its extraction): setup +69.0 ps at SS, on the enable of ``u_xbar.gen_lane[0].u_lane_gate.u_icg`` from ``u_xbar.input_valid[3]_reg``; hold +13.7 ps at SS and -1.1 ps at FF; 543,895 instances with fill; 47 pins over the 200 ps slew limit at SS, worst ``place3949/A`` at 232.2 ps (``b12``: +100.5 ps, +13.8 ps, -1.6 ps, 8 pins, worst ``place3949/A`` at 246.5 ps).
- ECO clock round (04:43 UTC): no clock net over the limit, no port register more than 45 ps from the mean, no net changed, nothing routed.
- ECO data round (from about 04:45 UTC): 41 slew buffers (41 nets over 185 ps) and 221 hold buffers in two rounds at the 12 ps margin; the route of the 5,045 changed nets stopped on ``DRT-1231`` (``out_cell[356]_reg/SE`` without access point), and the round fell back to routing every signal net again, 40,110 nets on a new global route, in a session of its own (04:57 UTC). ``b12``'s data round made 24 slew and 436 hold buffers and routed 7,833 nets incrementally with no ``DRT-1231``. The fall-back route was stopped unfinished at 04:58 UTC, to free the cores for a CI run, so ``clean-12``'s top has no ``7_eco``, no views, no sign-off run and no own checks after the route.

``runs/rsq_clean12_final.png`` is the stage image of this top's ``6_final`` (``flow/lib/image.tcl``), scaled with the ``convert`` command of ``make pictures``.

So the top parts from ``b12`` by the first repair of its route stage, on inputs whose figures are ``b12``'s. Whether its ``4_cts`` database already differs, or its global route does, was not found: ``b12``'s databases were not kept.

A whole new route brings its own slew misses: at the partition of ``b12`` the fall-back route of the data round left 32 pins up to 369 ps, which the final round mended (``runs/closure_11.rst``). The misses of the clean run of 06158ec (82 pins up to 326.8 ps at sign-off, after an ECO stage that mends from 185 ps) would fit an ECO stage whose last route was such a fall-back, but that run's logs are not at hand and the cause was not found.

``build/rsq_part/rsq_part_tt.lib``, the partition's TT view, was made by hand in the build (``make build/rsq_part/rsq_part_tt.lib``, the flow's own target) for a ``signoff --early`` run of the top on the new ``flow/rsq/setup.tcl`` (lock, sdc, constrained and exceptions pass).
