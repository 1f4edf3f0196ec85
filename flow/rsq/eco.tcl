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
# Every signal net is routed again here, which took a pin from 183.1 to 202.8 ps of slew
# (eco-top-b), so the top mends from 170 ps.
set eco_slew_limit 170.0
set eco_setup_margin 10.0
# routing only the changed nets left violations in the crossbar's dense centre (clean-4)
set eco_route_scope signal
source flow/lib/eco_stage.tcl
