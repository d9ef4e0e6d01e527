name,figure,value
oei,bench_dd_cycles_per_charge,37.32
oei,bench_lanes,3
oei,bench_workload_end_ns,184745
oei,bench_workload_start_ns,108362
oei,cell_area_um2,17147.6
oei,core_area_um2,48007
oei,dd_lane_cycles_per_charge,111.96
oei,die_area_um2,49918.7
oei,excepted_endpoints,3926
oei,exceptions,12
oei,hold_slack_ns,0.011983
oei,max_delays_ns,1.0666
oei,period_ns,1.0666
oei,power_mw,123.505
oei,setup_slack_ns,0.013358
oei,synth_cells,127819
oei,timed_endpoints,67470
oei,wire_length_um,918685
