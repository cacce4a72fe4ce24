name,figure,value
felis_rtr,bench_cycles,2543
felis_rtr,bench_latency_cycles,6
felis_rtr,bench_long_count_flits,1.05268e+06
felis_rtr,bench_throughput_gbps,1280
felis_rtr,bench_window_end_ns,2240
felis_rtr,bench_window_start_ns,240
felis_rtr,cell_area_um2,4393.48
felis_rtr,core_area_um2,43057.1
felis_rtr,die_area_um2,43273.4
felis_rtr,excepted_endpoints,284
felis_rtr,exceptions,5
felis_rtr,hold_slack_ns,0.000814
felis_rtr,max_delays_ns,11
felis_rtr,period_ns,1
felis_rtr,power_mw,105.856
felis_rtr,setup_slack_ns,0.06536
felis_rtr,synth_cells,20864
felis_rtr,timed_endpoints,33430
felis_rtr,wire_length_um,327405
rtr_port,bench_cycles,2543
rtr_port,bench_latency_cycles,6
rtr_port,bench_long_count_flits,1.05268e+06
rtr_port,bench_throughput_gbps,1280
rtr_port,bench_window_end_ns,2240
rtr_port,bench_window_start_ns,240
rtr_port,cell_area_um2,3519.7
rtr_port,core_area_um2,7889.88
rtr_port,die_area_um2,8211.46
rtr_port,excepted_endpoints,0
rtr_port,exceptions,1
rtr_port,hold_slack_ns,0.00071
rtr_port,period_ns,1
rtr_port,power_mw,20.6078
rtr_port,setup_slack_ns,0.032202
rtr_port,synth_cells,16866
rtr_port,timed_endpoints,23514
rtr_port,wire_length_um,219929
