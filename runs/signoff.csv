name,figure,value
isc_lane,bench_back_to_back_pixels_per_offered_cycle,4
isc_lane,bench_cycles,43675
isc_lane,bench_frames_end_ns,40678.5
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
isc_lane,power_mw,19.9311
isc_lane,setup_slack_ns,0.038465
isc_lane,synth_cells,18707
isc_lane,timed_endpoints,14366
isc_lane,wire_length_um,81349.4
