name,figure,value
xbar,bench_latency_cycles,8
xbar,bench_throughput_gbps,512
xbar,cell_area_um2,7058.95
xbar,core_area_um2,28695.3
xbar,die_area_um2,29452.1
xbar,die_aspect,1.59048
xbar,excepted_endpoints,32
xbar,exceptions,8
xbar,hold_slack_ns,0.009947
xbar,max_delays_ns,0.6
xbar,period_ns,1
xbar,power_mw,111.019
xbar,setup_slack_ns,0.167019
xbar,synth_cells,46847
xbar,timed_endpoints,36250
xbar,wire_length_um,530695
xbar_1100,bench_latency_cycles,8
xbar_1100,bench_throughput_gbps,562.6
xbar_1100,cell_area_um2,7100.12
xbar_1100,core_area_um2,28695.3
xbar_1100,die_area_um2,29452.1
xbar_1100,die_aspect,1.59048
xbar_1100,excepted_endpoints,32
xbar_1100,exceptions,8
xbar_1100,hold_slack_ns,0.006565
xbar_1100,max_delays_ns,0.509
xbar_1100,period_ns,0.909
xbar_1100,power_mw,121.339
xbar_1100,setup_slack_ns,0.06644
xbar_1100,synth_cells,47141
xbar_1100,timed_endpoints,36314
xbar_1100,wire_length_um,525579
xbar_eco1,bench_latency_cycles,8
xbar_eco1,bench_throughput_gbps,512
xbar_eco1,cell_area_um2,7081.33
xbar_eco1,core_area_um2,28695.3
xbar_eco1,die_area_um2,29452.1
xbar_eco1,die_aspect,1.59048
xbar_eco1,excepted_endpoints,32
xbar_eco1,exceptions,8
xbar_eco1,hold_slack_ns,0.009957
xbar_eco1,max_delays_ns,0.6
xbar_eco1,period_ns,1
xbar_eco1,power_mw,111.051
xbar_eco1,setup_slack_ns,0.167734
xbar_eco1,synth_cells,46987
xbar_eco1,timed_endpoints,36314
xbar_eco1,wire_length_um,534497
xbar_eco2,bench_latency_cycles,8
xbar_eco2,bench_throughput_gbps,512
xbar_eco2,cell_area_um2,7104.16
xbar_eco2,core_area_um2,28695.3
xbar_eco2,die_area_um2,29452.1
xbar_eco2,die_aspect,1.59048
xbar_eco2,excepted_endpoints,32
xbar_eco2,exceptions,8
xbar_eco2,hold_slack_ns,0.000628
xbar_eco2,max_delays_ns,0.6
xbar_eco2,period_ns,1
xbar_eco2,power_mw,110.988
xbar_eco2,setup_slack_ns,0.108642
xbar_eco2,synth_cells,47141
xbar_eco2,timed_endpoints,36314
xbar_eco2,wire_length_um,516255
