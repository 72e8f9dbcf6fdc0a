name,figure,value
ec_cluster,bench_burst_cycles,2048
ec_cluster,bench_latency_cycles,8
ec_cluster,cell_area_um2,1315.38
ec_cluster,core_area_um2,60049.5
ec_cluster,die_area_um2,61112.8
ec_cluster,excepted_endpoints,740
ec_cluster,exceptions,23
ec_cluster,hold_slack_ns,0.003312
ec_cluster,max_delays_ns,1
ec_cluster,period_ns,10
ec_cluster,power_mw,112.215
ec_cluster,setup_slack_ns,0.064877
ec_cluster,synth_cells,7818
ec_cluster,timed_endpoints,10109
ec_cluster,wire_length_um,101901
ec_partition,bench_burst_cycles,2048
ec_partition,bench_latency_cycles,8
ec_partition,cell_area_um2,3507.45
ec_partition,core_area_um2,9446.44
ec_partition,die_area_um2,9874.28
ec_partition,excepted_endpoints,4070
ec_partition,exceptions,14
ec_partition,hold_slack_ns,0.004518
ec_partition,max_delays_ns,1
ec_partition,period_ns,10
ec_partition,power_mw,26.6296
ec_partition,setup_slack_ns,0.018191
ec_partition,synth_cells,25369
ec_partition,timed_endpoints,19906
ec_partition,wire_length_um,121475
