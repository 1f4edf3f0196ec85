source flow/lib/hold.tcl
source flow/lib/eco.tcl
set ::clock_tree_built 1
# how legalize_changed_cells pads the repaired cells (flow/lib/eco.tcl)
if {![info exists legalize_lookup]} {
  set legalize_lookup sta
}
# With legalize_session "own", the session that repairs writes the repaired database and the
# layout before the repairs, and a session of its own (LEGALIZE_SESSION set) opens them,
# routes globally again and finishes the stage. The top's repairs take about 40 minutes, and
# the stage can be taken up again from that database.
set legalize_child [info exists ::env(LEGALIZE_SESSION)]
open_block $build_dir/[expr {$legalize_child ? "5_global_route_repaired" : "4_cts"}].odb
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_rc_layer

# global route
# An overflow stops the run here, because detailed routing would not converge on it.
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_iterations 30 -verbose -congestion_report_file $build_dir/reports/5_global_route_congestion.rpt

if {$legalize_child} {
  # the layout before the repairs, from the session that made them
  source $build_dir/5_global_route_start_layout.tcl
  estimate_parasitics -global_routing
  reread_constraints
  apply_flow_margins
} else {
  # repair on routed parasitics
  set routed_layout [layout_state]
  estimate_parasitics -global_routing
  reread_constraints
  apply_flow_margins

  # Routing round the SRAMs gave some clock leaves far longer wires than the tree had assumed
  # (222 ps of slew at SS on a gated word's register), so clock pins over 45 ps at SS get a
  # buffer among the loads that lie more than 12 um from their leaf buffer.
  # A buffer for a single load is legalized at once, which needs the placer's grid.
  check_placement
  buffer_far_clock_sinks 45.0 12.0 BUFx8_ASAP7_75t_L
  estimate_parasitics -global_routing
  repair_design -slew_margin 20 -cap_margin 10
  if {![info exists repair_timing_at_route] || $repair_timing_at_route} {
    repair_timing -max_buffer_percent 40 -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100 -max_passes 10
    mend_hold $hold_margin global_routing
    if {[info exists scan_hop_margin]} {
      mend_hold $scan_hop_margin global_routing 8 scan_hop_between_leaves
    }
    repair_design -slew_margin 20 -cap_margin 10
  }

  if {[info exists legalize_session] && $legalize_session eq "own"} {
    write_db $build_dir/5_global_route_repaired.odb
    set stream [open $build_dir/5_global_route_start_layout.tcl w]
    puts $stream [list set routed_layout $routed_layout]
    close $stream
    set ::env(LEGALIZE_SESSION) 1
    exec openroad -no_init -no_splash -exit flow/$::env(BLOCK)/route.tcl >@ stdout 2>@ stderr
    exit 0
  }
}

# With every cell legalized after the repairs, the incremental route redid the nets of cells
# that had only shifted, and a gated word's clock leaf came back with a detour (99 ps at FF,
# hold from +15 to -24.8 ps). Only new and resized cells move now.
global_route -start_incremental
legalize_changed_cells $routed_layout $legalize_lookup
global_route -end_incremental -congestion_report_file $build_dir/reports/5_global_route_repair_congestion.rpt

# The incremental route gave a few nets long detours (a scan net by an SRAM went from 157 to
# 495 ps of slew at SS), so slew and hold are repaired once more on the new routes.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 10
mend_hold $hold_margin global_routing
global_route -start_incremental
legalize_changed_cells $routed_layout $legalize_lookup
global_route -end_incremental

# antennas
if {[check_antennas -report_file $build_dir/reports/5_global_route_antennas.rpt] > 0} {
  repair_antennas
}

estimate_parasitics -global_routing
report_stage 5_global_route
report_corners 5_global_route
report_hold_buffers 5_global_route
write_db $build_dir/5_global_route.odb

# Detailed routing goes ahead only when timing is nearly met, since it takes most of the run.
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
if {$setup_slack < -$route_slack_floor || $hold_slack < -$route_slack_floor} {
  utl::error FLW 50 [format "slack after global route (setup %.1f ps, hold %.1f ps) is below -%.0f ps" \
    $setup_slack $hold_slack $route_slack_floor]
}

