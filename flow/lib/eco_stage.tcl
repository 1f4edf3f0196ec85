set ::clock_tree_built 1
open_block $build_dir/6_final.odb
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_rc_layer

# routed parasitics
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final_$corner.spef
}
reread_constraints
report_corners 7_eco_start
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/7_eco_start_electrical.rpt
report_clock_pin_slew $build_dir/reports/7_eco_start_clock_slew.rpt

remove_fillers
check_placement
set start [layout_state]
global_route -start_incremental

# clock leaves
# A leaf buffer far from some of its registers gives them 100 ps of slew from the wire
# alone. Signoff holds clock pins to 60 ps at the typical
# corner, where these wires are nearly as slow as at the slow one, so the far registers are
# found on the extracted slews at the slow corner with some margin.
if {$eco_clock_sinks} {
  buffer_far_clock_sinks 45.0 12.0 BUFx8_ASAP7_75t_L
}

# port registers
# Signoff holds port registers within 5% of the period of the mean clock arrival. The
# registers more than 45 ps late at SS, on extracted wires, get a clock buffer of their own.
if {$eco_port_registers} {
  early_port_registers 45.0 ss
}

# slew
# Nets over the slew limit less a margin on the extracted wires get a buffer halfway along.
mend_slew $eco_slew_limit BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_L

# hold
# Hold is mended on the extracted parasitics, one buffer at a time at each endpoint, at both
# corners.
mend_hold $eco_hold_margin extracted
report_corners 7_eco_hold

# setup
# With the incremental global route open, the resizer times on the extracted parasitics, and
# new nets count as ideal. Setup repair on placement parasitics, used before, saw the head
# report's outputs meet with 15 ps to spare where the extraction gave -7 ps; repair_design
# there put 380 buffers into 190 nets that only the estimate put over the slew limit, and
# 6,092 nets were routed again.
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes 10 -skip_buffer_removal
report_clock_pin_slew $build_dir/reports/7_eco_buffered_clock_slew.rpt
report_corners 7_eco_placed

legalize_changed_cells $start
set changed_nets [destroy_changed_wires $start]
global_route -end_incremental -congestion_report_file $build_dir/reports/7_eco_congestion.rpt

# detailed route of the changed nets, every other wire kept
route_changed_nets $build_dir/reports/7_eco_drc.rpt $changed_nets $eco_route_scope
check_route $build_dir/reports/7_eco_drc.rpt
check_antennas -report_file $build_dir/reports/7_eco_antennas.rpt

# fill
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_supplies

# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $build_dir/7_eco.odb
write_def $build_dir/7_eco.def
write_verilog $build_dir/7_eco.v

# parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $corners {
  write_spef $build_dir/7_eco_$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $build_dir/7_eco_$corner.spef
}
reread_constraints 0
report_stage 7_eco
report_corners 7_eco
report_clock_arrivals 7_eco
report_hold_buffers 7_eco
report_clock_pin_slew $build_dir/reports/7_eco_clock_slew.rpt
report_clock_latency -include_internal_latency > $build_dir/reports/7_eco_latency.rpt
report_design_area
