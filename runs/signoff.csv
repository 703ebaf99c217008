name,figure,value
pusch,bench_da_pass_end_ns,235021
pusch,bench_da_pass_start_ns,118575
pusch,bench_da_sweep_end_ns,125964
pusch,bench_da_sweep_start_ns,118575
pusch,bench_pass_cycles,14309
pusch,bench_status_latency_cycles,40078
pusch,cell_area_um2,1.40629e+06
pusch,core_area_um2,4.41241e+06
pusch,die_area_um2,4.5488e+06
pusch,excepted_endpoints,2624
pusch,exceptions,14
pusch,hold_slack_ns,0.096818
pusch,max_delays_ns,48.138
pusch,period_ns,8.138
pusch,power_mw,98.4547
pusch,setup_slack_ns,0.214748
pusch,synth_cells,130071
pusch,timed_endpoints,44957
pusch,wire_length_um,4.82143e+06
pusch_eco,bench_capped_status_latency_cycles,12004
pusch_eco,bench_da_pass_end_ns,235021
pusch_eco,bench_da_pass_start_ns,118575
pusch_eco,bench_da_sweep_end_ns,125964
pusch_eco,bench_da_sweep_start_ns,118575
pusch_eco,bench_pass_cycles,14309
pusch_eco,bench_status_latency_cycles,40078
pusch_eco,cell_area_um2,1.38619e+06
pusch_eco,core_area_um2,4.41241e+06
pusch_eco,die_area_um2,4.5488e+06
pusch_eco,excepted_endpoints,2634
pusch_eco,exceptions,14
pusch_eco,hold_slack_ns,0.098214
pusch_eco,max_delays_ns,48.138
pusch_eco,period_ns,8.138
pusch_eco,power_mw,98.4477
pusch_eco,setup_slack_ns,0.240989
pusch_eco,synth_cells,129799
pusch_eco,timed_endpoints,44966
pusch_eco,wire_length_um,4.80486e+06
