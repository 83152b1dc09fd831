name,figure,value
hae,bench_cycles,34089
hae,bench_hop_interval_cycles,2500
hae,bench_overrun_hops,0
hae,bench_workload_end_ns,34533.5
hae,bench_workload_start_ns,443.5
hae,cell_area_um2,7922.83
hae,core_area_um2,26275.1
hae,die_area_um2,27732.2
hae,excepted_endpoints,4229
hae,exceptions,18
hae,hold_slack_ns,0.003195
hae,max_delays_ns,7.58518
hae,period_ns,1
hae,power_mw,204.62
hae,setup_slack_ns,0.006925
hae,synth_cells,60599
hae,timed_endpoints,31032
hae,wire_length_um,310631
hae-trial,bench_cycles,34089
hae-trial,bench_hop_interval_cycles,2500
hae-trial,bench_overrun_hops,0
hae-trial,bench_workload_end_ns,34533.5
hae-trial,bench_workload_start_ns,443.5
hae-trial,cell_area_um2,7886.19
hae-trial,core_area_um2,26275.1
hae-trial,die_area_um2,27732.2
hae-trial,excepted_endpoints,4210
hae-trial,exceptions,17
hae-trial,hold_slack_ns,0.008152
hae-trial,max_delays_ns,7.58558
hae-trial,period_ns,1
hae-trial,power_mw,204.311
hae-trial,setup_slack_ns,0.010216
hae-trial,synth_cells,62498
hae-trial,timed_endpoints,31012
hae-trial,wire_length_um,309446
