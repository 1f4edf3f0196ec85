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

Not checked: the throughput at ``SKID_BEATS`` 3 and 6 was not simulated.
