name,figure,value
avs_chip,bench_peak_window_end_ns,2.33214e+06
avs_chip,bench_peak_window_start_ns,2.33097e+06
avs_chip,bench_power_window_end_ns,2.41066e+06
avs_chip,bench_power_window_start_ns,2.25066e+06
avs_chip,bench_spectral_window_end_ns,2.41066e+06
avs_chip,bench_spectral_window_start_ns,2.32066e+06
avs_chip,bench_tick_cycles,135
avs_chip,bench_tick_window_end_ns,2.33066e+06
avs_chip,bench_tick_window_start_ns,2.32066e+06
avs_chip,cell_area_um2,770206
avs_chip,core_area_um2,3.07624e+06
avs_chip,die_area_um2,6.14881e+06
avs_chip,excepted_endpoints,1770
avs_chip,exceptions,24
avs_chip,hold_slack_ns,0.090511
avs_chip,max_delays_ns,8.51
avs_chip,period_ns,8.51
avs_chip,power_mw,59.0579
avs_chip,setup_slack_ns,0.365644
avs_chip,synth_cells,33535
avs_chip,timed_endpoints,46455
avs_chip,wire_length_um,2.7904e+06
