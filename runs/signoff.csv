name,figure,value
eg_finder,bench_slot_cycles,72
eg_finder,cell_area_um2,7867.99
eg_finder,core_area_um2,22814.3
eg_finder,die_area_um2,24164.8
eg_finder,excepted_endpoints,496
eg_finder,exceptions,14
eg_finder,hold_slack_ns,0.006694
eg_finder,max_delays_ns,0.9259
eg_finder,period_ns,0.9259
eg_finder,power_mw,136.15
eg_finder,setup_slack_ns,0.022984
eg_finder,synth_cells,39853
eg_finder,timed_endpoints,49051
eg_finder,wire_length_um,338238
