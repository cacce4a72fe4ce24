name,figure,value
felis_rtr,bench_cycles,2555
felis_rtr,bench_latency_cycles,6
felis_rtr,bench_long_count_flits,1.05268e+06
felis_rtr,bench_throughput_gbps,1408.1
felis_rtr,bench_window_end_ns,2040.2
felis_rtr,bench_window_start_ns,220.2
felis_rtr,cell_area_um2,4531.43
felis_rtr,core_area_um2,43057.1
felis_rtr,die_area_um2,43273.4
felis_rtr,excepted_endpoints,284
felis_rtr,exceptions,5
felis_rtr,hold_slack_ns,0.003141
felis_rtr,max_delays_ns,10.909
felis_rtr,period_ns,0.909
felis_rtr,power_mw,113.582
felis_rtr,setup_slack_ns,0.034911
felis_rtr,synth_cells,20436
felis_rtr,timed_endpoints,33442
felis_rtr,wire_length_um,337395
felis_rtr_eco2,bench_cycles,2555
felis_rtr_eco2,bench_latency_cycles,6
felis_rtr_eco2,bench_long_count_flits,1.05268e+06
felis_rtr_eco2,bench_throughput_gbps,1408.1
felis_rtr_eco2,bench_window_end_ns,2040.2
felis_rtr_eco2,bench_window_start_ns,220.2
felis_rtr_eco2,cell_area_um2,4514.97
felis_rtr_eco2,core_area_um2,43057.1
felis_rtr_eco2,die_area_um2,43273.4
felis_rtr_eco2,excepted_endpoints,284
felis_rtr_eco2,exceptions,5
felis_rtr_eco2,hold_slack_ns,0.002811
felis_rtr_eco2,max_delays_ns,10.909
felis_rtr_eco2,period_ns,0.909
felis_rtr_eco2,power_mw,113.899
felis_rtr_eco2,setup_slack_ns,0.018023
felis_rtr_eco2,synth_cells,20479
felis_rtr_eco2,timed_endpoints,33432
felis_rtr_eco2,wire_length_um,344177
rtr_port,bench_cycles,2555
rtr_port,bench_latency_cycles,6
rtr_port,bench_long_count_flits,1.05268e+06
rtr_port,bench_throughput_gbps,1408.1
rtr_port,bench_window_end_ns,2040.2
rtr_port,bench_window_start_ns,220.2
rtr_port,cell_area_um2,3569.05
rtr_port,core_area_um2,7889.88
rtr_port,die_area_um2,8211.46
rtr_port,excepted_endpoints,0
rtr_port,exceptions,1
rtr_port,hold_slack_ns,0.002512
rtr_port,period_ns,0.909
rtr_port,power_mw,21.9862
rtr_port,setup_slack_ns,0.035131
rtr_port,synth_cells,17000
rtr_port,timed_endpoints,23514
rtr_port,wire_length_um,232517
