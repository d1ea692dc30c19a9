name,figure,value
xbar_fabric,bench_min_output_gbps,128
xbar_fabric,bench_workload_from_ns,84
xbar_fabric,bench_workload_to_ns,2584
xbar_fabric,cell_area_um2,5784.35
xbar_fabric,core_area_um2,102744
xbar_fabric,die_area_um2,104136
xbar_fabric,excepted_endpoints,0
xbar_fabric,exceptions,2
xbar_fabric,hold_slack_ns,0.008776
xbar_fabric,period_ns,1.25
xbar_fabric,power_mw,61.8802
xbar_fabric,setup_slack_ns,0.151952
xbar_fabric,synth_cells,15245
xbar_fabric,timed_endpoints,49890
xbar_fabric,wire_length_um,1.41137e+06
xbar_fabric_eco,bench_min_output_gbps,128
xbar_fabric_eco,bench_workload_from_ns,84
xbar_fabric_eco,bench_workload_to_ns,2584
xbar_fabric_eco,cell_area_um2,5890.15
xbar_fabric_eco,core_area_um2,102744
xbar_fabric_eco,die_area_um2,104136
xbar_fabric_eco,excepted_endpoints,0
xbar_fabric_eco,exceptions,2
xbar_fabric_eco,hold_slack_ns,0.008503
xbar_fabric_eco,period_ns,1.25
xbar_fabric_eco,power_mw,61.5833
xbar_fabric_eco,rerouted,142
xbar_fabric_eco,setup_slack_ns,0.086422
xbar_fabric_eco,synth_cells,15249
xbar_fabric_eco,timed_endpoints,49884
xbar_fabric_eco,wire_length_um,1.40862e+06
xbar_tile,bench_min_output_gbps,128
xbar_tile,bench_workload_from_ns,84
xbar_tile,bench_workload_to_ns,2584
xbar_tile,cell_area_um2,3977.19
xbar_tile,core_area_um2,6864.38
xbar_tile,die_area_um2,7240.19
xbar_tile,excepted_endpoints,0
xbar_tile,exceptions,2
xbar_tile,hold_slack_ns,0.005514
xbar_tile,period_ns,1.25
xbar_tile,power_mw,3.17889
xbar_tile,setup_slack_ns,0.200574
xbar_tile,synth_cells,15757
xbar_tile,timed_endpoints,30260
xbar_tile,wire_length_um,162687
