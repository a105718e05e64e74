name,figure,value
ordos_dpr,bench_disparities_per_cycle,1
ordos_dpr,bench_idle_end_ns,12247.2
ordos_dpr,bench_idle_start_ns,10361.2
ordos_dpr,bench_load_end_ns,9166.43
ordos_dpr,bench_load_start_ns,2447.56
ordos_dpr,bench_pixels_per_cycle,2
ordos_dpr,cell_area_um2,7370.32
ordos_dpr,core_area_um2,28993.9
ordos_dpr,die_area_um2,30546.6
ordos_dpr,excepted_endpoints,2030
ordos_dpr,exceptions,19
ordos_dpr,hold_slack_ns,0.006203
ordos_dpr,max_delays_ns,10.943
ordos_dpr,period_ns,0.943
ordos_dpr,power_mw,63.4843
ordos_dpr,setup_slack_ns,0.023481
ordos_dpr,synth_cells,47175
ordos_dpr,timed_endpoints,43207
ordos_dpr,wire_length_um,265843
ordos_dpr_update,bench_disparities_per_cycle,1
ordos_dpr_update,bench_idle_end_ns,12247.2
ordos_dpr_update,bench_idle_start_ns,10361.2
ordos_dpr_update,bench_load_end_ns,9166.43
ordos_dpr_update,bench_load_start_ns,2447.56
ordos_dpr_update,bench_pixels_per_cycle,2
ordos_dpr_update,cell_area_um2,7370.32
ordos_dpr_update,core_area_um2,28993.9
ordos_dpr_update,die_area_um2,30546.6
ordos_dpr_update,excepted_endpoints,2034
ordos_dpr_update,exceptions,21
ordos_dpr_update,hold_slack_ns,0.005741
ordos_dpr_update,max_delays_ns,10.943
ordos_dpr_update,period_ns,0.943
ordos_dpr_update,power_mw,63.4881
ordos_dpr_update,setup_slack_ns,0.023217
ordos_dpr_update,synth_cells,47403
ordos_dpr_update,timed_endpoints,43217
ordos_dpr_update,wire_length_um,265979
