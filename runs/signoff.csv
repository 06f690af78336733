name,figure,value
elm_slice,bench_lookup_latency,10
elm_slice,bench_lookups_per_cycle,8
elm_slice,bench_released_grants,0
elm_slice,cell_area_um2,3527.63
elm_slice,core_area_um2,10412.3
elm_slice,die_area_um2,10859.6
elm_slice,excepted_endpoints,334
elm_slice,exceptions,14
elm_slice,hold_slack_ns,-0.061815
elm_slice,max_delays_ns,0.943
elm_slice,period_ns,0.943
elm_slice,power_mw,28.0388
elm_slice,setup_slack_ns,0.007121
elm_slice,synth_cells,16902
elm_slice,timed_endpoints,14852
elm_slice,wire_length_um,176758
