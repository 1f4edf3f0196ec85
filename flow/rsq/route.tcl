source flow/rsq/setup.tcl
set corners {ss ff}
source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl

set hold_margin 10.0
set layer_adjustment 0.25
# First full pass: the top is routed whatever its slack after global routing, so that every
# class of violation shows in one sign-off run. Its clock tree puts the top's registers about
# 680 ps into the tree at SS, behind the partitions' 350 ps, and neither timing repair
# converges on that tree (runs/route_top.rst), so it is left out here until the tree is
# rebuilt.
set route_slack_floor 1e9
set repair_timing_at_route 0
source flow/lib/global_route.tcl
source flow/lib/detail_route.tcl
