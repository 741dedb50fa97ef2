name,figure,value
pri,bench_cycles,1873
pri,bench_fault_to_request_cycles,5
pri,bench_power_from_ns,89.6
pri,bench_power_to_ns,2139.5
pri,bench_replay_mdesc_per_s,3500.2
pri,bench_response_to_replay_cycles,7
pri,cell_area_um2,15789.7
pri,core_area_um2,47033.9
pri,die_area_um2,48952.4
pri,excepted_endpoints,432
pri,exceptions,7
pri,hold_slack_ns,0.004015
pri,max_delays_ns,11.1428
pri,period_ns,1.1428
pri,power_mw,72.1689
pri,setup_slack_ns,0.106958
pri,synth_cells,90903
pri,timed_endpoints,101656
pri,wire_length_um,763428
pri_1000,bench_cycles,1883
pri_1000,bench_fault_to_request_cycles,5
pri_1000,bench_power_from_ns,88.5
pri_1000,bench_power_to_ns,1883.5
pri_1000,bench_replay_mdesc_per_s,4000
pri_1000,bench_response_to_replay_cycles,7
pri_1000,cell_area_um2,17848.4
pri_1000,core_area_um2,50418.3
pri_1000,die_area_um2,52404
pri_1000,excepted_endpoints,432
pri_1000,exceptions,7
pri_1000,hold_slack_ns,0.012754
pri_1000,max_delays_ns,11
pri_1000,period_ns,1
pri_1000,power_mw,83.6747
pri_1000,setup_slack_ns,0.043396
pri_1000,synth_cells,96652
pri_1000,timed_endpoints,101656
pri_1000,wire_length_um,811920
pri_eco,bench_cycles,1873
pri_eco,bench_fault_to_request_cycles,5
pri_eco,bench_power_from_ns,89.6
pri_eco,bench_power_to_ns,2139.5
pri_eco,bench_replay_mdesc_per_s,3500.2
pri_eco,bench_response_to_replay_cycles,7
pri_eco,cell_area_um2,19617.9
pri_eco,core_area_um2,47033.9
pri_eco,die_area_um2,48952.4
pri_eco,excepted_endpoints,432
pri_eco,exceptions,7
pri_eco,hold_slack_ns,0.007457
pri_eco,max_delays_ns,11.1428
pri_eco,period_ns,1.1428
pri_eco,power_mw,74.1354
pri_eco,setup_slack_ns,0.007921
pri_eco,synth_cells,90903
pri_eco,timed_endpoints,101656
pri_eco,wire_length_um,820179
