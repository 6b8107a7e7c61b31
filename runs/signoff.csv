name,figure,value
tsu,bench_latency_cycles,17
tsu,bench_view_records_per_cycle,1
tsu,cell_area_um2,6790.1
tsu,core_area_um2,14269.9
tsu,die_area_um2,14792.8
tsu,excepted_endpoints,808
tsu,exceptions,14
tsu,hold_slack_ns,0.007477
tsu,max_delays_ns,0.8
tsu,period_ns,0.8
tsu,power_mw,58.4857
tsu,setup_slack_ns,0.014354
tsu,synth_cells,35433
tsu,timed_endpoints,39570
tsu,wire_length_um,272663
tsu-compact,bench_latency_cycles,17
tsu-compact,bench_view_records_per_cycle,1
tsu-compact,cell_area_um2,6292.13
tsu-compact,core_area_um2,13368.3
tsu-compact,die_area_um2,13874.5
tsu-compact,excepted_endpoints,808
tsu-compact,exceptions,14
tsu-compact,hold_slack_ns,0.009716
tsu-compact,max_delays_ns,0.8
tsu-compact,period_ns,0.8
tsu-compact,power_mw,58.4725
tsu-compact,setup_slack_ns,0.014143
tsu-compact,synth_cells,34135
tsu-compact,timed_endpoints,34940
tsu-compact,wire_length_um,239894
tsu-compact-eco,bench_latency_cycles,17
tsu-compact-eco,bench_view_records_per_cycle,1
tsu-compact-eco,cell_area_um2,6292.13
tsu-compact-eco,core_area_um2,13368.3
tsu-compact-eco,die_area_um2,13874.5
tsu-compact-eco,excepted_endpoints,808
tsu-compact-eco,exceptions,14
tsu-compact-eco,hold_slack_ns,0.009716
tsu-compact-eco,max_delays_ns,0.8
tsu-compact-eco,period_ns,0.8
tsu-compact-eco,power_mw,58.4726
tsu-compact-eco,setup_slack_ns,0.014143
tsu-compact-eco,synth_cells,34135
tsu-compact-eco,timed_endpoints,34940
tsu-compact-eco,wire_length_um,239917
tsu-eco,bench_latency_cycles,17
tsu-eco,bench_view_records_per_cycle,1
tsu-eco,cell_area_um2,6790.1
tsu-eco,core_area_um2,14269.9
tsu-eco,die_area_um2,14792.8
tsu-eco,excepted_endpoints,808
tsu-eco,exceptions,14
tsu-eco,hold_slack_ns,0.007478
tsu-eco,max_delays_ns,0.8
tsu-eco,period_ns,0.8
tsu-eco,power_mw,58.4863
tsu-eco,setup_slack_ns,0.008537
tsu-eco,synth_cells,35433
tsu-eco,timed_endpoints,39570
tsu-eco,wire_length_um,272680
