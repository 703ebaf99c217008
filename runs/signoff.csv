name,figure,value
pusch,bench_da_pass_end_ns,235005
pusch,bench_da_pass_start_ns,118567
pusch,bench_da_sweep_end_ns,125956
pusch,bench_da_sweep_start_ns,118567
pusch,bench_pass_cycles,14308
pusch,bench_status_latency_cycles,40075
pusch,cell_area_um2,1.37744e+06
pusch,core_area_um2,4.41241e+06
pusch,die_area_um2,4.5488e+06
pusch,excepted_endpoints,2606
pusch,exceptions,14
pusch,hold_slack_ns,-0.036199
pusch,max_delays_ns,48.138
pusch,period_ns,8.138
pusch,power_mw,99.8147
pusch,setup_slack_ns,0.043149
pusch,synth_cells,129682
pusch,timed_endpoints,44304
pusch,wire_length_um,4.7788e+06
