Cell compliance of both levels
==============================

``make check-cells`` ran at commit b19119c on the netlists of the runs ``final-part-2`` and ``route-top-1`` (commit 889f3ff). The synthesized netlists are those of ``synth-part-skid2`` and ``synth-top``, from which both routed runs started. The approved list was the one in the build folder, written by ``flow/cells/approved.tcl`` from the installed kit (636 cells, 381 approved, 255 removed). Neither script has changed since a84d42c.

Every netlist passes. No cell is off the list at either level. The SLVT share of logic cells falls from about 12% after synthesis to under 6% after layout, because layout adds about 14,000 logic cells a level, most of them RVT hold buffers, while the number of SLVT cells drops (2,885 to 2,135 in the partition, 2,743 to 2,248 at the top).

.. list-table::
   :header-rows: 1

   * - netlist
     - logic cells
     - flops
     - LVT
     - RVT
     - SLVT
     - off the list
     - verdict
   * - ``rsq_part`` synthesized
     - 25,340
     - 6,099
     - 27.0%
     - 61.6%
     - 11.4%
     - 0
     - PASS
   * - ``rsq_part`` routed
     - 39,269
     - 6,099
     - 29.8%
     - 64.8%
     - 5.4%
     - 0
     - PASS
   * - ``rsq`` synthesized
     - 22,274
     - 6,445
     - 34.4%
     - 53.3%
     - 12.3%
     - 0
     - PASS
   * - ``rsq`` routed
     - 39,169
     - 6,445
     - 37.8%
     - 56.5%
     - 5.7%
     - 0
     - PASS

The routed partition report (``build/rsq_part/reports/cells_6_final.txt``)::

    cell compliance: rsq_part (build/rsq_part/6_final.v)
      standard cells                 160881
      logic cells                     39269
      flops                            6099
      macros and blocks                   4
      Vt L                            11693   29.8%
      Vt R                            25441   64.8%
      Vt SL                            2135    5.4%
    PASS rsq_part

The routed top report (``build/rsq/reports/cells_6_final.txt``)::

    cell compliance: rsq (build/rsq/6_final.v)
      standard cells                 554600
      logic cells                     39169
      flops                            6445
      macros and blocks                  12
      Vt L                            14787   37.8%
      Vt R                            22134   56.5%
      Vt SL                            2248    5.7%
    PASS rsq

The standard cells of the routed netlists include fill, decap and tap cells, which the share leaves out. The top's 12 macros are the eight table SRAMs and the four partitions, whose cells are counted in the partition's own report.

``make check-cells-bad`` ran in the same build and rejected both of its netlists: ``offlist_netlist.v`` failed on ``DHLx1_ASAP7_75t_R`` and ``NAND2xp5_ASAP7_75t_R``, and ``slvt_netlist.v`` on an SLVT share of 50.0%.

The partition's ECO database (``7_eco``) was not checked, because the views and the hand-off come from ``6_final``.
