name,figure,value
band_detector,bench_band_update_cycles,241
band_detector,bench_override_cycles,4
band_detector,bench_pixels_per_cycle,2
band_detector,bench_window_end_ns,6.2503e+06
band_detector,bench_window_start_ns,1.15852e+06
band_detector,cell_area_um2,7777.64
band_detector,core_area_um2,30711.8
band_detector,die_area_um2,32264.5
band_detector,excepted_endpoints,3792
band_detector,exceptions,16
band_detector,hold_slack_ns,0.006336
band_detector,max_delays_ns,11
band_detector,period_ns,1
band_detector,power_mw,25.7898
band_detector,setup_slack_ns,0.064748
band_detector,synth_cells,47428
band_detector,timed_endpoints,33657
band_detector,wire_length_um,315012
band_detector_1100mhz,bench_band_update_cycles,241
band_detector_1100mhz,bench_override_cycles,4
band_detector_1100mhz,bench_pixels_per_cycle,2
band_detector_1100mhz,bench_window_end_ns,5.68159e+06
band_detector_1100mhz,bench_window_start_ns,1.05316e+06
band_detector_1100mhz,cell_area_um2,7830.26
band_detector_1100mhz,core_area_um2,30711.8
band_detector_1100mhz,die_area_um2,32264.5
band_detector_1100mhz,excepted_endpoints,3794
band_detector_1100mhz,exceptions,16
band_detector_1100mhz,hold_slack_ns,0.01011
band_detector_1100mhz,max_delays_ns,11.909
band_detector_1100mhz,period_ns,0.909
band_detector_1100mhz,power_mw,27.2234
band_detector_1100mhz,setup_slack_ns,0.023222
band_detector_1100mhz,synth_cells,47230
band_detector_1100mhz,timed_endpoints,33661
band_detector_1100mhz,wire_length_um,336125
band_detector_eco1,bench_band_update_cycles,241
band_detector_eco1,bench_override_cycles,4
band_detector_eco1,bench_pixels_per_cycle,2
band_detector_eco1,bench_window_end_ns,6.2503e+06
band_detector_eco1,bench_window_start_ns,1.15852e+06
band_detector_eco1,cell_area_um2,7778.55
band_detector_eco1,core_area_um2,30711.8
band_detector_eco1,die_area_um2,32264.5
band_detector_eco1,excepted_endpoints,3792
band_detector_eco1,exceptions,16
band_detector_eco1,hold_slack_ns,0.009285
band_detector_eco1,max_delays_ns,11
band_detector_eco1,period_ns,1
band_detector_eco1,power_mw,25.7898
band_detector_eco1,setup_slack_ns,0.064916
band_detector_eco1,synth_cells,47570
band_detector_eco1,timed_endpoints,33657
band_detector_eco1,wire_length_um,315059
band_detector_eco2,bench_band_update_cycles,241
band_detector_eco2,bench_override_cycles,4
band_detector_eco2,bench_pixels_per_cycle,2
band_detector_eco2,bench_window_end_ns,6.2503e+06
band_detector_eco2,bench_window_start_ns,1.15852e+06
band_detector_eco2,cell_area_um2,7778.77
band_detector_eco2,core_area_um2,30711.8
band_detector_eco2,die_area_um2,32264.5
band_detector_eco2,excepted_endpoints,3792
band_detector_eco2,exceptions,16
band_detector_eco2,hold_slack_ns,0.009285
band_detector_eco2,max_delays_ns,11
band_detector_eco2,period_ns,1
band_detector_eco2,power_mw,25.7898
band_detector_eco2,setup_slack_ns,0.078883
band_detector_eco2,synth_cells,47230
band_detector_eco2,timed_endpoints,33657
band_detector_eco2,wire_length_um,315075
band_detector_eco3,bench_band_update_cycles,241
band_detector_eco3,bench_override_cycles,4
band_detector_eco3,bench_pixels_per_cycle,2
band_detector_eco3,bench_window_end_ns,6.2503e+06
band_detector_eco3,bench_window_start_ns,1.15852e+06
band_detector_eco3,cell_area_um2,7778.6
band_detector_eco3,core_area_um2,30711.8
band_detector_eco3,die_area_um2,32264.5
band_detector_eco3,excepted_endpoints,3792
band_detector_eco3,exceptions,16
band_detector_eco3,hold_slack_ns,0.009296
band_detector_eco3,max_delays_ns,11
band_detector_eco3,period_ns,1
band_detector_eco3,power_mw,25.7898
band_detector_eco3,setup_slack_ns,0.078873
band_detector_eco3,synth_cells,47176
band_detector_eco3,timed_endpoints,33657
band_detector_eco3,wire_length_um,315072
