name,figure,value
rne_tile,bench_cycles,6467
rne_tile,bench_symbols_per_cycle,6.4
rne_tile,bench_workload_from_ns,2591.43
rne_tile,bench_workload_to_ns,5436.23
rne_tile,cell_area_um2,5045.69
rne_tile,core_area_um2,7273.07
rne_tile,die_area_um2,7469.96
rne_tile,excepted_endpoints,0
rne_tile,exceptions,2
rne_tile,hold_slack_ns,0.005051
rne_tile,period_ns,0.889
rne_tile,power_mw,10.4913
rne_tile,setup_slack_ns,0.019474
rne_tile,synth_cells,22445
rne_tile,timed_endpoints,30762
rne_tile,wire_length_um,157879
rne_top,bench_cycles,6467
rne_top,bench_symbols_per_cycle,6.4
rne_top,bench_workload_from_ns,2591.43
rne_top,bench_workload_to_ns,5436.23
rne_top,cell_area_um2,810.473
rne_top,core_area_um2,143250
rne_top,die_area_um2,147860
rne_top,excepted_endpoints,1846
rne_top,exceptions,15
rne_top,hold_slack_ns,0.009593
rne_top,max_delays_ns,0.889
rne_top,period_ns,0.889
rne_top,power_mw,208.12
rne_top,setup_slack_ns,0.074454
rne_top,synth_cells,3663
rne_top,timed_endpoints,11226
rne_top,wire_length_um,146112
