name,figure,value
lart,bench_alb_hit_latency,7
lart,bench_alb_hits_per_cycle,1
lart,bench_cycles,5971
lart,bench_slow_result_wait,9
lart,bench_ualb_hit_latency,4
lart,bench_ualb_hits_per_cycle,2
lart,cell_area_um2,8857.74
lart,core_area_um2,20187.2
lart,die_area_um2,21960.6
lart,excepted_endpoints,6368
lart,exceptions,18
lart,hold_slack_ns,0.008216
lart,max_delays_ns,18.75
lart,period_ns,1.25
lart,power_mw,54.517
lart,setup_slack_ns,0.053262
lart,synth_cells,51678
lart,timed_endpoints,43582
lart,wire_length_um,483192
lart_900,bench_alb_hit_latency,7
lart_900,bench_alb_hits_per_cycle,1
lart_900,bench_cycles,6154
lart_900,bench_slow_result_wait,9
lart_900,bench_ualb_hit_latency,4
lart_900,bench_ualb_hits_per_cycle,2
lart_900,cell_area_um2,8895.72
lart_900,core_area_um2,20187.2
lart_900,die_area_um2,21960.6
lart_900,excepted_endpoints,6398
lart_900,exceptions,18
lart_900,hold_slack_ns,0.008126
lart_900,max_delays_ns,18.611
lart_900,period_ns,1.111
lart_900,power_mw,62.2931
lart_900,setup_slack_ns,0.026397
lart_900,synth_cells,51722
lart_900,timed_endpoints,43844
lart_900,wire_length_um,495315
