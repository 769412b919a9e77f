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
avs_chip,cell_area_um2,770001
avs_chip,core_area_um2,3.07624e+06
avs_chip,die_area_um2,6.14881e+06
avs_chip,excepted_endpoints,1766
avs_chip,exceptions,23
avs_chip,hold_slack_ns,0.090068
avs_chip,max_delays_ns,8.51
avs_chip,period_ns,8.51
avs_chip,power_mw,52.7411
avs_chip,setup_slack_ns,0.409981
avs_chip,synth_cells,33535
avs_chip,timed_endpoints,46455
avs_chip,wire_length_um,2.8133e+06
avs_chip_2l,bench_peak_window_end_ns,2.33159e+06
avs_chip_2l,bench_peak_window_start_ns,2.33097e+06
avs_chip_2l,bench_power_window_end_ns,2.41066e+06
avs_chip_2l,bench_power_window_start_ns,2.25066e+06
avs_chip_2l,bench_spectral_window_end_ns,2.41066e+06
avs_chip_2l,bench_spectral_window_start_ns,2.32066e+06
avs_chip_2l,bench_tick_cycles,71
avs_chip_2l,bench_tick_window_end_ns,2.33066e+06
avs_chip_2l,bench_tick_window_start_ns,2.32066e+06
avs_chip_2l,cell_area_um2,886111
avs_chip_2l,core_area_um2,3.74562e+06
avs_chip_2l,die_area_um2,7.08156e+06
avs_chip_2l,excepted_endpoints,1922
avs_chip_2l,exceptions,23
avs_chip_2l,hold_slack_ns,0.082393
avs_chip_2l,max_delays_ns,8.51
avs_chip_2l,period_ns,8.51
avs_chip_2l,power_mw,65.759
avs_chip_2l,setup_slack_ns,0.226695
avs_chip_2l,synth_cells,40142
avs_chip_2l,timed_endpoints,52142
avs_chip_2l,wire_length_um,3.48061e+06
avs_chip_2l_eco1,bench_peak_window_end_ns,2.33159e+06
avs_chip_2l_eco1,bench_peak_window_start_ns,2.33097e+06
avs_chip_2l_eco1,bench_power_window_end_ns,2.41066e+06
avs_chip_2l_eco1,bench_power_window_start_ns,2.25066e+06
avs_chip_2l_eco1,bench_spectral_window_end_ns,2.41066e+06
avs_chip_2l_eco1,bench_spectral_window_start_ns,2.32066e+06
avs_chip_2l_eco1,bench_tick_cycles,71
avs_chip_2l_eco1,bench_tick_window_end_ns,2.33066e+06
avs_chip_2l_eco1,bench_tick_window_start_ns,2.32066e+06
avs_chip_2l_eco1,cell_area_um2,898819
avs_chip_2l_eco1,core_area_um2,3.74562e+06
avs_chip_2l_eco1,die_area_um2,7.08156e+06
avs_chip_2l_eco1,excepted_endpoints,1922
avs_chip_2l_eco1,exceptions,23
avs_chip_2l_eco1,hold_slack_ns,0.085597
avs_chip_2l_eco1,max_delays_ns,8.51
avs_chip_2l_eco1,period_ns,8.51
avs_chip_2l_eco1,power_mw,66.0417
avs_chip_2l_eco1,setup_slack_ns,0.227073
avs_chip_2l_eco1,synth_cells,41414
avs_chip_2l_eco1,timed_endpoints,52142
avs_chip_2l_eco1,wire_length_um,3.56827e+06
avs_chip_2l_eco2,bench_peak_window_end_ns,2.33159e+06
avs_chip_2l_eco2,bench_peak_window_start_ns,2.33097e+06
avs_chip_2l_eco2,bench_power_window_end_ns,2.41066e+06
avs_chip_2l_eco2,bench_power_window_start_ns,2.25066e+06
avs_chip_2l_eco2,bench_spectral_window_end_ns,2.41066e+06
avs_chip_2l_eco2,bench_spectral_window_start_ns,2.32066e+06
avs_chip_2l_eco2,bench_tick_cycles,71
avs_chip_2l_eco2,bench_tick_window_end_ns,2.33066e+06
avs_chip_2l_eco2,bench_tick_window_start_ns,2.32066e+06
avs_chip_2l_eco2,cell_area_um2,899277
avs_chip_2l_eco2,core_area_um2,3.74562e+06
avs_chip_2l_eco2,die_area_um2,7.08156e+06
avs_chip_2l_eco2,excepted_endpoints,1922
avs_chip_2l_eco2,exceptions,23
avs_chip_2l_eco2,hold_slack_ns,0.085597
avs_chip_2l_eco2,max_delays_ns,8.51
avs_chip_2l_eco2,period_ns,8.51
avs_chip_2l_eco2,power_mw,66.0468
avs_chip_2l_eco2,setup_slack_ns,0.2255
avs_chip_2l_eco2,synth_cells,41303
avs_chip_2l_eco2,timed_endpoints,52138
avs_chip_2l_eco2,wire_length_um,3.57977e+06
avs_chip_eco1,bench_peak_window_end_ns,2.33214e+06
avs_chip_eco1,bench_peak_window_start_ns,2.33097e+06
avs_chip_eco1,bench_power_window_end_ns,2.41066e+06
avs_chip_eco1,bench_power_window_start_ns,2.25066e+06
avs_chip_eco1,bench_spectral_window_end_ns,2.41066e+06
avs_chip_eco1,bench_spectral_window_start_ns,2.32066e+06
avs_chip_eco1,bench_tick_cycles,135
avs_chip_eco1,bench_tick_window_end_ns,2.33066e+06
avs_chip_eco1,bench_tick_window_start_ns,2.32066e+06
avs_chip_eco1,cell_area_um2,779804
avs_chip_eco1,core_area_um2,3.07624e+06
avs_chip_eco1,die_area_um2,6.14881e+06
avs_chip_eco1,excepted_endpoints,1766
avs_chip_eco1,exceptions,23
avs_chip_eco1,hold_slack_ns,0.090923
avs_chip_eco1,max_delays_ns,8.51
avs_chip_eco1,period_ns,8.51
avs_chip_eco1,power_mw,52.9683
avs_chip_eco1,setup_slack_ns,0.405459
avs_chip_eco1,synth_cells,34581
avs_chip_eco1,timed_endpoints,46455
avs_chip_eco1,wire_length_um,2.87946e+06
avs_chip_eco2,bench_peak_window_end_ns,2.33214e+06
avs_chip_eco2,bench_peak_window_start_ns,2.33097e+06
avs_chip_eco2,bench_power_window_end_ns,2.41066e+06
avs_chip_eco2,bench_power_window_start_ns,2.25066e+06
avs_chip_eco2,bench_spectral_window_end_ns,2.41066e+06
avs_chip_eco2,bench_spectral_window_start_ns,2.32066e+06
avs_chip_eco2,bench_tick_cycles,135
avs_chip_eco2,bench_tick_window_end_ns,2.33066e+06
avs_chip_eco2,bench_tick_window_start_ns,2.32066e+06
avs_chip_eco2,cell_area_um2,780145
avs_chip_eco2,core_area_um2,3.07624e+06
avs_chip_eco2,die_area_um2,6.14881e+06
avs_chip_eco2,excepted_endpoints,1766
avs_chip_eco2,exceptions,23
avs_chip_eco2,hold_slack_ns,0.090923
avs_chip_eco2,max_delays_ns,8.51
avs_chip_eco2,period_ns,8.51
avs_chip_eco2,power_mw,52.9709
avs_chip_eco2,setup_slack_ns,0.405459
avs_chip_eco2,synth_cells,34463
avs_chip_eco2,timed_endpoints,46451
avs_chip_eco2,wire_length_um,2.8876e+06
