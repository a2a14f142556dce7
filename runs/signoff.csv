name,figure,value
auklet_dir,bench_bist_cycles,2716
auklet_dir,bench_requests_per_cycle,1.802
auklet_dir,bench_uncontended_latency_cycles,6
auklet_dir,bench_workload_from_ns,1909
auklet_dir,bench_workload_to_ns,13572
auklet_dir,cell_area_um2,16395.5
auklet_dir,core_area_um2,84450.3
auklet_dir,die_area_um2,84625.9
auklet_dir,excepted_endpoints,16
auklet_dir,exceptions,10
auklet_dir,hold_slack_ns,0.007426
auklet_dir,max_delays_ns,0.4
auklet_dir,period_ns,0.8333
auklet_dir,power_mw,172.398
auklet_dir,setup_slack_ns,0
auklet_dir,synth_cells,89035
auklet_dir,timed_endpoints,137195
auklet_dir,wire_length_um,1.39707e+06
