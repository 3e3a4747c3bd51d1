name,figure,value
sigatoka,bench_headers8_cycles_per_flit,10.024
sigatoka,bench_headers8_requests_per_cycle,0.798
sigatoka,bench_request_latency_cycles,8
sigatoka,bench_rx_cycles_per_flit,4
sigatoka,bench_tx_cycles_per_flit,4
sigatoka,bench_window_end_ns,2780
sigatoka,bench_window_start_ns,1580
sigatoka,cell_area_um2,9645.84
sigatoka,core_area_um2,22790.5
sigatoka,die_area_um2,24141.7
sigatoka,excepted_endpoints,10
sigatoka,exceptions,8
sigatoka,hold_slack_ns,-0.01933
sigatoka,max_delays_ns,3
sigatoka,period_ns,1
sigatoka,power_mw,65.4226
sigatoka,setup_slack_ns,-0.004246
sigatoka,synth_cells,46945
sigatoka,timed_endpoints,58433
sigatoka,wire_length_um,600966
