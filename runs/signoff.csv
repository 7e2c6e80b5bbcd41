name,figure,value
uopc,bench_hit_latency_cycles,3
uopc,bench_idle_from_ns,95
uopc,bench_idle_to_ns,3699
uopc,bench_mbist_cycles,1295
uopc,bench_revalidation_cycles,69
uopc,bench_uops_per_100_cycles,600
uopc,bench_workload_from_ns,219
uopc,bench_workload_to_ns,1119
uopc,cell_area_um2,10430.6
uopc,core_area_um2,80546
uopc,die_area_um2,83086.9
uopc,die_aspect,1.6
uopc,excepted_endpoints,18984
uopc,exceptions,28
uopc,hold_slack_ns,0.005883
uopc,max_delays_ns,10.901
uopc,multicycles,7
uopc,period_ns,0.901
uopc,power_mw,277.193
uopc,setup_slack_ns,0.030645
uopc,synth_cells,46666
uopc,timed_endpoints,93185
uopc,wire_length_um,1.74304e+06
