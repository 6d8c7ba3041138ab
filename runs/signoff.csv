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
