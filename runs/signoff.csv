name,figure,value
desync,bench_lane_gbps,9.9567
desync,cell_area_um2,16401
desync,core_area_um2,25530.2
desync,die_area_um2,26959.7
desync,excepted_endpoints,6600
desync,exceptions,13
desync,hold_slack_ns,0.009661
desync,max_delays_ns,3.545
desync,period_ns,0.709
desync,power_mw,77.7282
desync,setup_slack_ns,0.055721
desync,synth_cells,98754
desync,timed_endpoints,90134
desync,wire_length_um,470911
