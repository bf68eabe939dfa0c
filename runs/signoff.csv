name,figure,value
whistler_lss,bench_cycles,31739
whistler_lss,bench_test_interval_cycles,15
whistler_lss,bench_update_latency_cycles,64
whistler_lss,cell_area_um2,10446
whistler_lss,core_area_um2,27556.6
whistler_lss,die_area_um2,28441.9
whistler_lss,excepted_endpoints,860
whistler_lss,exceptions,8
whistler_lss,hold_slack_ns,0.010995
whistler_lss,max_delays_ns,10.15
whistler_lss,period_ns,1.25
whistler_lss,power_mw,54.4212
whistler_lss,setup_slack_ns,0.015192
whistler_lss,synth_cells,75877
whistler_lss,timed_endpoints,34284
whistler_lss,wire_length_um,596278
whistler_lss_eco,bench_cycles,31739
whistler_lss_eco,bench_test_interval_cycles,15
whistler_lss_eco,bench_update_latency_cycles,64
whistler_lss_eco,cell_area_um2,10690.9
whistler_lss_eco,core_area_um2,27556.6
whistler_lss_eco,die_area_um2,28441.9
whistler_lss_eco,excepted_endpoints,860
whistler_lss_eco,exceptions,8
whistler_lss_eco,hold_slack_ns,0.004159
whistler_lss_eco,max_delays_ns,10.15
whistler_lss_eco,period_ns,1.25
whistler_lss_eco,power_mw,55.2669
whistler_lss_eco,setup_slack_ns,0.004829
whistler_lss_eco,synth_cells,75877
whistler_lss_eco,timed_endpoints,34284
whistler_lss_eco,wire_length_um,601028
whistler_lss_power_eco,bench_cycles,31739
whistler_lss_power_eco,bench_test_interval_cycles,15
whistler_lss_power_eco,bench_update_latency_cycles,64
whistler_lss_power_eco,cell_area_um2,10691.8
whistler_lss_power_eco,core_area_um2,27556.6
whistler_lss_power_eco,die_area_um2,28441.9
whistler_lss_power_eco,excepted_endpoints,862
whistler_lss_power_eco,exceptions,8
whistler_lss_power_eco,hold_slack_ns,0.004119
whistler_lss_power_eco,max_delays_ns,10.15
whistler_lss_power_eco,period_ns,1.25
whistler_lss_power_eco,power_mw,45.2434
whistler_lss_power_eco,setup_slack_ns,0.00483
whistler_lss_power_eco,synth_cells,75385
whistler_lss_power_eco,timed_endpoints,34302
whistler_lss_power_eco,wire_length_um,601144
