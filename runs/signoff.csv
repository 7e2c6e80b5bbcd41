name,figure,value
uopc,bench_hit_latency_cycles,3
uopc,bench_idle_from_ns,95
uopc,bench_idle_to_ns,3699
uopc,bench_mbist_cycles,1295
uopc,bench_revalidation_cycles,69
uopc,bench_uops_per_100_cycles,600
uopc,bench_workload_from_ns,219
uopc,bench_workload_to_ns,1119
uopc,cell_area_um2,10316.2
uopc,core_area_um2,80546
uopc,die_area_um2,83086.9
uopc,die_aspect,1.6
uopc,excepted_endpoints,18742
uopc,exceptions,24
uopc,hold_slack_ns,0.019137
uopc,max_delays_ns,10.901
uopc,multicycles,7
uopc,period_ns,0.901
uopc,power_mw,276.218
uopc,setup_slack_ns,0.043266
uopc,synth_cells,48898
uopc,timed_endpoints,92881
uopc,wire_length_um,1.74123e+06
uopc_eco,bench_hit_latency_cycles,3
uopc_eco,bench_idle_from_ns,95
uopc_eco,bench_idle_to_ns,3699
uopc_eco,bench_mbist_cycles,1295
uopc_eco,bench_revalidation_cycles,69
uopc_eco,bench_uops_per_100_cycles,600
uopc_eco,bench_workload_from_ns,219
uopc_eco,bench_workload_to_ns,1119
uopc_eco,cell_area_um2,10386.7
uopc_eco,core_area_um2,80546
uopc_eco,die_area_um2,83086.9
uopc_eco,die_aspect,1.6
uopc_eco,excepted_endpoints,18988
uopc_eco,exceptions,28
uopc_eco,hold_slack_ns,0.010663
uopc_eco,max_delays_ns,10.901
uopc_eco,multicycles,7
uopc_eco,period_ns,0.901
uopc_eco,power_mw,276.405
uopc_eco,setup_slack_ns,0.013602
uopc_eco,synth_cells,48602
uopc_eco,timed_endpoints,93187
uopc_eco,wire_length_um,1.75839e+06
