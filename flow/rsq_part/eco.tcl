source flow/rsq_part/setup.tcl
set corners {ss ff}
source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/eco.tcl
source flow/lib/hold.tcl
source flow/lib/clock.tcl

set eco_clock_sinks 1
set eco_port_registers 1
# The head report's clock buffer of the tree stage is fed from the clock port by a chain of
# buffers, to 10 ps before the mean at SS, where the head outputs' hold at FF had 75 ps on
# 6_final of clean-11; port registers take their new clock buffers from taps within 25 um.
set eco_port_clock_buffers {clkbuf_port_registers}
set eco_port_clock_target -10.0
set eco_clock_tap_reach 25.0
set eco_port_register_extra {}
set eco_hold_margin 12.0
set eco_slew_limit 185.0
set eco_setup_margin 10.0
set eco_route_scope changed
# A fall-back route (flow/lib/eco.tcl) routes globally again with the route
# stage's layer adjustment (flow/rsq_part/route.tcl); 0.25 overflowed here (GRT-0116).
set eco_layer_adjustment 0.15
# Clock nets over the slew limit are split in the clock round, so that the data round mends
# hold on their routed wires. In clean-11 the data round put a slew buffer in front of every
# load of a second-level tree net, and half the partition's registers took their clock 53
# ps later once routed (runs/closure_9.rst).
set eco_clock_slew_in_clock_round 1
source flow/lib/eco_stage.tcl
