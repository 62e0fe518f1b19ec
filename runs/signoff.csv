name,figure,value
tge,bench_gather_bytes_per_cycle,32
tge,bench_gather_request_bytes_per_cycle,32
tge,bench_read_bytes_per_cycle,128
tge,bench_read_latency_cycles,4
tge,bench_workload_end_ns,41697.6
tge,bench_workload_start_ns,14508.5
tge,cell_area_um2,6878.41
tge,core_area_um2,38745.1
tge,die_area_um2,39612.4
tge,excepted_endpoints,3330
tge,exceptions,26
tge,hold_slack_ns,0.009592
tge,max_delays_ns,56
tge,period_ns,1
tge,power_mw,84.6338
tge,setup_slack_ns,0.017995
tge,synth_cells,40440
tge,timed_endpoints,35238
tge,wire_length_um,511271
