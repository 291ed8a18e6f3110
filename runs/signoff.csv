name,figure,value
donghae_seq,bench_idle_end_ns,74070.8
donghae_seq,bench_idle_start_ns,61211.3
donghae_seq,bench_refill_max_cycles,6
donghae_seq,bench_vector_rate_pct,100
donghae_seq,bench_workload_end_ns,60446.7
donghae_seq,bench_workload_start_ns,23891.3
donghae_seq,cell_area_um2,314577
donghae_seq,core_area_um2,1.0114e+07
donghae_seq,die_area_um2,1.01974e+07
donghae_seq,excepted_endpoints,1296
donghae_seq,exceptions,17
donghae_seq,hold_slack_ns,0.069617
donghae_seq,max_delays_ns,48.574
donghae_seq,period_ns,8.574
donghae_seq,power_mw,172.83
donghae_seq,setup_slack_ns,0.022403
donghae_seq,synth_cells,6761
donghae_seq,timed_endpoints,19584
donghae_seq,wire_length_um,3.49095e+06
seq_site,bench_idle_end_ns,74070.8
seq_site,bench_idle_start_ns,61211.3
seq_site,bench_refill_max_cycles,6
seq_site,bench_vector_rate_pct,100
seq_site,bench_workload_end_ns,60446.7
seq_site,bench_workload_start_ns,23891.3
seq_site,cell_area_um2,602943
seq_site,core_area_um2,1.6919e+06
seq_site,die_area_um2,1.72234e+06
seq_site,excepted_endpoints,0
seq_site,exceptions,4
seq_site,hold_slack_ns,0.04718
seq_site,period_ns,8.574
seq_site,power_mw,31.592
seq_site,setup_slack_ns,0.080815
seq_site,synth_cells,20884
seq_site,timed_endpoints,31947
seq_site,wire_length_um,2.03611e+06
