Cell compliance of both levels
==============================

``make check-cells`` ran within the release run ``release-1.0`` (``make signoff`` from a clean checkout of commit 85fbfd9), on the synthesized and routed netlists of both levels. The approved list was written in the same run by ``flow/cells/approved.tcl`` from the installed kit (636 cells, 381 approved, 255 removed).

Every netlist passes. No cell is off the list at either level. The SLVT share of logic cells falls from about 12% after synthesis to about 6% after layout, because layout adds hold buffers and repair buffers, most of them RVT and LVT, while the number of SLVT cells drops (2,885 to 2,039 in the partition, 2,751 to 2,132 at the top).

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
     - 32,784
     - 6,099
     - 34.9%
     - 58.9%
     - 6.2%
     - 0
     - PASS
   * - ``rsq`` synthesized
     - 22,273
     - 6,449
     - 34.3%
     - 53.3%
     - 12.4%
     - 0
     - PASS
   * - ``rsq`` routed
     - 36,756
     - 6,449
     - 40.5%
     - 53.7%
     - 5.8%
     - 0
     - PASS

The routed partition report (``build/rsq_part/reports/cells_6_final.txt``)::

    cell compliance: rsq_part (build/rsq_part/6_final.v)
      standard cells                 171109
      logic cells                     32784
      flops                            6099
      macros and blocks                   4
      Vt L                            11451   34.9%
      Vt R                            19294   58.9%
      Vt SL                            2039    6.2%
    PASS rsq_part

The routed top report (``build/rsq/reports/cells_6_final.txt``)::

    cell compliance: rsq (build/rsq/6_final.v)
      standard cells                 553206
      logic cells                     36756
      flops                            6449
      macros and blocks                  12
      Vt L                            14879   40.5%
      Vt R                            19745   53.7%
      Vt SL                            2132    5.8%
    PASS rsq

The standard cells of the routed netlists include fill, decap and tap cells, which the share leaves out. The top's 12 macros are the eight table SRAMs and the four partitions, whose cells are counted in the partition's own report.

``make check-cells-bad`` ran at commit b19119c on the second pass's build and rejected both of its netlists: ``offlist_netlist.v`` failed on ``DHLx1_ASAP7_75t_R`` and ``NAND2xp5_ASAP7_75t_R``, and ``slvt_netlist.v`` on an SLVT share of 50.0%.

The partition's ECO database (``7_eco``) was not checked, because the views and the hand-off come from ``6_final``.
