name,figure,value
pri,bench_cycles,88348
pri,bench_fault_to_request_cycles,5
pri,bench_power_from_ns,89.6
pri,bench_power_to_ns,100894
pri,bench_replay_drain_mdesc_per_s,3500.2
pri,bench_replay_mdesc_per_s,1750.2
pri,bench_replay_pair_mdesc_per_s,1750.2
pri,bench_replay_spread_mdesc_per_s,3483.5
pri,bench_response_to_replay_cycles,7
pri,cell_area_um2,15832.4
pri,core_area_um2,47033.9
pri,die_area_um2,48952.4
pri,excepted_endpoints,432
pri,exceptions,7
pri,hold_slack_ns,0.002011
pri,max_delays_ns,11.1428
pri,period_ns,1.1428
pri,power_mw,74.8442
pri,setup_slack_ns,0.095418
pri,synth_cells,91852
pri,timed_endpoints,101656
pri,wire_length_um,784546
pri_1000,bench_cycles,88357
pri_1000,bench_fault_to_request_cycles,5
pri_1000,bench_power_from_ns,88.5
pri_1000,bench_power_to_ns,88357.5
pri_1000,bench_replay_drain_mdesc_per_s,4000
pri_1000,bench_replay_mdesc_per_s,2000
pri_1000,bench_replay_pair_mdesc_per_s,2000
pri_1000,bench_replay_spread_mdesc_per_s,3981.8
pri_1000,bench_response_to_replay_cycles,7
pri_1000,cell_area_um2,17696.9
pri_1000,core_area_um2,50418.3
pri_1000,die_area_um2,52404
pri_1000,excepted_endpoints,432
pri_1000,exceptions,7
pri_1000,hold_slack_ns,0.012933
pri_1000,max_delays_ns,11
pri_1000,period_ns,1
pri_1000,power_mw,87.9181
pri_1000,setup_slack_ns,0.047531
pri_1000,synth_cells,96292
pri_1000,timed_endpoints,101656
pri_1000,wire_length_um,813908
pri_eco,bench_cycles,88348
pri_eco,bench_fault_to_request_cycles,5
pri_eco,bench_power_from_ns,89.6
pri_eco,bench_power_to_ns,100894
pri_eco,bench_replay_drain_mdesc_per_s,3500.2
pri_eco,bench_replay_mdesc_per_s,1750.2
pri_eco,bench_replay_pair_mdesc_per_s,1750.2
pri_eco,bench_replay_spread_mdesc_per_s,3483.5
pri_eco,bench_response_to_replay_cycles,7
pri_eco,cell_area_um2,19646.4
pri_eco,core_area_um2,47033.9
pri_eco,die_area_um2,48952.4
pri_eco,excepted_endpoints,432
pri_eco,exceptions,7
pri_eco,hold_slack_ns,0.003187
pri_eco,max_delays_ns,11.1428
pri_eco,period_ns,1.1428
pri_eco,power_mw,77.704
pri_eco,setup_slack_ns,0.00775
pri_eco,synth_cells,91852
pri_eco,timed_endpoints,101656
pri_eco,wire_length_um,834165
