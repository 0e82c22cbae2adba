name,figure,value
desync,bench_lane_gbps,9.9566
desync,cell_area_um2,16408.5
desync,core_area_um2,25530.2
desync,die_area_um2,26959.7
desync,excepted_endpoints,2768
desync,exceptions,13
desync,hold_slack_ns,0.008312
desync,max_delays_ns,3.545
desync,period_ns,0.709
desync,power_mw,78.0177
desync,setup_slack_ns,0.052532
desync,synth_cells,99135
desync,timed_endpoints,90234
desync,wire_length_um,483890
desync_odu4,bench_lane_gbps,9.9567
desync_odu4,cell_area_um2,2290.98
desync_odu4,core_area_um2,43144.2
desync_odu4,die_area_um2,44994.6
desync_odu4,excepted_endpoints,808
desync_odu4,exceptions,13
desync_odu4,hold_slack_ns,0.015975
desync_odu4,max_delays_ns,3.545
desync_odu4,period_ns,0.709
desync_odu4,power_mw,126.587
desync_odu4,setup_slack_ns,0.023159
desync_odu4,synth_cells,10966
desync_odu4,timed_endpoints,14896
desync_odu4,wire_length_um,204981
desync_odu4_hold,bench_lane_gbps,9.9567
desync_odu4_hold,cell_area_um2,2462.14
desync_odu4_hold,core_area_um2,43144.2
desync_odu4_hold,die_area_um2,44994.6
desync_odu4_hold,excepted_endpoints,1128
desync_odu4_hold,exceptions,13
desync_odu4_hold,hold_slack_ns,0.019234
desync_odu4_hold,max_delays_ns,3.545
desync_odu4_hold,period_ns,0.709
desync_odu4_hold,power_mw,126.691
desync_odu4_hold,setup_slack_ns,0.021401
desync_odu4_hold,synth_cells,11720
desync_odu4_hold,timed_endpoints,15868
desync_odu4_hold,wire_length_um,239052
odu2_pair,bench_lane_gbps,9.9567
odu2_pair,cell_area_um2,4963.02
odu2_pair,core_area_um2,6288.65
odu2_pair,die_area_um2,6491.02
odu2_pair,excepted_endpoints,820
odu2_pair,exceptions,5
odu2_pair,hold_slack_ns,0.007028
odu2_pair,max_delays_ns,3.545
odu2_pair,period_ns,0.709
odu2_pair,power_mw,22.5116
odu2_pair,setup_slack_ns,0.01468
odu2_pair,synth_cells,28579
odu2_pair,timed_endpoints,27256
odu2_pair,wire_length_um,142573
