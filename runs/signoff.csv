name,figure,value
desync,bench_lane_gbps,9.9566
desync,cell_area_um2,16410
desync,core_area_um2,25530.2
desync,die_area_um2,26959.7
desync,excepted_endpoints,2768
desync,exceptions,13
desync,hold_slack_ns,0.011844
desync,max_delays_ns,3.545
desync,period_ns,0.709
desync,power_mw,78.2902
desync,setup_slack_ns,0.040993
desync,synth_cells,95896
desync,timed_endpoints,90210
desync,wire_length_um,492235
desync_odu4,bench_lane_gbps,9.9567
desync_odu4,cell_area_um2,2316.6
desync_odu4,core_area_um2,43144.2
desync_odu4,die_area_um2,44994.6
desync_odu4,excepted_endpoints,808
desync_odu4,exceptions,13
desync_odu4,hold_slack_ns,0.018842
desync_odu4,max_delays_ns,3.545
desync_odu4,period_ns,0.709
desync_odu4,power_mw,126.438
desync_odu4,setup_slack_ns,0.033921
desync_odu4,synth_cells,10973
desync_odu4,timed_endpoints,14896
desync_odu4,wire_length_um,210406
desync_odu4_hold,bench_lane_gbps,9.9567
desync_odu4_hold,cell_area_um2,2486.46
desync_odu4_hold,core_area_um2,43144.2
desync_odu4_hold,die_area_um2,44994.6
desync_odu4_hold,excepted_endpoints,1128
desync_odu4_hold,exceptions,13
desync_odu4_hold,hold_slack_ns,0.019574
desync_odu4_hold,max_delays_ns,3.545
desync_odu4_hold,period_ns,0.709
desync_odu4_hold,power_mw,126.543
desync_odu4_hold,setup_slack_ns,0.033731
desync_odu4_hold,synth_cells,11710
desync_odu4_hold,timed_endpoints,15868
desync_odu4_hold,wire_length_um,241964
odu2_pair,bench_lane_gbps,9.9567
odu2_pair,cell_area_um2,5004.47
odu2_pair,core_area_um2,6288.65
odu2_pair,die_area_um2,6491.02
odu2_pair,excepted_endpoints,820
odu2_pair,exceptions,5
odu2_pair,hold_slack_ns,0.005944
odu2_pair,max_delays_ns,3.545
odu2_pair,period_ns,0.709
odu2_pair,power_mw,22.505
odu2_pair,setup_slack_ns,0.012834
odu2_pair,synth_cells,28913
odu2_pair,timed_endpoints,27248
odu2_pair,wire_length_um,136313
