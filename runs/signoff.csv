name,figure,value
pahrump_demod,bench_bins_per_cycle,1
pahrump_demod,bench_latency_cycles,22
pahrump_demod,bench_latency_spread_cycles,0
pahrump_demod,bench_window_end_ns,69497.2
pahrump_demod,bench_window_start_ns,391.7
pahrump_demod,cell_area_um2,714055
pahrump_demod,core_area_um2,2.80053e+06
pahrump_demod,die_area_um2,2.87954e+06
pahrump_demod,excepted_endpoints,1568
pahrump_demod,exceptions,12
pahrump_demod,hold_slack_ns,0.015506
pahrump_demod,max_delays_ns,48.333
pahrump_demod,period_ns,8.333
pahrump_demod,power_mw,52.2153
pahrump_demod,setup_slack_ns,0.045409
pahrump_demod,synth_cells,39667
pahrump_demod,timed_endpoints,18990
pahrump_demod,wire_length_um,2.10067e+06
pahrump_demod_dither,bench_bins_per_cycle,1
pahrump_demod_dither,bench_latency_cycles,22
pahrump_demod_dither,bench_latency_spread_cycles,0
pahrump_demod_dither,bench_window_end_ns,69497.2
pahrump_demod_dither,bench_window_start_ns,391.7
pahrump_demod_dither,cell_area_um2,714244
pahrump_demod_dither,core_area_um2,2.80053e+06
pahrump_demod_dither,die_area_um2,2.87954e+06
pahrump_demod_dither,excepted_endpoints,1568
pahrump_demod_dither,exceptions,12
pahrump_demod_dither,hold_slack_ns,0.015506
pahrump_demod_dither,max_delays_ns,48.333
pahrump_demod_dither,period_ns,8.333
pahrump_demod_dither,power_mw,52.2286
pahrump_demod_dither,setup_slack_ns,0.045211
pahrump_demod_dither,synth_cells,39729
pahrump_demod_dither,timed_endpoints,18990
pahrump_demod_dither,wire_length_um,2.10127e+06
pahrump_demod_power,bench_bins_per_cycle,1
pahrump_demod_power,bench_latency_cycles,22
pahrump_demod_power,bench_latency_spread_cycles,0
pahrump_demod_power,bench_window_end_ns,69497.2
pahrump_demod_power,bench_window_start_ns,391.7
pahrump_demod_power,cell_area_um2,683597
pahrump_demod_power,core_area_um2,2.80053e+06
pahrump_demod_power,die_area_um2,2.87954e+06
pahrump_demod_power,excepted_endpoints,1578
pahrump_demod_power,exceptions,12
pahrump_demod_power,hold_slack_ns,0.044878
pahrump_demod_power,max_delays_ns,48.333
pahrump_demod_power,period_ns,8.333
pahrump_demod_power,power_mw,45.1625
pahrump_demod_power,setup_slack_ns,0.071935
pahrump_demod_power,standard_cell_power_mw,39.151
pahrump_demod_power,synth_cells,39729
pahrump_demod_power,timed_endpoints,19094
pahrump_demod_power,wire_length_um,2.08427e+06
