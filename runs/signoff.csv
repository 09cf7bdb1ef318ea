name,figure,value
mugwort_gl,bench_cycles,92333
mugwort_gl,bench_idle_end_ns,344748
mugwort_gl,bench_idle_start_ns,178077
mugwort_gl,bench_latency_cycles,42
mugwort_gl,bench_pixels_per_cycle,0.9981
mugwort_gl,cell_area_um2,777630
mugwort_gl,core_area_um2,2.768e+06
mugwort_gl,die_area_um2,2.84145e+06
mugwort_gl,excepted_endpoints,3080
mugwort_gl,exceptions,20
mugwort_gl,hold_slack_ns,0.109265
mugwort_gl,latency_spread_cycles,0
mugwort_gl,max_delays_ns,65
mugwort_gl,period_ns,8.333
mugwort_gl,power_mw,34.0528
mugwort_gl,setup_slack_ns,0.457192
mugwort_gl,synth_cells,47521
mugwort_gl,timed_endpoints,29260
mugwort_gl,wire_length_um,2.67e+06
mugwort_gl_148,bench_cycles,92341
mugwort_gl_148,bench_idle_end_ns,278919
mugwort_gl_148,bench_idle_start_ns,144246
mugwort_gl_148,bench_latency_cycles,42
mugwort_gl_148,bench_pixels_per_cycle,0.998
mugwort_gl_148,cell_area_um2,810179
mugwort_gl_148,core_area_um2,2.768e+06
mugwort_gl_148,die_area_um2,2.84145e+06
mugwort_gl_148,excepted_endpoints,3083
mugwort_gl_148,exceptions,21
mugwort_gl_148,hold_slack_ns,0.076001
mugwort_gl_148,latency_spread_cycles,0
mugwort_gl_148,max_delays_ns,63.401
mugwort_gl_148,period_ns,6.734
mugwort_gl_148,power_mw,42.7814
mugwort_gl_148,setup_slack_ns,0.093574
mugwort_gl_148,synth_cells,48578
mugwort_gl_148,timed_endpoints,29260
mugwort_gl_148,wire_length_um,2.73393e+06
mugwort_gl_compact,bench_cycles,92341
mugwort_gl_compact,bench_idle_end_ns,278919
mugwort_gl_compact,bench_idle_start_ns,144246
mugwort_gl_compact,bench_latency_cycles,42
mugwort_gl_compact,bench_pixels_per_cycle,0.998
mugwort_gl_compact,cell_area_um2,856288
mugwort_gl_compact,core_area_um2,2.12579e+06
mugwort_gl_compact,die_area_um2,2.18951e+06
mugwort_gl_compact,excepted_endpoints,3083
mugwort_gl_compact,exceptions,21
mugwort_gl_compact,hold_slack_ns,0.079595
mugwort_gl_compact,latency_spread_cycles,0
mugwort_gl_compact,max_delays_ns,63.401
mugwort_gl_compact,period_ns,6.734
mugwort_gl_compact,power_mw,42.6024
mugwort_gl_compact,setup_slack_ns,0.089995
mugwort_gl_compact,synth_cells,48578
mugwort_gl_compact,timed_endpoints,29454
mugwort_gl_compact,wire_length_um,2.88972e+06
mugwort_gl_compact_eco,bench_cycles,92341
mugwort_gl_compact_eco,bench_idle_end_ns,278919
mugwort_gl_compact_eco,bench_idle_start_ns,144246
mugwort_gl_compact_eco,bench_latency_cycles,42
mugwort_gl_compact_eco,bench_pixels_per_cycle,0.998
mugwort_gl_compact_eco,cell_area_um2,856288
mugwort_gl_compact_eco,core_area_um2,2.12579e+06
mugwort_gl_compact_eco,die_area_um2,2.18951e+06
mugwort_gl_compact_eco,excepted_endpoints,3091
mugwort_gl_compact_eco,exceptions,23
mugwort_gl_compact_eco,hold_slack_ns,0.079313
mugwort_gl_compact_eco,latency_spread_cycles,0
mugwort_gl_compact_eco,max_delays_ns,63.401
mugwort_gl_compact_eco,period_ns,6.734
mugwort_gl_compact_eco,power_mw,42.6173
mugwort_gl_compact_eco,setup_slack_ns,0.08937
mugwort_gl_compact_eco,synth_cells,48357
mugwort_gl_compact_eco,timed_endpoints,29474
mugwort_gl_compact_eco,wire_length_um,2.90428e+06
mugwort_gl_compact_lib014,bench_cycles,92341
mugwort_gl_compact_lib014,bench_idle_end_ns,278919
mugwort_gl_compact_lib014,bench_idle_start_ns,144246
mugwort_gl_compact_lib014,bench_latency_cycles,42
mugwort_gl_compact_lib014,bench_pixels_per_cycle,0.998
mugwort_gl_compact_lib014,cell_area_um2,877611
mugwort_gl_compact_lib014,core_area_um2,2.768e+06
mugwort_gl_compact_lib014,die_area_um2,2.84145e+06
mugwort_gl_compact_lib014,excepted_endpoints,3091
mugwort_gl_compact_lib014,exceptions,21
mugwort_gl_compact_lib014,hold_slack_ns,0.070931
mugwort_gl_compact_lib014,latency_spread_cycles,0
mugwort_gl_compact_lib014,max_delays_ns,63.401
mugwort_gl_compact_lib014,period_ns,6.734
mugwort_gl_compact_lib014,power_mw,38.9934
mugwort_gl_compact_lib014,setup_slack_ns,0.028297
mugwort_gl_compact_lib014,synth_cells,49026
mugwort_gl_compact_lib014,timed_endpoints,29546
mugwort_gl_compact_lib014,wire_length_um,2.88523e+06
mugwort_gl_eco,bench_cycles,92333
mugwort_gl_eco,bench_idle_end_ns,344748
mugwort_gl_eco,bench_idle_start_ns,178077
mugwort_gl_eco,bench_latency_cycles,42
mugwort_gl_eco,bench_pixels_per_cycle,0.9981
mugwort_gl_eco,cell_area_um2,810467
mugwort_gl_eco,core_area_um2,2.768e+06
mugwort_gl_eco,die_area_um2,2.84145e+06
mugwort_gl_eco,excepted_endpoints,3080
mugwort_gl_eco,exceptions,20
mugwort_gl_eco,hold_slack_ns,0.138481
mugwort_gl_eco,latency_spread_cycles,0
mugwort_gl_eco,max_delays_ns,65
mugwort_gl_eco,period_ns,8.333
mugwort_gl_eco,power_mw,38.8272
mugwort_gl_eco,setup_slack_ns,0.551603
mugwort_gl_eco,synth_cells,47627
mugwort_gl_eco,timed_endpoints,29095
mugwort_gl_eco,wire_length_um,2.76801e+06
