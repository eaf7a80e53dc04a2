name,figure,value
fcrx,bench_cycles,8664
fcrx,bench_dr20_cutoffs,0
fcrx,bench_dr22_cutoffs,0
fcrx,bench_line_rate_after_stall_pct,100
fcrx,bench_line_rate_max_frames_pct,100
fcrx,bench_line_rate_min_frames_pct,100
fcrx,bench_line_rate_pct,100
fcrx,bench_long_sequence_16_line_rate_pct,100
fcrx,bench_long_sequence_6_line_rate_pct,100
fcrx,bench_long_sequence_8_line_rate_pct,100
fcrx,bench_long_sequence_line_rate_pct,100
fcrx,cell_area_um2,1.02545e+06
fcrx,core_area_um2,4.01551e+06
fcrx,die_area_um2,4.09842e+06
fcrx,excepted_endpoints,812
fcrx,exceptions,32
fcrx,hold_slack_ns,0.056649
fcrx,max_delays_ns,77.779
fcrx,period_ns,8.368
fcrx,power_mw,28.7623
fcrx,setup_slack_ns,0.413789
fcrx,synth_cells,33182
fcrx,timed_endpoints,39473
fcrx,wire_length_um,3.47681e+06
fcrx_cut,bench_cycles,8664
fcrx_cut,bench_dr20_cutoffs,0
fcrx_cut,bench_dr22_cutoffs,0
fcrx_cut,bench_line_rate_after_stall_pct,100
fcrx_cut,bench_line_rate_max_frames_pct,100
fcrx_cut,bench_line_rate_min_frames_pct,100
fcrx_cut,bench_line_rate_pct,100
fcrx_cut,bench_long_sequence_16_line_rate_pct,100
fcrx_cut,bench_long_sequence_6_line_rate_pct,100
fcrx_cut,bench_long_sequence_8_line_rate_pct,100
fcrx_cut,bench_long_sequence_line_rate_pct,100
fcrx_cut,cell_area_um2,1.02121e+06
fcrx_cut,core_area_um2,4.01551e+06
fcrx_cut,die_area_um2,4.09842e+06
fcrx_cut,excepted_endpoints,812
fcrx_cut,exceptions,32
fcrx_cut,hold_slack_ns,0.037603
fcrx_cut,max_delays_ns,77.779
fcrx_cut,period_ns,8.368
fcrx_cut,power_mw,29.0191
fcrx_cut,setup_slack_ns,0.239285
fcrx_cut,synth_cells,32988
fcrx_cut,timed_endpoints,39465
fcrx_cut,wire_length_um,3.44855e+06
