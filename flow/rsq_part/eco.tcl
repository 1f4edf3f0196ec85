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
set eco_hold_margin 12.0
set eco_slew_limit 185.0
set eco_setup_margin 10.0
set eco_route_scope changed
source flow/lib/eco_stage.tcl
