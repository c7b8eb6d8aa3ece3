name,figure,value
ctx_bank,bench_contexts_per_kcycle,1054
ctx_bank,bench_cycles,4555
ctx_bank,bench_hit_latency_cycles,10
ctx_bank,bench_workload_end_ns,4987
ctx_bank,bench_workload_start_ns,1652
ctx_bank,cell_area_um2,3981.17
ctx_bank,core_area_um2,17232.6
ctx_bank,die_area_um2,17819.5
ctx_bank,excepted_endpoints,0
ctx_bank,exceptions,4
ctx_bank,hold_slack_ns,0.005421
ctx_bank,period_ns,1.111
ctx_bank,power_mw,33.3905
ctx_bank,setup_slack_ns,0.000738
ctx_bank,synth_cells,22136
ctx_bank,timed_endpoints,20968
ctx_bank,wire_length_um,228789
ctx_bank-b0,bench_contexts_per_kcycle,1054
ctx_bank-b0,bench_cycles,4555
ctx_bank-b0,bench_hit_latency_cycles,10
ctx_bank-b0,bench_workload_end_ns,4987
ctx_bank-b0,bench_workload_start_ns,1652
ctx_bank-b0,cell_area_um2,3983.9
ctx_bank-b0,core_area_um2,17232.6
ctx_bank-b0,die_area_um2,17819.5
ctx_bank-b0,excepted_endpoints,0
ctx_bank-b0,exceptions,4
ctx_bank-b0,hold_slack_ns,0.005299
ctx_bank-b0,period_ns,1.0695
ctx_bank-b0,power_mw,34.1426
ctx_bank-b0,setup_slack_ns,0.010854
ctx_bank-b0,synth_cells,22136
ctx_bank-b0,timed_endpoints,20968
ctx_bank-b0,wire_length_um,228805
ctx_cache,bench_contexts_per_kcycle,1054
ctx_cache,bench_cycles,4555
ctx_cache,bench_hit_latency_cycles,10
ctx_cache,bench_workload_end_ns,4987
ctx_cache,bench_workload_start_ns,1652
ctx_cache,cell_area_um2,11496.4
ctx_cache,core_area_um2,248742
ctx_cache,die_area_um2,258388
ctx_cache,excepted_endpoints,348
ctx_cache,exceptions,28
ctx_cache,hold_slack_ns,0.006558
ctx_cache,max_delays_ns,1
ctx_cache,period_ns,1.111
ctx_cache,power_mw,291.967
ctx_cache,setup_slack_ns,0.005396
ctx_cache,synth_cells,47265
ctx_cache,timed_endpoints,67794
ctx_cache,wire_length_um,1.87718e+06
ctx_cache-b0,bench_contexts_per_kcycle,1033
ctx_cache-b0,bench_cycles,4542
ctx_cache-b0,bench_hit_latency_cycles,10
ctx_cache-b0,bench_workload_end_ns,4987
ctx_cache-b0,bench_workload_start_ns,1652
ctx_cache-b0,cell_area_um2,11513.8
ctx_cache-b0,core_area_um2,248742
ctx_cache-b0,die_area_um2,258388
ctx_cache-b0,excepted_endpoints,348
ctx_cache-b0,exceptions,28
ctx_cache-b0,hold_slack_ns,0.008092
ctx_cache-b0,max_delays_ns,1
ctx_cache-b0,period_ns,1.0695
ctx_cache-b0,power_mw,299.044
ctx_cache-b0,setup_slack_ns,0.010167
ctx_cache-b0,synth_cells,46930
ctx_cache-b0,timed_endpoints,67780
ctx_cache-b0,wire_length_um,1.86627e+06
