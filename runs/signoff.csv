name,figure,value
isc_lane,bench_back_to_back_pixels_per_offered_cycle,4
isc_lane,bench_cycles,45581
isc_lane,bench_frames_end_ns,42470.1
isc_lane,bench_frames_start_ns,2722.2
isc_lane,bench_pause_pixels_per_offered_cycle,4
isc_lane,bench_pixels_per_offered_cycle,4
isc_lane,cell_area_um2,3252.11
isc_lane,core_area_um2,6562.63
isc_lane,die_area_um2,6748.21
isc_lane,excepted_endpoints,0
isc_lane,exceptions,2
isc_lane,hold_slack_ns,0.010312
isc_lane,period_ns,0.94
isc_lane,power_mw,19.5774
isc_lane,setup_slack_ns,0.038465
isc_lane,synth_cells,18707
isc_lane,timed_endpoints,14366
isc_lane,wire_length_um,81349.4
isc_lane_1200mhz,bench_back_to_back_pixels_per_offered_cycle,4
isc_lane_1200mhz,bench_cycles,45581
isc_lane_1200mhz,bench_frames_end_ns,37681
isc_lane_1200mhz,bench_frames_start_ns,2415.3
isc_lane_1200mhz,bench_pause_pixels_per_offered_cycle,4
isc_lane_1200mhz,bench_pixels_per_offered_cycle,4
isc_lane_1200mhz,cell_area_um2,3411.17
isc_lane_1200mhz,core_area_um2,6562.63
isc_lane_1200mhz,die_area_um2,6748.21
isc_lane_1200mhz,excepted_endpoints,0
isc_lane_1200mhz,exceptions,2
isc_lane_1200mhz,hold_slack_ns,0.009545
isc_lane_1200mhz,period_ns,0.833
isc_lane_1200mhz,power_mw,22.4259
isc_lane_1200mhz,setup_slack_ns,0.021857
isc_lane_1200mhz,synth_cells,19545
isc_lane_1200mhz,timed_endpoints,14398
isc_lane_1200mhz,wire_length_um,88339.6
isc_lane_1200mhz_eco2,bench_back_to_back_pixels_per_offered_cycle,4
isc_lane_1200mhz_eco2,bench_cycles,45566
isc_lane_1200mhz_eco2,bench_frames_end_ns,37668.4
isc_lane_1200mhz_eco2,bench_frames_start_ns,2398.6
isc_lane_1200mhz_eco2,bench_pause_pixels_per_offered_cycle,4
isc_lane_1200mhz_eco2,bench_pixels_per_offered_cycle,4
isc_lane_1200mhz_eco2,cell_area_um2,3411.17
isc_lane_1200mhz_eco2,core_area_um2,6562.63
isc_lane_1200mhz_eco2,die_area_um2,6748.21
isc_lane_1200mhz_eco2,excepted_endpoints,0
isc_lane_1200mhz_eco2,exceptions,2
isc_lane_1200mhz_eco2,hold_slack_ns,0.009583
isc_lane_1200mhz_eco2,period_ns,0.833
isc_lane_1200mhz_eco2,power_mw,22.5961
isc_lane_1200mhz_eco2,setup_slack_ns,0.021857
isc_lane_1200mhz_eco2,synth_cells,19339
isc_lane_1200mhz_eco2,timed_endpoints,14398
isc_lane_1200mhz_eco2,wire_length_um,88894.1
isc_lane_eco1,bench_back_to_back_pixels_per_offered_cycle,4
isc_lane_eco1,bench_cycles,45581
isc_lane_eco1,bench_frames_end_ns,42470.1
isc_lane_eco1,bench_frames_start_ns,2722.2
isc_lane_eco1,bench_pause_pixels_per_offered_cycle,4
isc_lane_eco1,bench_pixels_per_offered_cycle,4
isc_lane_eco1,cell_area_um2,3293.65
isc_lane_eco1,core_area_um2,6562.63
isc_lane_eco1,die_area_um2,6748.21
isc_lane_eco1,excepted_endpoints,0
isc_lane_eco1,exceptions,2
isc_lane_eco1,hold_slack_ns,0.010015
isc_lane_eco1,period_ns,0.94
isc_lane_eco1,power_mw,19.7538
isc_lane_eco1,setup_slack_ns,0.037896
isc_lane_eco1,synth_cells,18686
isc_lane_eco1,timed_endpoints,14366
isc_lane_eco1,wire_length_um,86331.7
isc_lane_low_power,bench_back_to_back_pixels_per_offered_cycle,4
isc_lane_low_power,bench_cycles,45581
isc_lane_low_power,bench_frames_end_ns,42470.1
isc_lane_low_power,bench_frames_start_ns,2722.2
isc_lane_low_power,bench_pause_pixels_per_offered_cycle,4
isc_lane_low_power,bench_pixels_per_offered_cycle,4
isc_lane_low_power,cell_area_um2,3270.69
isc_lane_low_power,core_area_um2,6562.63
isc_lane_low_power,die_area_um2,6748.21
isc_lane_low_power,excepted_endpoints,0
isc_lane_low_power,exceptions,2
isc_lane_low_power,hold_slack_ns,0.007612
isc_lane_low_power,period_ns,0.94
isc_lane_low_power,power_mw,19.3598
isc_lane_low_power,setup_slack_ns,0.036256
isc_lane_low_power,synth_cells,18964
isc_lane_low_power,timed_endpoints,14406
isc_lane_low_power,wire_length_um,85254.1
isc_lane_low_power_eco2,bench_back_to_back_pixels_per_offered_cycle,4
isc_lane_low_power_eco2,bench_cycles,45566
isc_lane_low_power_eco2,bench_frames_end_ns,42456
isc_lane_low_power_eco2,bench_frames_start_ns,2703.4
isc_lane_low_power_eco2,bench_pause_pixels_per_offered_cycle,4
isc_lane_low_power_eco2,bench_pixels_per_offered_cycle,4
isc_lane_low_power_eco2,cell_area_um2,3270.69
isc_lane_low_power_eco2,core_area_um2,6562.63
isc_lane_low_power_eco2,die_area_um2,6748.21
isc_lane_low_power_eco2,excepted_endpoints,0
isc_lane_low_power_eco2,exceptions,2
isc_lane_low_power_eco2,hold_slack_ns,0.007612
isc_lane_low_power_eco2,period_ns,0.94
isc_lane_low_power_eco2,power_mw,19.4906
isc_lane_low_power_eco2,setup_slack_ns,0.036257
isc_lane_low_power_eco2,synth_cells,18727
isc_lane_low_power_eco2,timed_endpoints,14406
isc_lane_low_power_eco2,wire_length_um,85532
isc_lane_low_power_eco3,bench_back_to_back_pixels_per_offered_cycle,4
isc_lane_low_power_eco3,bench_cycles,43635
isc_lane_low_power_eco3,bench_frames_end_ns,40640.9
isc_lane_low_power_eco3,bench_frames_start_ns,2703.4
isc_lane_low_power_eco3,bench_pause_pixels_per_offered_cycle,4
isc_lane_low_power_eco3,bench_pixels_per_offered_cycle,4
isc_lane_low_power_eco3,bench_workload_pixels_per_offered_cycle,4
isc_lane_low_power_eco3,cell_area_um2,3270.69
isc_lane_low_power_eco3,core_area_um2,6562.63
isc_lane_low_power_eco3,die_area_um2,6748.21
isc_lane_low_power_eco3,excepted_endpoints,0
isc_lane_low_power_eco3,exceptions,2
isc_lane_low_power_eco3,hold_slack_ns,0.007612
isc_lane_low_power_eco3,period_ns,0.94
isc_lane_low_power_eco3,power_mw,20.2657
isc_lane_low_power_eco3,setup_slack_ns,0.036257
isc_lane_low_power_eco3,synth_cells,18727
isc_lane_low_power_eco3,timed_endpoints,14406
isc_lane_low_power_eco3,wire_length_um,85532
isc_lane_power_baseline,bench_back_to_back_pixels_per_offered_cycle,4
isc_lane_power_baseline,bench_cycles,45581
isc_lane_power_baseline,bench_frames_end_ns,42470.1
isc_lane_power_baseline,bench_frames_start_ns,2722.2
isc_lane_power_baseline,bench_pause_pixels_per_offered_cycle,4
isc_lane_power_baseline,bench_pixels_per_offered_cycle,4
isc_lane_power_baseline,cell_area_um2,3293.65
isc_lane_power_baseline,core_area_um2,6562.63
isc_lane_power_baseline,die_area_um2,6748.21
isc_lane_power_baseline,excepted_endpoints,0
isc_lane_power_baseline,exceptions,2
isc_lane_power_baseline,hold_slack_ns,0.010015
isc_lane_power_baseline,period_ns,0.94
isc_lane_power_baseline,power_mw,20.3953
isc_lane_power_baseline,setup_slack_ns,0.037896
isc_lane_power_baseline,synth_cells,18686
isc_lane_power_baseline,timed_endpoints,14366
isc_lane_power_baseline,wire_length_um,86331.7
isc_top,bench_back_to_back_pixels_per_offered_cycle,4
isc_top,bench_cycles,45581
isc_top,bench_frames_end_ns,42470.1
isc_top,bench_frames_start_ns,2722.2
isc_top,bench_pause_pixels_per_offered_cycle,4
isc_top,bench_pixels_per_offered_cycle,4
isc_top,cell_area_um2,9053.42
isc_top,core_area_um2,44700.1
isc_top,die_area_um2,61602.2
isc_top,excepted_endpoints,0
isc_top,exceptions,2
isc_top,hold_slack_ns,0.003798
isc_top,period_ns,0.94
isc_top,pixel_rate_gpixel_s,4.25532
isc_top,power_mw,149.324
isc_top,setup_slack_ns,0.051711
isc_top,synth_cells,31888
isc_top,timed_endpoints,56708
isc_top,wire_length_um,679695
isc_top_1200mhz,bench_back_to_back_pixels_per_offered_cycle,4
isc_top_1200mhz,bench_cycles,45581
isc_top_1200mhz,bench_frames_end_ns,37681
isc_top_1200mhz,bench_frames_start_ns,2415.3
isc_top_1200mhz,bench_pause_pixels_per_offered_cycle,4
isc_top_1200mhz,bench_pixels_per_offered_cycle,4
isc_top_1200mhz,cell_area_um2,9170.44
isc_top_1200mhz,core_area_um2,44700.1
isc_top_1200mhz,die_area_um2,61602.2
isc_top_1200mhz,excepted_endpoints,0
isc_top_1200mhz,exceptions,2
isc_top_1200mhz,hold_slack_ns,0.011866
isc_top_1200mhz,period_ns,0.833
isc_top_1200mhz,pixel_rate_gpixel_s,4.80192
isc_top_1200mhz,power_mw,169.225
isc_top_1200mhz,setup_slack_ns,0.023451
isc_top_1200mhz,synth_cells,30995
isc_top_1200mhz,timed_endpoints,56790
isc_top_1200mhz,wire_length_um,694324
isc_top_1200mhz_eco2,bench_back_to_back_pixels_per_offered_cycle,4
isc_top_1200mhz_eco2,bench_cycles,45566
isc_top_1200mhz_eco2,bench_frames_end_ns,37668.4
isc_top_1200mhz_eco2,bench_frames_start_ns,2398.6
isc_top_1200mhz_eco2,bench_pause_pixels_per_offered_cycle,4
isc_top_1200mhz_eco2,bench_pixels_per_offered_cycle,4
isc_top_1200mhz_eco2,cell_area_um2,9170.44
isc_top_1200mhz_eco2,core_area_um2,44700.1
isc_top_1200mhz_eco2,die_area_um2,61602.2
isc_top_1200mhz_eco2,excepted_endpoints,0
isc_top_1200mhz_eco2,exceptions,2
isc_top_1200mhz_eco2,hold_slack_ns,0.011866
isc_top_1200mhz_eco2,period_ns,0.833
isc_top_1200mhz_eco2,pixel_rate_gpixel_s,4.80192
isc_top_1200mhz_eco2,power_mw,169.938
isc_top_1200mhz_eco2,setup_slack_ns,0.023451
isc_top_1200mhz_eco2,synth_cells,30995
isc_top_1200mhz_eco2,timed_endpoints,56790
isc_top_1200mhz_eco2,wire_length_um,694324
isc_top_eco1,bench_back_to_back_pixels_per_offered_cycle,4
isc_top_eco1,bench_cycles,45581
isc_top_eco1,bench_frames_end_ns,42470.1
isc_top_eco1,bench_frames_start_ns,2722.2
isc_top_eco1,bench_pause_pixels_per_offered_cycle,4
isc_top_eco1,bench_pixels_per_offered_cycle,4
isc_top_eco1,cell_area_um2,9053.42
isc_top_eco1,core_area_um2,44700.1
isc_top_eco1,die_area_um2,61602.2
isc_top_eco1,excepted_endpoints,0
isc_top_eco1,exceptions,2
isc_top_eco1,hold_slack_ns,0.003798
isc_top_eco1,period_ns,0.94
isc_top_eco1,pixel_rate_gpixel_s,4.25532
isc_top_eco1,power_mw,150.031
isc_top_eco1,setup_slack_ns,0.051711
isc_top_eco1,synth_cells,31888
isc_top_eco1,timed_endpoints,56708
isc_top_eco1,wire_length_um,679695
isc_top_low_power,bench_back_to_back_pixels_per_offered_cycle,4
isc_top_low_power,bench_cycles,45581
isc_top_low_power,bench_frames_end_ns,42470.1
isc_top_low_power,bench_frames_start_ns,2722.2
isc_top_low_power,bench_pause_pixels_per_offered_cycle,4
isc_top_low_power,bench_pixels_per_offered_cycle,4
isc_top_low_power,cell_area_um2,9275.81
isc_top_low_power,core_area_um2,44700.1
isc_top_low_power,die_area_um2,61602.2
isc_top_low_power,excepted_endpoints,0
isc_top_low_power,exceptions,2
isc_top_low_power,hold_slack_ns,0.001597
isc_top_low_power,period_ns,0.94
isc_top_low_power,pixel_rate_gpixel_s,4.25532
isc_top_low_power,power_mw,136.686
isc_top_low_power,setup_slack_ns,0.063256
isc_top_low_power,synth_cells,31655
isc_top_low_power,timed_endpoints,56820
isc_top_low_power,wire_length_um,704887
isc_top_low_power_eco2,bench_back_to_back_pixels_per_offered_cycle,4
isc_top_low_power_eco2,bench_cycles,45566
isc_top_low_power_eco2,bench_frames_end_ns,42456
isc_top_low_power_eco2,bench_frames_start_ns,2703.4
isc_top_low_power_eco2,bench_pause_pixels_per_offered_cycle,4
isc_top_low_power_eco2,bench_pixels_per_offered_cycle,4
isc_top_low_power_eco2,cell_area_um2,9275.81
isc_top_low_power_eco2,core_area_um2,44700.1
isc_top_low_power_eco2,die_area_um2,61602.2
isc_top_low_power_eco2,excepted_endpoints,0
isc_top_low_power_eco2,exceptions,2
isc_top_low_power_eco2,hold_slack_ns,0.001597
isc_top_low_power_eco2,period_ns,0.94
isc_top_low_power_eco2,pixel_rate_gpixel_s,4.25532
isc_top_low_power_eco2,power_mw,137.231
isc_top_low_power_eco2,setup_slack_ns,0.063256
isc_top_low_power_eco2,synth_cells,31655
isc_top_low_power_eco2,timed_endpoints,56820
isc_top_low_power_eco2,wire_length_um,704887
isc_top_low_power_eco3,bench_back_to_back_pixels_per_offered_cycle,4
isc_top_low_power_eco3,bench_cycles,43635
isc_top_low_power_eco3,bench_frames_end_ns,40640.9
isc_top_low_power_eco3,bench_frames_start_ns,2703.4
isc_top_low_power_eco3,bench_pause_pixels_per_offered_cycle,4
isc_top_low_power_eco3,bench_pixels_per_offered_cycle,4
isc_top_low_power_eco3,bench_workload_pixels_per_offered_cycle,4
isc_top_low_power_eco3,cell_area_um2,9237.51
isc_top_low_power_eco3,core_area_um2,44700.1
isc_top_low_power_eco3,die_area_um2,61602.2
isc_top_low_power_eco3,excepted_endpoints,0
isc_top_low_power_eco3,exceptions,2
isc_top_low_power_eco3,hold_slack_ns,0.001417
isc_top_low_power_eco3,period_ns,0.94
isc_top_low_power_eco3,pixel_rate_gpixel_s,4.25532
isc_top_low_power_eco3,power_mw,139.66
isc_top_low_power_eco3,setup_slack_ns,0.0414
isc_top_low_power_eco3,synth_cells,31641
isc_top_low_power_eco3,timed_endpoints,56852
isc_top_low_power_eco3,wire_length_um,703106
