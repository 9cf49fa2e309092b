name,figure,value
mdet,bench_cycles_per_vector,48
mdet,bench_interval_size1,108
mdet,bench_interval_size12,48
mdet,bench_interval_size4,48
mdet,bench_interval_size6,48
mdet,bench_lanes,2
mdet,bench_steady_from_ns,1483.2
mdet,bench_steady_to_ns,4022.2
mdet,cell_area_um2,17302.5
mdet,core_area_um2,42319.4
mdet,die_area_um2,44152
mdet,excepted_endpoints,1914
mdet,exceptions,10
mdet,hold_slack_ns,0.006623
mdet,max_delays_ns,11.0173
mdet,mvectors_per_s,20.4801
mdet,period_ns,1.01725
mdet,power_mw,57.8437
mdet,setup_slack_ns,0.056746
mdet,synth_cells,92771
mdet,timed_endpoints,104514
mdet,vector_interval_x_lanes,96
mdet,wire_length_um,708160
mdet3,bench_cycles_per_vector,32
mdet3,bench_interval_size1,108
mdet3,bench_interval_size12,32
mdet3,bench_interval_size4,35
mdet3,bench_interval_size6,32
mdet3,bench_lanes,3
mdet3,bench_steady_from_ns,1092.5
mdet3,bench_steady_to_ns,2850.3
mdet3,cell_area_um2,25066
mdet3,core_area_um2,61700.9
mdet3,die_area_um2,63910
mdet3,excepted_endpoints,2384
mdet3,exceptions,10
mdet3,hold_slack_ns,0.008377
mdet3,max_delays_ns,11.0173
mdet3,mvectors_per_s,30.7201
mdet3,period_ns,1.01725
mdet3,power_mw,84.4923
mdet3,setup_slack_ns,0.047412
mdet3,synth_cells,133808
mdet3,timed_endpoints,151354
mdet3,vector_interval_x_lanes,96
mdet3,wire_length_um,1.03955e+06
