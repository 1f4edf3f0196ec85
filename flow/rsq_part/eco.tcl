source flow/rsq_part/setup.tcl
set corners {ss ff}
source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/eco.tcl

set ::clock_tree_built 1
open_block $build_dir/6_final.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# routed parasitics
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final_$corner.spef
}
report_corners 7_eco_start
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/7_eco_start_electrical.rpt
report_clock_pin_slew $build_dir/reports/7_eco_start_clock_slew.rpt

remove_fillers
check_placement
set start [layout_state]
global_route -start_incremental

# gated clock leaves
# Some leaf buffers of the gated trees were legalized tens of microns from their registers,
# and the wire alone gives 100 ps of slew. Signoff holds clock pins to 60 ps at the typical
# corner, where these wires are nearly as slow as at the slow one, so the far registers are
# found on the extracted slews at the slow corner with some margin.
buffer_far_clock_sinks 45.0 12.0 BUFx8_ASAP7_75t_L

# head outputs
# The head registers sit at the far end of a long branch and launch about 40 ps after the
# mean clock arrival, which the output budget of the release loop doesn't leave. They get
# a buffer of their own, fed from three levels higher in the tree.
set head_registers [get_fanin -to [get_ports {head_valid[*] head_version[*]}] -startpoints_only -only_cells]
set head_clock_pins {}
foreach cell $head_registers {
  lappend head_clock_pins [get_pins [get_full_name $cell]/CLK]
}
set tap [get_nets -of_objects [lindex $head_clock_pins 0]]
foreach level {1 2 3} {
  set driver [get_pins -of_objects $tap -filter "direction==output"]
  set tap [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]]
}
utl::info FLW 70 "[llength $head_clock_pins] head registers clocked from [get_full_name $tap]"
foreach pin $head_clock_pins {
  disconnect_pin [get_nets -of_objects $pin] $pin
  connect_pin $tap $pin
}
drive_pins $tap $head_clock_pins BUFx12_ASAP7_75t_L eco_head_clock_buffer

# The resizer can't build trees from the stored global routes (RSZ-0074, a route that misses
# a pin), so the repairs run on placement parasitics. Those read setup 7 ps better than
# extraction here, which the setup margin allows for. Hold binds at the fast corner, where
# the two agree.
estimate_parasitics -placement
set setup_margin 20.0
set hold_margin 10.0

# slew
# The flow leaves scan_en free so that shift paths are repaired as well.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 10
report_checks -to [get_ports {head_valid[*] head_version[*]}] -path_delay max -format end -group_path_count 40
report_clock_pin_slew $build_dir/reports/7_eco_buffered_clock_slew.rpt

# setup and hold
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $hold_margin -max_passes 20 -verbose
report_corners 7_eco_placed

legalize_changed_cells $start
destroy_changed_wires $start
global_route -end_incremental -congestion_report_file $build_dir/reports/7_eco_congestion.rpt

# detailed route
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $build_dir/reports/7_eco_drc.rpt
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
set_case_analysis 0 [get_ports scan_en]
report_stage 7_eco
report_corners 7_eco
report_clock_pin_slew $build_dir/reports/7_eco_clock_slew.rpt
report_clock_latency -include_internal_latency > $build_dir/reports/7_eco_latency.rpt
report_design_area
