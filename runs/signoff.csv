name,figure,value
ebr_bank,bench_cycles,13933
ebr_bank,bench_header_interval_milli,2000
ebr_bank,bench_idle_end_ns,16033
ebr_bank,bench_idle_start_ns,14033
ebr_bank,bench_pair_replica_interval_milli,1000
ebr_bank,bench_replica_interval_milli,1000
ebr_bank,bench_steady_end_ns,9269
ebr_bank,bench_steady_start_ns,6071
ebr_bank,bench_unicast_latency_max,15
ebr_bank,cell_area_um2,3433.78
ebr_bank,core_area_um2,17360.7
ebr_bank,die_area_um2,18517.8
ebr_bank,excepted_endpoints,0
ebr_bank,exceptions,1
ebr_bank,hold_slack_ns,0.008393
ebr_bank,period_ns,1
ebr_bank,power_mw,22.305
ebr_bank,setup_slack_ns,0.00598
ebr_bank,synth_cells,22595
ebr_bank,timed_endpoints,18481
ebr_bank,wire_length_um,225388
ebr_repl,bench_cycles,13930
ebr_repl,bench_header_interval_milli,2000
ebr_repl,bench_idle_end_ns,16030
ebr_repl,bench_idle_start_ns,14030
ebr_repl,bench_pair_replica_interval_milli,1000
ebr_repl,bench_replica_interval_milli,1000
ebr_repl,bench_steady_end_ns,9266
ebr_repl,bench_steady_start_ns,6068
ebr_repl,bench_unicast_latency_max,15
ebr_repl,cell_area_um2,883.271
ebr_repl,core_area_um2,7576.93
ebr_repl,die_area_um2,8398.08
ebr_repl,excepted_endpoints,0
ebr_repl,exceptions,1
ebr_repl,hold_slack_ns,0.004846
ebr_repl,period_ns,1
ebr_repl,power_mw,10.8601
ebr_repl,setup_slack_ns,0.175845
ebr_repl,synth_cells,5779
ebr_repl,timed_endpoints,6269
ebr_repl,wire_length_um,51103.8
