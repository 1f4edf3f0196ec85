source flow/rsq/setup.tcl
set corners {ss ff}
source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/eco.tcl
source flow/lib/hold.tcl
source flow/lib/clock.tcl

set eco_clock_sinks 1
# Port registers as in the partition, the partitions' reset registers among them; the top
# has no port clock buffer of the tree stage. Its clock wires run on M6 and M7, so taps are
# sought within 40 um.
set eco_port_registers 1
set eco_port_clock_buffers {}
set eco_clock_tap_reach 40.0
set eco_port_register_extra {partition_reset_n*}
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
# A fall-back route (flow/lib/eco.tcl) routes globally again with the route
# stage's layer adjustment (flow/rsq/route.tcl).
set eco_layer_adjustment 0.25
# The data round times the checks at the partitions' inputs with the flow's margin
# (flow/rsq/setup.tcl) and with the 27 ps more that the route after the round's repair took
# back from those paths on the routed top of clean-8 (eco-top-margin: +9.5 ps with the margin
# after the repair, -17.7 ps once routed and extracted). The sign-off SDC is unchanged.
set eco_partition_setup_uncertainty [expr {$partition_setup_uncertainty + 27.0}]
set eco_partition_clock_pins $partition_clock_pins
# Clock nets over the slew limit are split in the clock round, so that the data round mends
# hold on their routed wires (split_slow_clock_nets in flow/lib/eco.tcl), as in the
# partition.
set eco_clock_slew_in_clock_round 1
source flow/lib/eco_stage.tcl
