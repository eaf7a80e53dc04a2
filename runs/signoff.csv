name,figure,value
fcrx,bench_cycles,9056
fcrx,bench_line_rate_after_stall_pct,100
fcrx,bench_line_rate_max_frames_pct,100
fcrx,bench_line_rate_min_frames_pct,100
fcrx,bench_line_rate_pct,100
fcrx,cell_area_um2,994210
fcrx,core_area_um2,4.01551e+06
fcrx,die_area_um2,4.09842e+06
fcrx,excepted_endpoints,812
fcrx,exceptions,32
fcrx,hold_slack_ns,0.049805
fcrx,max_delays_ns,77.779
fcrx,period_ns,8.368
fcrx,power_mw,37.2511
fcrx,setup_slack_ns,0.412002
fcrx,synth_cells,33026
fcrx,timed_endpoints,39321
fcrx,wire_length_um,3.35646e+06
fcrx_trigger,bench_cycles,8336
fcrx_trigger,bench_line_rate_after_stall_pct,100
fcrx_trigger,bench_line_rate_max_frames_pct,100
fcrx_trigger,bench_line_rate_min_frames_pct,100
fcrx_trigger,bench_line_rate_pct,100
fcrx_trigger,bench_long_sequence_16_line_rate_pct,100
fcrx_trigger,bench_long_sequence_6_line_rate_pct,100
fcrx_trigger,bench_long_sequence_8_line_rate_pct,100
fcrx_trigger,bench_long_sequence_line_rate_pct,100
fcrx_trigger,cell_area_um2,994836
fcrx_trigger,core_area_um2,4.01551e+06
fcrx_trigger,die_area_um2,4.09842e+06
fcrx_trigger,excepted_endpoints,812
fcrx_trigger,exceptions,32
fcrx_trigger,hold_slack_ns,0.049805
fcrx_trigger,max_delays_ns,77.779
fcrx_trigger,period_ns,8.368
fcrx_trigger,power_mw,38.4363
fcrx_trigger,setup_slack_ns,0.412002
fcrx_trigger,synth_cells,32895
fcrx_trigger,timed_endpoints,39321
fcrx_trigger,wire_length_um,3.35947e+06
