Partition and top size
======================

The first synthesis of ``rsq_part`` with the approved list gave 29,283 cells against the planned 26,000, with ``SKID_BEATS`` at 4. The skid buffer holds 67 bits a beat in each of the four links, together with its shift muxes, so each beat of depth costs about 1,000 cells a partition. The depth was synthesized at three more values (``flow/synth/synth.tcl`` on a copy of ``rtl/rsq_part.sv`` with the default changed, in ``build/``):

.. list-table::
   :header-rows: 1

   * - ``SKID_BEATS``
     - cells
     - flops
   * - 2
     - 25,340
     - 6,099
   * - 3
     - 27,387
     - 6,367
   * - 4
     - 29,283
     - 6,639
   * - 6
     - 32,587
     - 7,175

At 2 the partition is 2.5% under the plan, the nearest of the legal values, and the workload run still measures 2.00 cells a cycle with no drops (``signoff run signoff/rsq.toml --only bench``, commit d86278f), because the SRAM schedule writes a waiting last word first and otherwise serves reads. ``SKID_BEATS`` is therefore 2.

The top came out at 24,545 cells against the planned 17,000. About 4,600 of them were AND gates of the synchronous reset on the cell data registers (the top's input, lane and stage registers), which no output shows before a valid bit loads them, and 1,039 were tie cells on the feedthrough inputs of ``u_part0`` and ``u_part3``. The reset was taken off those registers and off the partition's cell register (commit d0f5952), which left 22,274 cells. ``out_cell`` and ``out_bitmap`` still clear at reset. The rest of the excess is the 6,445 flops of the top, of which 5,120 hold the cell pipeline (four 512-bit input registers and two 512-bit lane, stage and output registers), against the plan's estimate. The top stays 31% over its planned size, and the figure is listed as open.

Throughput against the skid depth
---------------------------------

``make sweep-skid`` (``check/sweep.mk``) sets the default of ``SKID_BEATS`` in a copy of ``rtl/rsq_part.sv`` under ``build/sweep/``, builds the testbench with Verilator on that copy and the rest of the RTL, and runs every bench run of ``design.json`` with the seed and clock period that ``signoff`` gives its bench (``+verilator+seed+1``, ``+period_ns=1.176``). The clock gate cell runs on the kit's Verilog model. The target fails when a run does not pass or when a figure is missing from its log, and it was seen to fail with the ``versions`` run left out (``SWEEP_TESTS=workload``)::

    SWEEP FAIL skid 2: no marker_latency_cycles in versions.log

It was run at commit afa8c14 on every synthesized depth and on 8, the top of the accepted range. The Makefile does not include ``check/sweep.mk`` yet, so the command names it::

    make -f Makefile -f check/sweep.mk sweep-skid SKID_VALUES="2 3 4 6 8"

.. list-table::
   :header-rows: 1

   * - ``SKID_BEATS``
     - cells a cycle (``workload``)
     - dropped cells (``workload``)
     - last marker to first newer cell, cycles (``versions``)
   * - 2
     - 2.00
     - 0
     - 13
   * - 3
     - 2.00
     - 0
     - 13
   * - 4
     - 2.00
     - 0
     - 13
   * - 6
     - 2.00
     - 0
     - 13
   * - 8
     - 2.00
     - 0
     - 13

All nine runs passed at every depth. The throughput window of ``workload`` released 8,000 cells in 4,000 cycles each time, with the links carrying 91.2% data cells at one beat a cycle. The figures at 2 are those of the bench check in ``signoff run signoff/rsq.toml --only lock,design,bench,coverage,mutants`` at commit 5913667, on the same RTL and bench. The depth therefore moves the size alone, as the specification expects.

The depth does change the SRAM port schedule. At 2 and 3 every whole word is written at once, because ``tight`` holds from two beats. At 4 reads can hold back one word, but in the nine runs the last word of a cell was always written by the cycle of its judgement, so no commit waited. At 8 a commit waited for its last word in 15,223 cycles of the nine runs (``runs/mutants.rst``). Neither cost throughput in the workload.

Not checked: the sweep simulates RTL only. The depths other than 2 were not run through ``signoff``, and 8 was not synthesized.
