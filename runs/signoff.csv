name,figure,value
pusch,bench_da_pass_end_ns,234989
pusch,bench_da_pass_start_ns,118558
pusch,bench_da_sweep_end_ns,125948
pusch,bench_da_sweep_start_ns,118558
pusch,bench_pass_cycles,14307
pusch,bench_status_latency_cycles,40072
pusch,cell_area_um2,1.35871e+06
pusch,core_area_um2,4.36513e+06
pusch,die_area_um2,4.50077e+06
pusch,excepted_endpoints,2552
pusch,exceptions,14
pusch,hold_slack_ns,-0.065442
pusch,max_delays_ns,48.138
pusch,period_ns,8.138
pusch,power_mw,98.4683
pusch,setup_slack_ns,-1.61214
pusch,synth_cells,125974
pusch,timed_endpoints,43102
pusch,wire_length_um,4.8218e+06
