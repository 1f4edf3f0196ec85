Partition views against flat timing
===================================

Flat timing of ``clean-5`` missed hold from ``u_part1/cell_data[471]_reg`` into ``u_xbar.input_data[1][471]_reg`` by 12.6 ps at SS and 3.9 ps at FF, where the top's sign-off on the partition's views passed the same endpoint (``runs/closure_4.rst``).

Cause
-----

A register, an inverter and a ``BUFx4`` under four ``BUFx4`` clock stages, timed alone in OpenSTA at SS with 4 fF on the output, and its view written by ``write_timing_model`` with and without the SDC's 5% derate:

- The two Liberty files are the same but for the library name: the model takes no derate.
- The view's ``cell_rise`` at 2.88 fF is 248.49 ps, which is the late arrival (``report_checks -path_delay max -rise_to q``: 248.49 ps). The early arrival to the same edge is 241.04 ps: the late analysis takes the larger end of each cell pin's capacitance range (0.51 against 0.37 fF on each clock buffer's input), so the late figure is 3% longer on a path with one register.
- In a top that instantiates the view, ``set_timing_derate -early -cell_delay 0.95`` applies to the view's arc (234.24 ps for 246.6 ps at the register's input load), and a lib-cell derate on the view replaces it (216.98 ps with 0.88).
- ``set_timing_derate`` with an empty list from ``get_lib_cells -quiet`` leaves the global derate as it was.

So the top times hold from a partition output with 0.95 times the late figure, where flat timing takes 0.95 times the early one.

Fix
---

Commit dbad795 gives the views an early cell derate of 0.88 in both top SDC files (``doc/plan.rst``, Partition views at the top). ``check/view_derate.tcl`` (``make check-view-derate``) measures the bound on the routed partition and fails when the SDC's derate lies above it.

``make check-view-derate`` on the hand-off partition of ``clean-6`` (``7_eco``, 33 s for both corners), run by hand on that build with the check's commit, since the check came after the commit of the run:

::

    VIEW-DERATE PASS rsq_part 7_eco ss: smallest ratio 0.9130 (cell_data[511] rise, early 372.5 ps, late 408.0 ps) against the views' early derate 0.880
    VIEW-DERATE PASS rsq_part 7_eco ff: smallest ratio 0.9184 (cell_data[409] rise, early 224.9 ps, late 244.9 ps) against the views' early derate 0.880

The report at SS (``build/checks/view_derate/ss/view_derate.rpt``):

::

    rsq_part 7_eco at ss, early derate 0.880: 2236 output edges with a late arrival of 20 ps or more, 0 left out
    early derated / late without derate, smallest first
         0%  0.9130  cell_data[511] rise  early 372.5 ps  late 408.0 ps
         1%  0.9144  cell_data[492] rise  early 380.7 ps  late 416.3 ps
        10%  0.9155  cell_data[457] fall  early 397.6 ps  late 434.3 ps
        50%  0.9253  event_version_window[0] fall  early 569.9 ps  late 616.0 ps
       100%  0.9487  thru_out_data[285] fall  early 122.6 ps  late 129.3 ps

The lowest ratios are the ``cell_data`` outputs, whose registers are the gated buffer words that span the SRAM row. The feedthrough outputs ``thru_out_*`` lie near 0.95, since their paths are two buffers and wire.

``make check-view-derate-bad`` on the same build: with ``DERATE=0.95``, the plain derate, the check fails at SS (``VIEW-DERATE FAIL rsq_part 7_eco ss: smallest ratio 0.9130 ... against the views' early derate 0.950``), and on ``2_floorplan``, which has no extraction, it fails with ``build/rsq_part/2_floorplan_ss.spef is missing``.

The first trial of the script read the arrival of the feedthrough outputs from the SDC's input budgets, which gave ratios down to 0.16; every input is now given 0 ps outside at both ends, as the view's arc holds the path alone.
