# core clock
create_clock -name clk -period 8.51 [get_ports clk]
set_clock_uncertainty -setup 0.256 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# link clock
create_clock -name link_clk -period 20.0 [get_ports link_clk]
set_clock_uncertainty -setup 0.6 [get_clocks link_clk]
set_clock_uncertainty -hold 0.05 [get_clocks link_clk]

# spi clock
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 3.0 [get_clocks spi_sclk]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sclk]

# functional mode: the test clock muxes pass link_clk and spi_sclk, and no register shifts
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]
set_max_fanout 8 [current_design]

# input link, against link_clk at its pad
set link_inputs [get_ports {ilink_frame ilink_data[*]}]
set_input_delay -clock link_clk -max 9.0 $link_inputs
set_input_delay -clock link_clk -min 0.0 $link_inputs

# output link, against link_clk at its pad
set link_outputs [get_ports {olink_frame olink_data[*]}]
set_output_delay -clock link_clk -max 8.0 $link_outputs
set_output_delay -clock link_clk -min 0.0 $link_outputs

# spi, against spi_sclk at its pad
set spi_inputs [get_ports {spi_mosi spi_csn}]
set_input_delay -clock spi_sclk -max 40.0 $spi_inputs
set_input_delay -clock spi_sclk -min 0.0 $spi_inputs
set_output_delay -clock spi_sclk -max 40.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# rst_n and sync are asynchronous and enter through synchronizers. The bound keeps the wire from the pad to the
# first stage within one core period; hold has no meaning for an asynchronous input.
set_max_delay 8.51 -ignore_clock_latency -from [get_ports {rst_n sync}]
set_false_path -hold -from [get_ports {rst_n sync}]

# irq is a level that the host reads without a clock. The bound keeps the register to pad path within one core
# period; hold has no meaning for it.
set_max_delay 8.51 -ignore_clock_latency -to [get_ports irq]
set_false_path -hold -to [get_ports irq]
