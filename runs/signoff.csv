name,figure,value
lart,bench_alb_hit_latency,7
lart,bench_alb_hits_per_cycle,1
lart,bench_cycles,5971
lart,bench_slow_result_wait,9
lart,bench_ualb_hit_latency,4
lart,bench_ualb_hits_per_cycle,2
lart,cell_area_um2,8783.25
lart,core_area_um2,20263.3
lart,die_area_um2,22039.9
lart,excepted_endpoints,184
lart,exceptions,16
lart,hold_slack_ns,-0.073799
lart,max_delays_ns,11.25
lart,period_ns,1.25
lart,power_mw,54.6972
lart,setup_slack_ns,-2.19581
lart,synth_cells,52093
lart,timed_endpoints,43514
lart,wire_length_um,552434
