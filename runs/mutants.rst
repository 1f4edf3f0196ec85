Surviving mutants
=================

The whole sign-off runs at commit 889f3ff (``final-part-2`` and ``route-top-1``) left survivors at both levels. At ``rsq_part`` the bench caught 26 of 30 mutants over all modules and 19 of 20 in control logic, and at ``rsq`` 28 of 30 and 19 of 20, all above the bars. The bench sees only the ports of ``rsq``, also at the partition's level, where the mutated partition stands in all four places (``dut.u_part0`` to ``dut.u_part3``). Each survivor was therefore judged at the ports of ``rsq``, with ``SKID_BEATS`` at its default of 2.

None of the eight survivors can be seen at those ports, so the bench is unchanged. Four of them rest on the skid depth of 2. At that depth ``tight`` (a skid count above 0) holds whenever a whole word is waiting, so every word is written in the cycle after it is complete, and the last word of a cell in the cycle of its judgement. Every good cell then commits in the cycle after its judgement. The last-word term of the port schedule, the hold arm of ``wait_valid`` and ``wait_version``, and the second skid entry while the count is below 2 are never used.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - mutation
     - cause of survival
     - test added, or reason it is equivalent
     - result
   * - ``rsq_part``
     - 14
     - ``g_link[1].u_queue.head_version[0]`` stuck at 1 in the hold arm of the head report (``rsq_queue.sv:302``)
     - changes ``head_version`` only while ``head_valid`` is low, since a loaded head overwrites it
     - not observable at the ports of ``rsq``: the scheduler reads a link's ``head_version`` only together with its ``head_valid``, and nothing else reads it. At the partition's port the plan gives ``head_version`` only for a whole head.
     - survives
   * - ``rsq_part``
     - 20
     - reset of ``g_link[0].u_version.event_commit`` lost (``rsq_version.sv:128``)
     - ``event_commit`` can show the commit of the cycle before the partition's reset for one more cycle
     - not observable at the ports of ``rsq``: the top's copy of the events in ``rsq_epoch`` is reset by the top's own reset, which asserts one cycle before ``partition_reset_n`` and lasts at least four cycles, and ``wait_valid`` has been clear for several cycles when either reset ends
     - survives
   * - ``rsq_part``
     - 26
     - ``g_link[1].u_queue.held[7]`` stuck at 0 (``rsq_queue.sv:36``)
     - the proof stopped at its conflict limit, since it needs the queue bound as an invariant
     - equivalent: a data cell takes a slot only while ``held`` is below 64, and by the next cell's beat 0 ``held`` counts the slot of the one before, so ``held`` never exceeds 64 and bit 7 (128) is never set
     - survives
   * - ``rsq_part``
     - 27
     - ``g_link[0].u_queue.last_in_skid`` stuck at 0 (``rsq_queue.sv:68``)
     - ``write_now`` already holds through ``tight``, and ``data_written`` is already 1 in the cycle of every commit
     - equivalent at ``SKID_BEATS`` 2 (above). The unchanged bench catches the same change at 4 and 8.
     - survives
   * - ``rsq_part``
     - 96 (control)
     - the hold arm of ``g_link[0].u_version.wait_valid`` stuck at 0 (``rsq_version.sv:113``)
     - ``wait_valid`` never has to hold, because the commit always comes in the next cycle
     - equivalent at ``SKID_BEATS`` 2. The unchanged bench catches the same change at 8.
     - survives
   * - ``rsq``
     - 5
     - bit 0 of ``2'(i) - start`` stuck at 0 in bit 3 of ``ahead_of(round_robin, 2)``, the round robin of partition 2 (``rsq_scheduler.sv:22``)
     - the proof did not finish on the whole top
     - equivalent: with ``d = 2 - start``, the compare is ``d + 1 < d``, true only for ``d`` = 3. Clearing bit 0 changes ``d + 1`` only when it is odd and lowers it to ``d``, and ``d < d`` is false, so the result is unchanged for all four pointer values.
     - survives
   * - ``rsq``
     - 29
     - ``u_part3.g_link[3].u_version.wait_version`` loaded in every cycle instead of on a good cell (``rsq_version.sv:108``)
     - ``wait_version`` is read only while ``wait_valid`` is set, which is the one cycle after the judgement, and then it holds the judged cell's version in either case
     - equivalent at ``SKID_BEATS`` 2. The unchanged bench catches the same change at 8.
     - survives
   * - ``rsq``
     - 111 (control)
     - case item ``2'd2`` of ``u_part1.g_link[0].u_queue.skid`` entry 1 inverted (``rsq_queue.sv:108``)
     - entry 1 then keeps its value on a pop of two beats and loads zero on a pop of none without a push into it, and in both cases the count after the edge is below 2
     - equivalent at ``SKID_BEATS`` 2: a buffer of two beats always writes or drops a stale beat, so it never pops none with two beats held. The unchanged bench catches the same change at 4 and 8.
     - survives

How the reasons were checked
----------------------------

The conditions behind the reasons were counted in a build that is not kept in the repository. Copies of ``rsq_queue.sv`` and ``rsq_version.sv`` under ``build/`` print a line whenever a condition holds, and apply each mutation when its plusarg is given, in every link at once. The bench was built on them at ``SKID_BEATS`` 2, 4 and 8, as ``make sweep-skid`` does at commit afa8c14, and all nine runs were made with the same seed, without a mutation and with each one.

.. list-table::
   :header-rows: 1

   * - cycles in which the condition holds, nine runs
     - 2
     - 4
     - 8
   * - commit held while ``wait_valid`` is set
     - 0
     - 0
     - 15,223
   * - last word of a committing cell still in the skid buffer
     - 0
     - 0
     - 15,223
   * - a whole word and a last beat held below the ``tight`` level
     - 0
     - 25,315
     - 40,501
   * - two beats or more held without a pop
     - 0
     - 50,665
     - 61,787
   * - ``held`` above 64, or ``queued`` above 64
     - 0
     - 0
     - 0

.. list-table::
   :header-rows: 1

   * - mutation, in every link
     - runs failed at 2
     - at 4
     - at 8
   * - 14
     - 0 of 9
     - 0 of 9
     - 0 of 9
   * - 20
     - 0 of 9
     - 0 of 9
     - 0 of 9
   * - 26
     - 0 of 9
     - 0 of 9
     - 0 of 9
   * - 27
     - 0 of 9
     - 9 of 9
     - 9 of 9
   * - 29
     - 0 of 9
     - 0 of 9
     - 4 of 9
   * - 96
     - 0 of 9
     - 0 of 9
     - 9 of 9
   * - 111
     - 0 of 9
     - 9 of 9
     - 9 of 9

The failures are those of the bench's own checks, for example::

    ERROR cycle 710: lane 0: cell id 26 differs from the cell sent
    ERROR cycle 717: lane 0: cell id 29 of link 0 leaves out of arrival order (head 15)
    ERROR cycle 1335: lane 0: cell id 934 of version 2 from link 5 leaves at epoch 1 (older queued 1, links passed 1)

from the ``workload`` runs of 27 at 4, 96 at 8 and 29 at 8. Mutation 29 at 8 failed ``workload``, ``lost_marker``, ``core_reset`` and ``axi_reset``.

At 4 and 8 the pop of two beats that mutation 111 drops would move a real entry (``skid[3]``) into entry 1, where at 2 it moves padding, so there it is a larger change than the survivor.

Sign-off runs
-------------

``signoff run signoff/rsq_part.toml --only lock,design,bench,coverage,mutants --out build/ci_part -j 4`` and the same for ``signoff/rsq.toml`` (``--out build/ci_top``) were run at commit 5913667, on the unchanged RTL and bench. Both end SIGNOFF PARTIAL with the five checks passed. Both drew the same mutants as the whole runs, at the same places, and gave the same verdicts. The draw follows the text of each expression, and neither the RTL nor the bench changed. A repeat of both runs at commit 112dac8, with these records and ``check/sweep.mk`` in, gave the same draw and verdicts.

.. list-table::
   :header-rows: 1

   * - level
     - figure
     - 889f3ff, whole run
     - 5913667, ``--only``
   * - ``rsq_part``
     - mutants caught, all modules
     - 26 of 30 (2 proved equivalent)
     - 26 of 30 (2 proved equivalent)
   * - ``rsq_part``
     - mutants caught, control logic
     - 19 of 20
     - 19 of 20
   * - ``rsq``
     - mutants caught, all modules
     - 28 of 30
     - 28 of 30
   * - ``rsq``
     - mutants caught, control logic
     - 19 of 20 (2 proved equivalent)
     - 19 of 20 (2 proved equivalent)
   * - both
     - bench
     - pass
     - pass
   * - ``rsq_part``
     - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - ``rsq``
     - coverage, lines and branches
     - 99.5%, 98.3%
     - 99.5%, 98.3%

After the link timeout's RTL change
-----------------------------------

Commit 08c2e8c added ``empty_oldest`` to ``rsq_version`` and the ``forced`` bits to ``rsq_epoch``, which moved the draw. ``signoff run ... --only bench,coverage,mutants`` on the RTL of 08c2e8c with the bench of the ``timeout_sweep`` and ``timeout_events`` tests (own ``--out`` for each level, 4 threads) gave:

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - lines, branches
     - mutants caught, all and control
     - survivors
   * - ``rsq_part``
     - 14 of 14
     - 100%, 100%
     - 26 of 30, 19 of 20
     - 14, 21, 27, 28, 96: the five above (``head_version[0]``, the reset of ``event_commit``, ``held[7]``, ``last_in_skid``, the clear of ``wait_valid``) under new numbers and lines
   * - ``rsq``, first
     - 15 of 15
     - 99.5%, 98.3%
     - 28 of 30, 19 of 20
     - 6 and 111 as above, and 21: ``wait_ahead`` stuck at 0 in ``empty_oldest`` (``rsq_version.sv:56``, link 7)
   * - ``rsq``, with the test below
     - 15 of 15
     - 99.5%, 98.3%
     - 29 of 30, 19 of 20
     - 6 and 111

Mutant 21 reports a waiting data cell of ``E+1`` as the oldest version of a link at ``E`` with an empty queue. The link accepts no cell of ``E`` while that cell waits, so the release order is kept, and the epoch advances one cycle earlier, by the commit wait. The ``versions`` test now also makes each of the 16 links the last to pass, on a good data cell of ``E+1`` after a marker with a bad CRC, and holds the first newer cell to 13 cycles after that cell's last beat (``FIGURE data_change_cycles``), the figure of a marker. With the mutant the cell leaves after 12 cycles::

   ERROR cycle 3460: link 7 passes last on a data cell: first cell of version 12 valid 12 cycles after its last beat, expected 13

The figure is 13 at ``SKID_BEATS`` 2, 4 and 8 and with seeds 1 to 7. An earlier form of ``timeout_sweep`` swept only four links and let a mutant of ``!wait_ahead`` on link 3 survive; the sweep now runs the force-cycle offset on every link and catches it. No mutant of the ``forced`` bits was drawn; three made by hand in a scratch copy were caught by ``timeout_events``.

Not done
--------

For the survivors of 889f3ff no bench check was added, so none had to be seen to fail. The counts above come from simulation and prove none of the reasons. Mutants 14 and 20 are visible at the partition's own ports, in values that the plan leaves open (``head_version`` while ``head_valid`` is low, events in the first cycle of the partition's reset). A partition-level bench could catch them only once the plan specifies those values. The full CI target was not run, only its ``signoff`` checks above.

A lost reset of a judgement register
------------------------------------

A judgement register of ``rsq_version`` without its reset keeps the event of a cell judged in the cycle before the partitions' reset takes hold, and passes it to its event register in the first cycle after that reset ends, when the top's counters are already out of their reset. The counter then reads 1 after a core reset, where ``doc/interface.rst`` (Clocks and resets) gives zero. The partitions' reset lags the pin by three cycles (the two-stage synchronizer and the register of ``partition_reset_n``), so only a cell judged in those cycles shows the fault, and only while the link stimulus runs on past the pin.

The ``core_reset`` run ends with four core resets, each over back-to-back cells of one error kind per group of eight links. Link ``k`` starts after ``k mod 8`` idle beats, so the eight links of a group end a cell in every one of the eight cycles of a cell, and the links run on for 10 cycles after the pin. The kinds are a version older than the link (links 0 to 7, after links 0 to 14 have passed) and a version outside the window (links 8 to 15); bad CRC on data and on control cells; good reserved cells and beats with no start of cell (``FRAMING``); and data cells that find every queue full with no credit left (``QUEUE_FULL``). After each reset every counter must read zero.

A scratch copy of ``rsq_version.sv`` with one reset removed at a time, built as the bench check builds it, gave these results on the ``core_reset`` run (seed 1):

.. list-table::
   :header-rows: 1

   * - reset removed
     - result
   * - ``judged_crc_data``, ``event_crc_data``
     - ``CRC_DATA reads 1, expected 0``, and 2
   * - ``judged_crc_control``, ``event_crc_control``
     - ``CRC_CONTROL reads 1, expected 0``, and 2
   * - ``judged_framing``, ``event_framing``
     - ``FRAMING reads 9, expected 0``, and 18
   * - ``judged_queue_full``, ``event_queue_full``
     - ``QUEUE_FULL reads 2, expected 0``, and 4
   * - ``judged_version_old``, ``event_version_old``
     - ``VERSION_OLD reads 1, expected 0``, and 2
   * - ``judged_version_window``, ``event_version_window``
     - ``VERSION_WINDOW reads 1, expected 0``, and 2
   * - ``event_commit``
     - passes (mutant 20 above)

``make check-bench-bad`` (in CI) builds the bench with Verilator on the RTL and on the RTL with ``tests/cases/version_old_no_reset.patch``, and passes only if ``core_reset`` passes on the first and fails on the second with ``VERSION_OLD reads 1, expected 0``. Its builds take the kit's clock gate from the behavioural model ``tests/cases/icg_model.sv``. ``signoff run signoff/rsq.toml --only lock,design,bench,coverage,mutants -j 6`` and the same for ``signoff/rsq_part.toml`` on the new bench passed all five checks at both levels with the figures of before: at ``rsq`` coverage 99.5% of lines and 98.3% of branches, mutants 29 of 30 and 19 of 20 (survivors 6 and 111); at ``rsq_part`` 100% and 100%, 26 of 30 and 19 of 20 (survivors 14, 21, 27, 28 and 96, as before).

The reason given above for mutant 20 holds only for link stimulus that stops at the pin. With the links running on after the pin, a commit in the cycle before the partitions' reset leaves ``event_commit`` set through that reset, and the top's ``rsq_epoch``, out of its reset one cycle earlier, reads it for one cycle. What that does to the link timers was not looked into; the run above does not catch it.
