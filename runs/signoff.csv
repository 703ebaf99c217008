name,figure,value
pusch,bench_da_pass_end_ns,235005
pusch,bench_da_pass_start_ns,118567
pusch,bench_da_sweep_end_ns,125956
pusch,bench_da_sweep_start_ns,118567
pusch,bench_pass_cycles,14308
pusch,bench_status_latency_cycles,40075
pusch,cell_area_um2,1.37122e+06
pusch,core_area_um2,4.41241e+06
pusch,die_area_um2,4.5488e+06
pusch,excepted_endpoints,2610
pusch,exceptions,14
pusch,hold_slack_ns,0.095072
pusch,max_delays_ns,48.138
pusch,period_ns,8.138
pusch,power_mw,99.1538
pusch,setup_slack_ns,0.05326
pusch,synth_cells,129682
pusch,timed_endpoints,44274
pusch,wire_length_um,4.83213e+06
pusch_eco,bench_capped_status_latency_cycles,12003
pusch_eco,bench_da_pass_end_ns,235005
pusch_eco,bench_da_pass_start_ns,118567
pusch_eco,bench_da_sweep_end_ns,125956
pusch_eco,bench_da_sweep_start_ns,118567
pusch_eco,bench_pass_cycles,14308
pusch_eco,bench_status_latency_cycles,40075
pusch_eco,cell_area_um2,1.37122e+06
pusch_eco,core_area_um2,4.41241e+06
pusch_eco,die_area_um2,4.5488e+06
pusch_eco,excepted_endpoints,2618
pusch_eco,exceptions,14
pusch_eco,hold_slack_ns,0.09462
pusch_eco,max_delays_ns,48.138
pusch_eco,period_ns,8.138
pusch_eco,power_mw,99.1546
pusch_eco,setup_slack_ns,0.054318
pusch_eco,synth_cells,129596
pusch_eco,timed_endpoints,44282
pusch_eco,wire_length_um,4.83365e+06
