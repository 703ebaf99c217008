name,figure,value
pusch,bench_da_pass_end_ns,235005
pusch,bench_da_pass_start_ns,118567
pusch,bench_da_sweep_end_ns,125956
pusch,bench_da_sweep_start_ns,118567
pusch,bench_pass_cycles,14308
pusch,bench_status_latency_cycles,40075
pusch,cell_area_um2,1.38111e+06
pusch,core_area_um2,4.41241e+06
pusch,die_area_um2,4.5488e+06
pusch,excepted_endpoints,2618
pusch,exceptions,14
pusch,hold_slack_ns,-0.368226
pusch,max_delays_ns,48.138
pusch,period_ns,8.138
pusch,power_mw,101.224
pusch,setup_slack_ns,-0.732129
pusch,synth_cells,129664
pusch,timed_endpoints,44230
pusch,wire_length_um,4.73278e+06
