source flow/lib/hold.tcl
source flow/lib/eco.tcl

# Port budgets count from the mean clock arrival, so the constraints are read again once the
# tree exists and every budget then refers to a register near that mean.
set ::clock_tree_built 1
read_constraints $sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock edits on the estimated tree
split_far_clock_sinks $clock_sink_reach BUFx4_ASAP7_75t_L
estimate_parasitics -placement
reread_constraints
apply_flow_margins
report_clock_latency -include_internal_latency > $build_dir/reports/4_cts_latency.rpt
report_clock_skew > $build_dir/reports/4_cts_skew.rpt

# Hold is repaired at both corners with whole-drive buffers, since no delay cell is approved.
# The margin covers the few picoseconds that flat timing of both levels takes off.
detailed_placement
# The routed scan-enable nets came out 15% slower than their estimate, so slew is repaired
# with a margin of 20%.
repair_design -slew_margin 20 -cap_margin 10
# Hold repair at both corners needs about a quarter of the cells again as buffers.
repair_timing -max_buffer_percent 40 -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100 -max_passes 10 -verbose
mend_hold $hold_margin placement
if {[info exists scan_hop_margin]} {
  mend_hold $scan_hop_margin placement 8 scan_hop_between_leaves
}
# the hold buffers drive new wires, whose slew is repaired before legalization
repair_design -slew_margin 20 -cap_margin 10

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
global_connect
check_supplies

estimate_parasitics -placement
report_stage 4_cts
report_corners 4_cts
report_clock_arrivals 4_cts
report_hold_buffers 4_cts
write_db $build_dir/4_cts.odb
