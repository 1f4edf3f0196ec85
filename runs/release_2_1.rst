Release 2.1
===========

Release 2.1 is the build of ``clean-7``: one ``make signoff THREADS=8`` from a clean clone of commit 55d0329 with an empty ``build/``, started 02:40:40 UTC and ended 05:17:59 UTC with exit code 0 (``runs/closure_6.rst``). Both levels passed ``signoff`` within it, and every own check passed. Nothing in the checkout or the build changed while it ran, apart from ``runs/signoff.csv``, which the record runs below rewrote after the make run's own sign-off runs had ended. The partition is that of release 2.0 byte for byte (netlist, LEF and Liberty views; its SPEF differs only in its date line); the top differs by its ECO stage, which now routes only the nets that it changed.

On the same build folder, each with its own ``--out`` and with the partition's report of the make run:

.. list-table::
   :header-rows: 1

   * - run
     - command
     - time (UTC)
     - verdict
   * - ``record-part-7``
     - ``signoff run signoff/rsq_part.toml -j 3 --record``
     - 05:10 to 05:30
     - SIGNOFF PASS, 28 checks (record not compared); the partition's rows of ``runs/signoff.csv`` came out unchanged
   * - ``record-top-7``
     - ``signoff run signoff/rsq.toml -j 6 --record``
     - 05:10 to 05:48
     - SIGNOFF PASS, 29 checks (record not compared); wrote the top's rows of ``runs/signoff.csv`` (hold 0.010258 ns, setup 0.043994 ns)
   * - ``release-bars-part-7``
     - ``signoff run signoff/rsq_part.toml -j 4 --release``
     - 05:31 to 05:46
     - SIGNOFF PASS, 29 checks, release bars; nothing open
   * - ``release-bars-top-7``
     - ``signoff run signoff/rsq.toml -j 8 --release``
     - 05:48 to 06:18
     - SIGNOFF PASS, 30 checks, release bars; nothing open, record 18 of 18 within 2% of the rows that ``record-top-7`` wrote

The two record runs started while the make run's own checks (flat timing, views, four-state) were still running on the finished databases; those checks write only under ``build/checks``. The release runs started after the record runs had written their rows, so their record check compared with the rows committed in ``runs/signoff.csv``. The release runs report ``release: true`` with an empty ``not_run`` list in their ``report.json``. Their figures are those of the make run's sign-off (``README.md``).

``check/view_derate.tcl`` on the top's ``7_eco`` with ``DERATE=0.88``, run by hand on the same build for the integration notes, gave a smallest ratio of 0.8996 at SS (``scan_out[21]``) and 0.9007 at FF (``scan_out[8]``), and 0.9207 and 0.9253 on the lane outputs.

The hand-off is the set of views that ``make views`` wrote from the two ``7_eco`` databases of this build (``doc/integration.rst``); rebuilding them needs ``make signoff`` from commit 55d0329 or a later commit whose flow inputs equal it.
