name,figure,value
tsu,bench_latency_cycles,13
tsu,bench_view_records_per_cycle,1
tsu,cell_area_um2,5670.09
tsu,core_area_um2,12618.8
tsu,die_area_um2,13110.8
tsu,excepted_endpoints,808
tsu,exceptions,14
tsu,hold_slack_ns,0.010431
tsu,max_delays_ns,1
tsu,period_ns,1
tsu,power_mw,52.1278
tsu,setup_slack_ns,0.016196
tsu,synth_cells,31716
tsu,timed_endpoints,31236
tsu,wire_length_um,223956
