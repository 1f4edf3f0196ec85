set ::clock_tree_built 1
open_block $build_dir/5_route.odb
set_propagated_clock [all_clocks]

# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# parasitics
# The platform has one set of extraction rules, so both corners read the same values.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $corners {
  write_spef $build_dir/6_final_$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final_$corner.spef
}
reread_constraints 0

report_stage 6_final
report_corners 6_final
report_clock_arrivals 6_final
report_hold_buffers 6_final
report_clock_latency -include_internal_latency > $build_dir/reports/6_final_latency.rpt
report_clock_skew > $build_dir/reports/6_final_skew.rpt
report_design_area
