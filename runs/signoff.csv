name,figure,value
nuc_engine,bench_cycles,40238
nuc_engine,bench_lanes,1
nuc_engine,bench_latency_max_cycles,2627
nuc_engine,bench_stripe_pixels_per_kcycle,994
nuc_engine,bench_workload_end_ns,37729
nuc_engine,bench_workload_start_ns,111
nuc_engine,cell_area_um2,8145.39
nuc_engine,core_area_um2,45873.8
nuc_engine,die_area_um2,47743.3
nuc_engine,excepted_endpoints,2492
nuc_engine,exceptions,9
nuc_engine,hold_slack_ns,0.005118
nuc_engine,max_delays_ns,11.505
nuc_engine,period_ns,0.943
nuc_engine,power_mw,92.5835
nuc_engine,setup_slack_ns,0.021329
nuc_engine,stripe_pixels_per_kcycle_per_lane,994
nuc_engine,synth_cells,61991
nuc_engine,timed_endpoints,30609
nuc_engine,wire_length_um,383287
