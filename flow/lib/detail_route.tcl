# detailed route
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $build_dir/reports/5_route_drc.rpt
check_antennas -report_file $build_dir/reports/5_route_antennas.rpt

# fill
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_supplies

write_db $build_dir/5_route.odb
