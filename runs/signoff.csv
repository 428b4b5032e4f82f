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
nuc_engine-step_limit,bench_cycles,40244
nuc_engine-step_limit,bench_lanes,1
nuc_engine-step_limit,bench_latency_max_cycles,2627
nuc_engine-step_limit,bench_stripe_pixels_per_kcycle,994
nuc_engine-step_limit,bench_workload_end_ns,37735
nuc_engine-step_limit,bench_workload_start_ns,116
nuc_engine-step_limit,cell_area_um2,8218.73
nuc_engine-step_limit,core_area_um2,45873.8
nuc_engine-step_limit,die_area_um2,47743.3
nuc_engine-step_limit,excepted_endpoints,2582
nuc_engine-step_limit,exceptions,9
nuc_engine-step_limit,hold_slack_ns,0.005697
nuc_engine-step_limit,max_delays_ns,11.505
nuc_engine-step_limit,period_ns,0.943
nuc_engine-step_limit,power_mw,92.6751
nuc_engine-step_limit,setup_slack_ns,0.019833
nuc_engine-step_limit,stripe_pixels_per_kcycle_per_lane,994
nuc_engine-step_limit,synth_cells,62845
nuc_engine-step_limit,timed_endpoints,30789
nuc_engine-step_limit,wire_length_um,396523
