Release 2.0
===========

Release 2.0 is the build of ``clean-6``: one ``make signoff THREADS=8`` from a clean clone of commit dbad795 with an empty ``build/``, started 22:25:20 UTC and ended 00:57:41 UTC with exit code 0 (``runs/closure_5.rst``). Both levels passed ``signoff`` within it, and every own check passed. Nothing in the checkout or the build changed while it ran.

On the same build folder, each with its own ``--out`` and with the partition's report of the make run:

.. list-table::
   :header-rows: 1

   * - run
     - command
     - time (UTC)
     - verdict
   * - ``record-part``
     - ``signoff run signoff/rsq_part.toml -j 4 --record``
     - 00:49 to 01:00
     - SIGNOFF PASS, 28 checks (record not compared); the partition's rows of ``runs/signoff.csv`` came out unchanged
   * - ``release-bars-part``
     - ``signoff run signoff/rsq_part.toml -j 4 --release``
     - 00:49 to 01:00
     - SIGNOFF PASS, 29 checks, release bars; nothing open
   * - ``record-top``
     - ``signoff run signoff/rsq.toml -j 6 --record``
     - 00:58 to 01:32
     - SIGNOFF PASS, 29 checks (record not compared); wrote the top's rows of ``runs/signoff.csv``
   * - ``release-bars-top``
     - ``signoff run signoff/rsq.toml -j 8 --release``
     - 01:27 to 01:51
     - SIGNOFF PASS, 30 checks, release bars; nothing open, record 18 of 18 within 2%. It started before ``record-top`` had written the top's rows, so which rows it compared with is not known

The two release runs report ``release: true`` with an empty ``not_run`` list in their ``report.json``. Their figures are those of the make run's sign-off (``README.md``). The check of the partition views' derate (``make check-view-derate``), which came after dbad795, ran by hand on the same build and passed (``runs/view_derate.rst``).

The hand-off is the set of views that ``make views`` wrote from the two ``7_eco`` databases of this build (``doc/integration.rst``); rebuilding them needs ``make signoff`` from commit dbad795 or a later commit whose flow inputs equal it.
