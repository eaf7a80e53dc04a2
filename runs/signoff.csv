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
