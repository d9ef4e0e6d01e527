name,figure,value
oei,bench_dd_cycles_per_charge,37.32
oei,bench_lanes,3
oei,bench_workload_end_ns,184745
oei,bench_workload_start_ns,108362
oei,cell_area_um2,16930.9
oei,core_area_um2,50519.7
oei,dd_lane_cycles_per_charge,111.96
oei,die_area_um2,52480.4
oei,excepted_endpoints,3570
oei,exceptions,12
oei,hold_slack_ns,-0.027773
oei,max_delays_ns,1.0666
oei,period_ns,1.0666
oei,power_mw,82.1981
oei,setup_slack_ns,-0.130471
oei,synth_cells,128735
oei,timed_endpoints,67140
oei,wire_length_um,1.03622e+06
