name,figure,value
rne_tile,bench_cycles,6467
rne_tile,bench_symbols_per_cycle,6.4
rne_tile,bench_workload_from_ns,2591.4
rne_tile,bench_workload_to_ns,5436.2
rne_tile,cell_area_um2,4995.59
rne_tile,core_area_um2,7273.07
rne_tile,die_area_um2,7469.96
rne_tile,excepted_endpoints,0
rne_tile,exceptions,2
rne_tile,hold_slack_ns,0.0048
rne_tile,period_ns,0.889
rne_tile,power_mw,10.4482
rne_tile,setup_slack_ns,0.009611
rne_tile,synth_cells,22445
rne_tile,timed_endpoints,30762
rne_tile,wire_length_um,157680
rne_top,bench_cycles,6467
rne_top,bench_symbols_per_cycle,6.4
rne_top,bench_workload_from_ns,2591.43
rne_top,bench_workload_to_ns,5436.23
rne_top,cell_area_um2,801.594
rne_top,core_area_um2,143250
rne_top,die_area_um2,147860
rne_top,excepted_endpoints,1846
rne_top,exceptions,15
rne_top,hold_slack_ns,0.0101
rne_top,max_delays_ns,0.889
rne_top,period_ns,0.889
rne_top,power_mw,207.438
rne_top,setup_slack_ns,0.053613
rne_top,synth_cells,3659
rne_top,timed_endpoints,11248
rne_top,wire_length_um,148337
