name,figure,value
hoylake_acq,bench_corr_lanes,4
hoylake_acq,bench_frame_cycles,65536
hoylake_acq,bench_marker_to_strobe_cycles,1
hoylake_acq,bench_search_cycles,32768
hoylake_acq,cell_area_um2,9821.95
hoylake_acq,core_area_um2,34169.7
hoylake_acq,die_area_um2,35799.4
hoylake_acq,excepted_endpoints,32
hoylake_acq,exceptions,3
hoylake_acq,frame_lane_cycles,262144
hoylake_acq,hold_slack_ns,0.009223
hoylake_acq,period_ns,1
hoylake_acq,power_mw,69.7783
hoylake_acq,setup_slack_ns,0.073898
hoylake_acq,synth_cells,68631
hoylake_acq,timed_endpoints,49561
hoylake_acq,wire_length_um,316342
