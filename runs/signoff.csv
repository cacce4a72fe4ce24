name,figure,value
rtr_port,bench_cycles,2543
rtr_port,bench_latency_cycles,6
rtr_port,bench_throughput_gbps,1280
rtr_port,bench_window_end_ns,2240
rtr_port,bench_window_start_ns,240
rtr_port,cell_area_um2,4070.55
rtr_port,core_area_um2,7889.88
rtr_port,die_area_um2,8211.46
rtr_port,excepted_endpoints,0
rtr_port,exceptions,1
rtr_port,hold_slack_ns,0.01339
rtr_port,period_ns,1
rtr_port,power_mw,25.7015
rtr_port,setup_slack_ns,0.015404
rtr_port,synth_cells,19703
rtr_port,timed_endpoints,23378
rtr_port,wire_length_um,249001
