name,figure,value
lq_bank,bench_cycles,5244
lq_bank,bench_dispatched_loads_per_cycle,1.934
lq_bank,bench_mbist_cycles,23201
lq_bank,bench_searches_per_cycle,3
lq_bank,bench_violation_latency_cycles,8
lq_bank,bench_workload_end_ns,5846
lq_bank,bench_workload_start_ns,846
lq_bank,cell_area_um2,3871.3
lq_bank,core_area_um2,7014.73
lq_bank,die_area_um2,7390.5
lq_bank,excepted_endpoints,18
lq_bank,exceptions,4
lq_bank,hold_slack_ns,0.002565
lq_bank,period_ns,1.25
lq_bank,power_mw,12.8934
lq_bank,setup_slack_ns,0
lq_bank,synth_cells,29297
lq_bank,timed_endpoints,30185
lq_bank,wire_length_um,219234
mangalore_lq,bench_cycles,5244
mangalore_lq,bench_dispatched_loads_per_cycle,1.934
mangalore_lq,bench_mbist_cycles,23201
mangalore_lq,bench_searches_per_cycle,3
mangalore_lq,bench_violation_latency_cycles,8
mangalore_lq,bench_workload_end_ns,5846
mangalore_lq,bench_workload_start_ns,846
mangalore_lq,cell_area_um2,2343.68
mangalore_lq,core_area_um2,58792.5
mangalore_lq,die_area_um2,59937.6
mangalore_lq,excepted_endpoints,1980
mangalore_lq,exceptions,18
mangalore_lq,hold_slack_ns,0.008472
mangalore_lq,max_delays_ns,1.25
mangalore_lq,period_ns,1.25
mangalore_lq,power_mw,64.4237
mangalore_lq,setup_slack_ns,0.035826
mangalore_lq,synth_cells,12918
mangalore_lq,timed_endpoints,27202
mangalore_lq,wire_length_um,277469
