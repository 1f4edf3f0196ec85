Closure 13: a clean run of the top at a fixed thread count
==========================================================

A clean ``make signoff`` of commit 06158ec was reported to fail at the top on items that ``signoff/pending`` does not list:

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
