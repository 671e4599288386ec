name,figure,value
eg_finder,bench_slot_cycles,72
eg_finder,cell_area_um2,7999.32
eg_finder,core_area_um2,16891.9
eg_finder,die_area_um2,18056.6
eg_finder,excepted_endpoints,492
eg_finder,exceptions,14
eg_finder,hold_slack_ns,0.009688
eg_finder,max_delays_ns,0.9259
eg_finder,period_ns,0.9259
eg_finder,power_mw,50.9611
eg_finder,setup_slack_ns,0.024554
eg_finder,synth_cells,39998
eg_finder,timed_endpoints,49227
eg_finder,wire_length_um,290505
eg_finder_1200,bench_slot_cycles,73
eg_finder_1200,cell_area_um2,8358.71
eg_finder_1200,core_area_um2,16891.9
eg_finder_1200,die_area_um2,18056.6
eg_finder_1200,excepted_endpoints,492
eg_finder_1200,exceptions,14
eg_finder_1200,hold_slack_ns,0.009145
eg_finder_1200,max_delays_ns,0.8333
eg_finder_1200,period_ns,0.8333
eg_finder_1200,power_mw,53.7877
eg_finder_1200,setup_slack_ns,0.015578
eg_finder_1200,synth_cells,41486
eg_finder_1200,timed_endpoints,51675
eg_finder_1200,wire_length_um,304082
eg_finder_b8,bench_slot_cycles,91
eg_finder_b8,cell_area_um2,7976.66
eg_finder_b8,core_area_um2,15132.3
eg_finder_b8,die_area_um2,16235.7
eg_finder_b8,excepted_endpoints,492
eg_finder_b8,exceptions,14
eg_finder_b8,hold_slack_ns,0.003928
eg_finder_b8,max_delays_ns,0.9259
eg_finder_b8,period_ns,0.9259
eg_finder_b8,power_mw,41.3009
eg_finder_b8,setup_slack_ns,0.016268
eg_finder_b8,synth_cells,40238
eg_finder_b8,timed_endpoints,47531
eg_finder_b8,wire_length_um,255329
