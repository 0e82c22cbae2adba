name,figure,value
desync,bench_lane_gbps,9.9567
desync,cell_area_um2,15662.9
desync,core_area_um2,25530.2
desync,die_area_um2,26959.7
desync,excepted_endpoints,6616
desync,exceptions,21
desync,hold_slack_ns,0.008533
desync,max_delays_ns,8.504
desync,period_ns,0.709
desync,power_mw,77.7794
desync,setup_slack_ns,0.050759
desync,synth_cells,87830
desync,timed_endpoints,90134
desync,wire_length_um,446444
