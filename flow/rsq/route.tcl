source flow/rsq/setup.tcl
set corners {ss ff}
source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl

# Routing took up to 17 ps of hold at FF from the global route's figure (route-top-4).
set hold_margin 15.0
set scan_hop_margin 25.0
set layer_adjustment 0.25
# The first routed pass (route-top-1) was routed with no timing repair after global routing,
# on a tree whose SRAM clock pins hung on distant register leaves. With each SRAM on a buffer
# of its own, the repair at global routing converges (runs/route_top.rst), so it is back on.
# The route still goes ahead whatever the slack after global routing, so that the sign-off
# run shows every class of violation while the top's tree is reworked.
set route_slack_floor 1e9
set repair_timing_at_route 1
# the repaired cells are legalized in a session of their own, and without padding
# (flow/lib/global_route.tcl, flow/lib/eco.tcl)
set legalize_session own
set legalize_lookup none
source flow/lib/global_route.tcl
source flow/lib/detail_route.tcl
