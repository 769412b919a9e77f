name,figure,value
avs_chip,bench_peak_window_end_ns,2.32888e+06
avs_chip,bench_peak_window_start_ns,2.32771e+06
avs_chip,bench_power_window_end_ns,2.4074e+06
avs_chip,bench_power_window_start_ns,2.2474e+06
avs_chip,bench_spectral_window_end_ns,2.4074e+06
avs_chip,bench_spectral_window_start_ns,2.3174e+06
avs_chip,bench_tick_cycles,135
avs_chip,bench_tick_window_end_ns,2.3274e+06
avs_chip,bench_tick_window_start_ns,2.3174e+06
avs_chip,cell_area_um2,766958
avs_chip,core_area_um2,3.07624e+06
avs_chip,die_area_um2,6.14881e+06
avs_chip,excepted_endpoints,1754
avs_chip,exceptions,24
avs_chip,hold_slack_ns,0.085525
avs_chip,max_delays_ns,8.51
avs_chip,period_ns,8.51
avs_chip,power_mw,53.0548
avs_chip,setup_slack_ns,0.169402
avs_chip,synth_cells,33228
avs_chip,timed_endpoints,46364
avs_chip,wire_length_um,2.81897e+06
