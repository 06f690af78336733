name,figure,value
birzai_elm,bench_closed_add,30
birzai_elm,bench_closed_add_borrowing,62
birzai_elm,bench_closed_error,16
birzai_elm,bench_closed_release,55
birzai_elm,bench_closed_release_last,0
birzai_elm,bench_lookup_latency,10
birzai_elm,bench_lookups_per_cycle,8
birzai_elm,bench_released_grants,0
birzai_elm,cell_area_um2,5961.51
birzai_elm,core_area_um2,143289
birzai_elm,die_area_um2,144995
birzai_elm,excepted_endpoints,94
birzai_elm,exceptions,18
birzai_elm,hold_slack_ns,0.006621
birzai_elm,max_delays_ns,4.943
birzai_elm,period_ns,0.943
birzai_elm,power_mw,244.48
birzai_elm,setup_slack_ns,0.004359
birzai_elm,synth_cells,19937
birzai_elm,timed_endpoints,21588
birzai_elm,wire_length_um,610506
elm_slice,bench_closed_add,30
elm_slice,bench_closed_add_borrowing,62
elm_slice,bench_closed_error,16
elm_slice,bench_closed_release,55
elm_slice,bench_closed_release_last,0
elm_slice,bench_lookup_latency,10
elm_slice,bench_lookups_per_cycle,8
elm_slice,bench_released_grants,0
elm_slice,cell_area_um2,3709.84
elm_slice,core_area_um2,10412.3
elm_slice,die_area_um2,10859.6
elm_slice,excepted_endpoints,334
elm_slice,exceptions,14
elm_slice,hold_slack_ns,0.008365
elm_slice,max_delays_ns,0.943
elm_slice,period_ns,0.943
elm_slice,power_mw,28.1939
elm_slice,setup_slack_ns,0.000466
elm_slice,synth_cells,16896
elm_slice,timed_endpoints,14852
elm_slice,wire_length_um,199628
