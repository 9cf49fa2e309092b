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
