name,figure,value
eq_tile,bench_cycles,4000
eq_tile,bench_symbols_per_kcycle,8000
eq_tile,cell_area_um2,3509.01
eq_tile,core_area_um2,5612.72
eq_tile,die_area_um2,5959.13
eq_tile,excepted_endpoints,0
eq_tile,exceptions,2
eq_tile,hold_slack_ns,0.011665
eq_tile,period_ns,1
eq_tile,power_mw,15.3939
eq_tile,setup_slack_ns,0.023051
eq_tile,synth_cells,24624
eq_tile,timed_endpoints,8886
eq_tile,wire_length_um,105059
trieste_eq,bench_cycles,4000
trieste_eq,bench_symbols_per_kcycle,8000
trieste_eq,cell_area_um2,1875.21
trieste_eq,core_area_um2,110380
trieste_eq,die_area_um2,111867
trieste_eq,excepted_endpoints,336
trieste_eq,exceptions,18
trieste_eq,hold_slack_ns,0.007844
trieste_eq,max_delays_ns,1
trieste_eq,period_ns,1
trieste_eq,power_mw,164.485
trieste_eq,setup_slack_ns,0.07298
trieste_eq,synth_cells,7506
trieste_eq,timed_endpoints,12342
trieste_eq,wire_length_um,381365
