source flow/rsq/setup.tcl
set corners {ss ff}
source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/eco.tcl
source flow/lib/hold.tcl
source flow/lib/clock.tcl

set eco_clock_sinks 1
set eco_port_registers 0
set eco_hold_margin 12.0
# Only the changed nets are routed again, so the top mends from 185 ps as the partition does.
# With every signal net routed again (clean-6), it mended from 170 ps, since that route took
# a pin from 183.1 to 202.8 ps of slew (eco-top-b).
set eco_slew_limit 185.0
set eco_setup_margin 10.0
# Only the changed nets and their neighbours' are routed again. On the routed database of
# clean-6 that routed 5,053 nets clean in 8.5 minutes with no DRT-1231 (eco-top-inc-a);
# in clean-4, whose stage then changed more cells in the crossbar's centre, it had stopped on
# a pin without access points, and the stage falls back to every signal net if it does.
set eco_route_scope changed
# The partitions' views read setup at their inputs up to 77 ps better than flat timing, since
# they leave out the partition's own on-chip variation (runs/closure_7.rst), so the data
# round times those checks with 80 ps more than the SDC's 35 ps. On the routed top of
# clean-8 that took flat timing into the partitions from -39.1 to -9.3 ps at SS
# (eco-top-margin); the route after the repair took back about 27 ps. The sign-off SDC is
# unchanged.
set eco_partition_setup_uncertainty 115.0
set eco_partition_clock_pins {u_part*/core_clk}
source flow/lib/eco_stage.tcl
