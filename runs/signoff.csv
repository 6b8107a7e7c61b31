name,figure,value
tsu,bench_latency_cycles,13
tsu,bench_view_records_per_cycle,1
tsu,cell_area_um2,5670.57
tsu,core_area_um2,12241.8
tsu,die_area_um2,12726.4
tsu,excepted_endpoints,808
tsu,exceptions,14
tsu,hold_slack_ns,0.009934
tsu,max_delays_ns,1
tsu,period_ns,1
tsu,power_mw,52.4331
tsu,setup_slack_ns,0.014468
tsu,synth_cells,31716
tsu,timed_endpoints,31236
tsu,wire_length_um,229363
tsu-eco,bench_latency_cycles,13
tsu-eco,bench_view_records_per_cycle,1
tsu-eco,cell_area_um2,5755.5
tsu-eco,core_area_um2,12241.8
tsu-eco,die_area_um2,12726.4
tsu-eco,excepted_endpoints,808
tsu-eco,exceptions,14
tsu-eco,hold_slack_ns,0.008477
tsu-eco,max_delays_ns,1
tsu-eco,period_ns,1
tsu-eco,power_mw,52.4828
tsu-eco,setup_slack_ns,0.014912
tsu-eco,synth_cells,31716
tsu-eco,timed_endpoints,31300
tsu-eco,wire_length_um,230408
tsu-empty-box,bench_latency_cycles,13
tsu-empty-box,bench_view_records_per_cycle,1
tsu-empty-box,cell_area_um2,5755.56
tsu-empty-box,core_area_um2,12241.8
tsu-empty-box,die_area_um2,12726.4
tsu-empty-box,excepted_endpoints,808
tsu-empty-box,exceptions,14
tsu-empty-box,hold_slack_ns,0.010583
tsu-empty-box,max_delays_ns,1
tsu-empty-box,period_ns,1
tsu-empty-box,power_mw,52.6097
tsu-empty-box,setup_slack_ns,0.00679
tsu-empty-box,synth_cells,31485
tsu-empty-box,timed_endpoints,31300
tsu-empty-box,wire_length_um,233033
