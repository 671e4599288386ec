name,figure,value
eg_finder,bench_slot_cycles,72
eg_finder,cell_area_um2,7938.43
eg_finder,core_area_um2,16891.9
eg_finder,die_area_um2,18056.6
eg_finder,excepted_endpoints,496
eg_finder,exceptions,14
eg_finder,hold_slack_ns,0.009584
eg_finder,max_delays_ns,0.9259
eg_finder,period_ns,0.9259
eg_finder,power_mw,50.5359
eg_finder,setup_slack_ns,0.022975
eg_finder,synth_cells,39702
eg_finder,timed_endpoints,49219
eg_finder,wire_length_um,291991
eg_finder_1200,bench_slot_cycles,73
eg_finder_1200,cell_area_um2,8320.12
eg_finder_1200,core_area_um2,16891.9
eg_finder_1200,die_area_um2,18056.6
eg_finder_1200,excepted_endpoints,496
eg_finder_1200,exceptions,14
eg_finder_1200,hold_slack_ns,0.009806
eg_finder_1200,max_delays_ns,0.8333
eg_finder_1200,period_ns,0.8333
eg_finder_1200,power_mw,53.554
eg_finder_1200,setup_slack_ns,0.014362
eg_finder_1200,synth_cells,41470
eg_finder_1200,timed_endpoints,51669
eg_finder_1200,wire_length_um,301593
eg_finder_b8,bench_slot_cycles,91
eg_finder_b8,cell_area_um2,7947.51
eg_finder_b8,core_area_um2,15132.3
eg_finder_b8,die_area_um2,16235.7
eg_finder_b8,excepted_endpoints,496
eg_finder_b8,exceptions,14
eg_finder_b8,hold_slack_ns,0.00986
eg_finder_b8,max_delays_ns,0.9259
eg_finder_b8,period_ns,0.9259
eg_finder_b8,power_mw,41.2435
eg_finder_b8,setup_slack_ns,0.024864
eg_finder_b8,synth_cells,40371
eg_finder_b8,timed_endpoints,47525
eg_finder_b8,wire_length_um,262758
