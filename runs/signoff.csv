name,figure,value
haro_fcm,bench_bitmap_updates_per_cycle,1
haro_fcm,bench_compares_per_cycle,1
haro_fcm,bench_cycles,4605
haro_fcm,bench_records_per_cycle,1
haro_fcm,bench_vectors_per_cycle,1
haro_fcm,cell_area_um2,668626
haro_fcm,core_area_um2,2.58135e+06
haro_fcm,die_area_um2,2.65288e+06
haro_fcm,excepted_endpoints,33564
haro_fcm,exceptions,14
haro_fcm,hold_slack_ns,0.084661
haro_fcm,max_delays_ns,33.7
haro_fcm,period_ns,8.7
haro_fcm,power_mw,41.3417
haro_fcm,setup_slack_ns,1.24225
haro_fcm,synth_cells,28880
haro_fcm,timed_endpoints,46693
haro_fcm,wire_length_um,2.3931e+06
haro_fcm_133,bench_bitmap_updates_per_cycle,1
haro_fcm_133,bench_compares_per_cycle,1
haro_fcm_133,bench_cycles,4513
haro_fcm_133,bench_records_per_cycle,1
haro_fcm_133,bench_vectors_per_cycle,1
haro_fcm_133,cell_area_um2,701561
haro_fcm_133,core_area_um2,2.58135e+06
haro_fcm_133,die_area_um2,2.65288e+06
haro_fcm_133,excepted_endpoints,34016
haro_fcm_133,exceptions,14
haro_fcm_133,hold_slack_ns,0.090247
haro_fcm_133,max_delays_ns,32.5
haro_fcm_133,period_ns,7.5
haro_fcm_133,power_mw,31.0123
haro_fcm_133,setup_slack_ns,0.171659
haro_fcm_133,synth_cells,30997
haro_fcm_133,timed_endpoints,47005
haro_fcm_133,wire_length_um,2.57444e+06
haro_fcm_eco1,bench_bitmap_updates_per_cycle,1
haro_fcm_eco1,bench_compares_per_cycle,1
haro_fcm_eco1,bench_cycles,4605
haro_fcm_eco1,bench_records_per_cycle,1
haro_fcm_eco1,bench_vectors_per_cycle,1
haro_fcm_eco1,cell_area_um2,671553
haro_fcm_eco1,core_area_um2,2.58135e+06
haro_fcm_eco1,die_area_um2,2.65288e+06
haro_fcm_eco1,excepted_endpoints,33570
haro_fcm_eco1,exceptions,14
haro_fcm_eco1,hold_slack_ns,0.084661
haro_fcm_eco1,max_delays_ns,33.7
haro_fcm_eco1,period_ns,8.7
haro_fcm_eco1,power_mw,41.4579
haro_fcm_eco1,setup_slack_ns,0.520575
haro_fcm_eco1,synth_cells,29084
haro_fcm_eco1,timed_endpoints,46701
haro_fcm_eco1,wire_length_um,2.5049e+06
haro_fcm_fix,bench_bitmap_updates_per_cycle,1
haro_fcm_fix,bench_compares_per_cycle,1
haro_fcm_fix,bench_cycles,4513
haro_fcm_fix,bench_records_per_cycle,1
haro_fcm_fix,bench_vectors_per_cycle,1
haro_fcm_fix,cell_area_um2,704207
haro_fcm_fix,core_area_um2,2.58135e+06
haro_fcm_fix,die_area_um2,2.65288e+06
haro_fcm_fix,excepted_endpoints,33970
haro_fcm_fix,exceptions,14
haro_fcm_fix,hold_slack_ns,0.086584
haro_fcm_fix,max_delays_ns,32.5
haro_fcm_fix,period_ns,7.5
haro_fcm_fix,power_mw,30.3551
haro_fcm_fix,setup_slack_ns,0.204219
haro_fcm_fix,synth_cells,31158
haro_fcm_fix,timed_endpoints,46970
haro_fcm_fix,wire_length_um,2.64382e+06
haro_fcm_pwr,bench_bitmap_updates_per_cycle,1
haro_fcm_pwr,bench_compares_per_cycle,1
haro_fcm_pwr,bench_cycles,4605
haro_fcm_pwr,bench_records_per_cycle,1
haro_fcm_pwr,bench_vectors_per_cycle,1
haro_fcm_pwr,cell_area_um2,706605
haro_fcm_pwr,core_area_um2,2.58135e+06
haro_fcm_pwr,die_area_um2,2.65288e+06
haro_fcm_pwr,excepted_endpoints,34016
haro_fcm_pwr,exceptions,14
haro_fcm_pwr,hold_slack_ns,0.080013
haro_fcm_pwr,max_delays_ns,33.7
haro_fcm_pwr,period_ns,8.7
haro_fcm_pwr,power_mw,27.8068
haro_fcm_pwr,setup_slack_ns,1.13438
haro_fcm_pwr,synth_cells,30967
haro_fcm_pwr,timed_endpoints,47005
haro_fcm_pwr,wire_length_um,2.49501e+06
haro_fcm_ver,bench_bitmap_updates_per_cycle,1
haro_fcm_ver,bench_compares_per_cycle,1
haro_fcm_ver,bench_cycles,4605
haro_fcm_ver,bench_records_per_cycle,1
haro_fcm_ver,bench_vectors_per_cycle,1
haro_fcm_ver,cell_area_um2,706605
haro_fcm_ver,core_area_um2,2.58135e+06
haro_fcm_ver,die_area_um2,2.65288e+06
haro_fcm_ver,excepted_endpoints,34016
haro_fcm_ver,exceptions,14
haro_fcm_ver,hold_slack_ns,0.080013
haro_fcm_ver,max_delays_ns,33.7
haro_fcm_ver,period_ns,8.7
haro_fcm_ver,power_mw,27.7982
haro_fcm_ver,setup_slack_ns,1.13438
haro_fcm_ver,synth_cells,30932
haro_fcm_ver,timed_endpoints,47005
haro_fcm_ver,wire_length_um,2.49501e+06
