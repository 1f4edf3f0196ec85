source flow/rsq_part/setup.tcl
set corners {ss ff}
source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl

set hold_margin 15.0
set scan_hop_margin 25.0
set layer_adjustment 0.15
set route_slack_floor 50.0
source flow/lib/global_route.tcl
source flow/lib/detail_route.tcl
