name,figure,value
rsq,bench_cells_out_per_cycle,2
rsq,bench_data_change_cycles,13
rsq,bench_dropped_cells,0
rsq,bench_marker_latency_cycles,13
rsq,cell_area_um2,5273.57
rsq,core_area_um2,95900.6
rsq,die_area_um2,97489.1
rsq,excepted_endpoints,8
rsq,exceptions,8
rsq,hold_slack_ns,0.011964
rsq,max_delays_ns,8.528
rsq,period_ns,1.176
rsq,power_mw,212.669
rsq,setup_slack_ns,0.094715
rsq,synth_cells,22364
rsq,timed_endpoints,31834
rsq,wire_length_um,521919
rsq_part,bench_cells_out_per_cycle,2
rsq_part,bench_data_change_cycles,13
rsq_part,bench_dropped_cells,0
rsq_part,bench_marker_latency_cycles,13
rsq_part,cell_area_um2,5046.59
rsq_part,core_area_um2,15541.7
rsq_part,die_area_um2,16096.3
rsq_part,excepted_endpoints,0
rsq_part,exceptions,2
rsq_part,hold_slack_ns,0.011968
rsq_part,period_ns,1.176
rsq_part,power_mw,38.6293
rsq_part,setup_slack_ns,0.013935
rsq_part,synth_cells,25335
rsq_part,timed_endpoints,27802
rsq_part,wire_length_um,359134
