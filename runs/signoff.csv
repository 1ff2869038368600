name,figure,value
lart,bench_alb_hit_latency,7
lart,bench_alb_hits_per_cycle,1
lart,bench_cycles,5971
lart,bench_slow_result_wait,9
lart,bench_ualb_hit_latency,4
lart,bench_ualb_hits_per_cycle,2
lart,cell_area_um2,8833.06
lart,core_area_um2,20187.2
lart,die_area_um2,21960.6
lart,excepted_endpoints,6362
lart,exceptions,18
lart,hold_slack_ns,0.0064
lart,max_delays_ns,18.75
lart,period_ns,1.25
lart,power_mw,54.5516
lart,setup_slack_ns,0.030667
lart,synth_cells,51593
lart,timed_endpoints,43546
lart,wire_length_um,475861
