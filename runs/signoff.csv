name,figure,value
sigatoka,bench_headers8_cycles_per_flit,10.024
sigatoka,bench_headers8_requests_per_cycle,0.798
sigatoka,bench_request_latency_cycles,8
sigatoka,bench_rx_cycles_per_flit,4
sigatoka,bench_tx_cycles_per_flit,4
sigatoka,bench_window_end_ns,2780
sigatoka,bench_window_start_ns,1580
sigatoka,cell_area_um2,8981.31
sigatoka,core_area_um2,22790.5
sigatoka,die_area_um2,24141.7
sigatoka,excepted_endpoints,10
sigatoka,exceptions,8
sigatoka,hold_slack_ns,0.005468
sigatoka,max_delays_ns,3
sigatoka,period_ns,1
sigatoka,power_mw,63.6593
sigatoka,setup_slack_ns,0.008638
sigatoka,synth_cells,43364
sigatoka,timed_endpoints,58497
sigatoka,wire_length_um,596934
sigatoka-eco1,bench_headers8_cycles_per_flit,10.024
sigatoka-eco1,bench_headers8_requests_per_cycle,0.798
sigatoka-eco1,bench_request_latency_cycles,8
sigatoka-eco1,bench_rx_cycles_per_flit,4
sigatoka-eco1,bench_tx_cycles_per_flit,4
sigatoka-eco1,bench_window_end_ns,2780
sigatoka-eco1,bench_window_start_ns,1580
sigatoka-eco1,cell_area_um2,9568.56
sigatoka-eco1,core_area_um2,22790.5
sigatoka-eco1,die_area_um2,24141.7
sigatoka-eco1,excepted_endpoints,14
sigatoka-eco1,exceptions,8
sigatoka-eco1,hold_slack_ns,0.002292
sigatoka-eco1,max_delays_ns,3
sigatoka-eco1,period_ns,1
sigatoka-eco1,power_mw,66.7467
sigatoka-eco1,setup_slack_ns,0.002505
sigatoka-eco1,synth_cells,47041
sigatoka-eco1,timed_endpoints,58433
sigatoka-eco1,wire_length_um,605885
sigatoka-eco2,bench_headers8_cycles_per_flit,10.024
sigatoka-eco2,bench_headers8_requests_per_cycle,0.798
sigatoka-eco2,bench_request_latency_cycles,8
sigatoka-eco2,bench_rx_cycles_per_flit,4
sigatoka-eco2,bench_tx_cycles_per_flit,4
sigatoka-eco2,bench_window_end_ns,2780
sigatoka-eco2,bench_window_start_ns,1580
sigatoka-eco2,cell_area_um2,8940.47
sigatoka-eco2,core_area_um2,22790.5
sigatoka-eco2,die_area_um2,24141.7
sigatoka-eco2,excepted_endpoints,10
sigatoka-eco2,exceptions,8
sigatoka-eco2,hold_slack_ns,0.004865
sigatoka-eco2,max_delays_ns,3
sigatoka-eco2,period_ns,1
sigatoka-eco2,power_mw,63.6903
sigatoka-eco2,setup_slack_ns,0.021701
sigatoka-eco2,synth_cells,42798
sigatoka-eco2,timed_endpoints,58463
sigatoka-eco2,wire_length_um,602413
