Top static drop
===============

The sign-off run of ``route-top-1`` (commit 889f3ff) failed its drop check on both rails:

::

    FAIL  ir           0 of 2 items passed, 550 s
            fail drop/VDD: 1.8646 % (at most 1.5), 13.1 mV at u_part1 (172.8, 86.217)
            fail drop/VSS: 1.7654 % (at most 1.5), 12.4 mV at u_part0 (60.48, 85.833)

Cause
-----

The run's current file shows that the solver joins each partition's load to its M6 pin rows at a single node a row, on the partition's vertical centre line (x = 172.8 um for ``u_part1``). The V6 arrays next to that line carried most of the partition's 55.4 mA: 23.3 mA in the VDD strap at x = 176.776 um and 14.7 mA in the one at 165.976 um, against under 1 mA in each strap near the partition's edges. With M7 at an even 10.8 um pitch the nearest strap stood up to 4 um from the centre line, so each row's current crossed that far along a 0.288 um M6 pin (1.32 ohm/um). Solving the grid's resistor netlist (``write_pg_spice``) with the run's loads, outside the flow, split the 13.05 mV of ``u_part1`` along its path of largest current as 7.3 mV in the M6 pins, 1.5 mV in V6, 1.9 mV in M7, 2.0 mV in M8 and 0.3 mV in V7 and V8. ``u_part2``, whose centre line lies 0.5 um from a VDD strap, dropped 9.7 mV. M9 carried no current, since every M9 strap is a pin.

The worst standard cells (7.8 mV on VDD, 7.9 mV on VSS) were clock buffers at the west end of the rows in the pin channel of the west table pair.

Fix
---

``flow/rsq/pdn.tcl`` gives each partition M7 straps of its own, at the same 10.8 um pitch, with one pair placed just west of the centre line and a second pair just east of it, so each net has straps 0.448 and 1.344 um from the line. The number of M7 straps over a partition stays at 20. M8 goes from 21.6 to 5.4 um a net, one pair over each pair of partition rows. M9, the pins, the widths and the cut pitches stay as they were. ``doc/plan.rst`` (Top grid and static drop) gives the derivation.

Estimate
--------

``flow/rsq/ir_estimate.tcl`` (run ``ir-top-est``, commit 1ee0dc5, 2 threads) rips up the grid of the routed ``build/rsq/6_final.odb`` of ``route-top-1``, builds it again from a grid script, and loads it with the sign-off run's ``power/instances.tsv`` (all 554,612 instances found), 38.814 mW for each partition and 4.42 mW for each table SRAM, 213.3 mW in all. The same script on the floorplan loads only the partitions and the SRAMs (190.6 mW), since the standard cells are not placed there.

.. list-table::
   :header-rows: 1

   * - drop, VDD and VSS
     - sign-off, ``route-top-1``
     - estimate, old grid
     - estimate, new grid
   * - routed database, all loads (%)
     - 1.86, 1.77
     - 1.86, 1.77
     - 0.77, 0.82
   * - floorplan, partitions and SRAMs only (%)
     -
     - 1.86, 1.76
     - 0.57, 0.57
   * - partitions, P0 to P3 (mV, VDD)
     - 12.52, 13.05, 9.68, 12.82
     - 12.52, 13.05, 9.68, 12.82
     - 4.02, 3.89, 3.28, 2.49
   * - partitions, P0 to P3 (mV, VSS)
     - 12.36, 11.44, 7.65, 12.30
     - 12.36, 11.44, 7.65, 12.30
     - 4.00, 3.63, 2.75, 2.97
   * - worst table SRAM (mV)
     - 6.36, 6.33
     - 6.36, 6.33
     - 3.96, 3.94
   * - worst top cell (mV)
     - 7.84, 7.91
     - 7.84, 7.91
     - 5.38, 5.72

The estimate on the old grid gives the sign-off figures exactly, so the 'after' column rests only on the change of grid. With the new grid the worst point is a top cell in the pin channel of the west table pair (``clkbuf_5_10_0_core_clk_regs`` on VSS, x 256.4 um, y 105.8 um). Trials with an earlier matching of the power file, which left out 6,858 instances with escaped names (202 mW), placed the steps: the centre-line straps alone gave 1.27% and 1.32%, M8 at 10.8 um then 0.84% and 0.86%, M8 at 5.4 um 0.59% and 0.78%, and M9 at 10.8 um on top of that 0.57% and 0.76%, so M9 was left at 21.6 um.

Floorplan stage
---------------

``flow/rsq/floorplan.tcl`` ran with the new grid (4 threads, exit 0). ``PDN-0001`` inserted the core grid, the four partition grids and the eight table grids. The floorplan reports are the same as before the change (worst slack +387.3 ps, utilization 17.8%, 31,242 instances, no new electrical violation). The flow calls ``check_power_grid`` from placement on, so it was run on ``2_floorplan.odb`` in a separate session, with ``-floorplanning`` and through the flow's ``check_supplies``. Both nets are connected (``PSM-0040``) and no supply pin is left off its net.

Not run
-------

Placement, clock tree, routing and sign-off of the top with the new grid have not been run, so the 'after' figures are estimates until a routed top runs sign-off. The new M7 straps move some of the top's M7 routes over the partitions, and the drop will follow any new power figure. The kit's deck has not seen the added V7 and V8 arrays, which use the widths and cut pitches that passed it before. The split of the old drop by layer comes from a solution of the netlist outside the flow, whose script is not kept.
