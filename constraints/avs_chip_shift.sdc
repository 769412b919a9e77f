# core clock, the only clock in test: the test clock muxes pass it to the link and spi domains
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# shift mode: test muxes select clk, every scan flop takes its scan input, every clock gate is open
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# rst_n is held inactive while the chains shift; the capture mode times the reset that the tester applies
set_case_analysis 1 [get_ports rst_n]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]
set_max_fanout 8 [current_design]

# tester pins, driven and strobed against clk at its pad
# link_clk and spi_sclk reach only the deselected inputs of the test clock muxes; they get the same timing.
set tester_inputs [get_ports {scan_in[*] rst_n sync link_clk ilink_frame ilink_data[*] spi_sclk spi_mosi spi_csn}]
set_input_delay -clock clk -max 8.0 $tester_inputs
set_input_delay -clock clk -min 0.0 $tester_inputs
set_output_delay -clock clk -max 8.0 [all_outputs]
set_output_delay -clock clk -min 0.0 [all_outputs]
