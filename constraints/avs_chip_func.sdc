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

# scan inputs: the flops take them only while scan_en is high, so the tester's timing is the shift mode's. Here a
# small delay only gives the path from the pad to the first flop of a chain an end.
set_input_delay -clock clk -max 2.0 [get_ports {scan_in[*]}]
set_input_delay -clock clk -min 0.0 [get_ports {scan_in[*]}]

# scan outputs: each is held low by its hold gate while test_mode is low (the case analysis above), so in this mode
# no path reaches them; the tester's timing is the shift mode's. The delay only gives the ports their budget.
set_output_delay -clock clk 0.0 [get_ports {scan_out[*]}]

# rst_n and sync are asynchronous and enter through synchronizers. The zero input delay on the clock of the first
# stage only gives the path a start; the bound replaces the clock check and keeps the wire from the pad to the first
# stage within one core period. Hold has no meaning for an asynchronous input.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock link_clk 0.0 [get_ports sync]
# bound of one core period, clock latency aside
set_max_delay 8.51 -ignore_clock_latency -from [get_ports {rst_n sync}]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_ports {rst_n sync}]

# scan lockup latches
# Where a chain passes from one clock tree to another, a lockup latch on the launching clock feeds the next flop's
# scan input. In this mode scan_en holds every scan input away from the flop, so the path is a crossing between
# asynchronous clocks like the others: bounded to one core period, no hold check. The latches exist only after the
# chains are stitched, so the exception is set only where they are found.
set lockup_latches [get_cells -quiet {scan_lockup_*}]
if {[llength $lockup_latches] > 0} {
    # crossing from the latch's clock tree to the next flop's, one core period
    set_max_delay 8.51 -ignore_clock_latency -from $lockup_latches
    # no hold check between asynchronous clocks
    set_false_path -hold -from $lockup_latches
}

# irq is a level that the host reads without a clock. It leaves a clk register through a 16 mA pad, and the
# output delay of zero bounds it to one core period into the board load.
set_output_delay -clock clk 0.0 [get_ports irq]

# clock-domain crossings
# Every crossing between clk, link_clk and spi_sclk ends at the first stage of a two-flop synchronizer or reads a
# word that is held still while a synchronized toggle or count announces it. The bound keeps each such wire within
# one core period, so the value has settled before the receiving side acts on it; hold has no meaning between
# asynchronous clocks.
set synchronizer_inputs [get_pins {u_core.*sync*.stage_q?0?*/D}]
# bound of one core period, clock latency aside
set_max_delay 8.51 -ignore_clock_latency -to $synchronizer_inputs
# no hold check between asynchronous clocks
set_false_path -hold -to $synchronizer_inputs

# input buffer words and error flags, written on link_clk and read by the sequencer and the lanes once the word
# count that covers them has crossed
set input_words [get_pins {u_core.u_in_buffer.words*.q*/CLK u_core.u_in_buffer.error_flag*/CLK}]
# bound of one core period, clock latency aside
set_max_delay 8.51 -ignore_clock_latency -from $input_words -to [get_clocks clk]
# no hold check between asynchronous clocks
set_false_path -hold -from $input_words -to [get_clocks clk]

# output buffer words and the published index, written on clk and read by the transmitter once the publish toggle
# has crossed
set output_words [get_pins {u_core.u_out_buffer.words*.q*/CLK u_core.u_out_buffer.pub_index*/CLK}]
# bound of one core period, clock latency aside
set_max_delay 8.51 -ignore_clock_latency -from $output_words -to [get_clocks link_clk]
# no hold check between asynchronous clocks
set_false_path -hold -from $output_words -to [get_clocks link_clk]

# spi request word, held on spi_sclk from the request toggle until the core has taken it
set request_word [get_pins {u_core.u_spi.req_word*/CLK}]
# bound of one core period, clock latency aside
set_max_delay 8.51 -ignore_clock_latency -from $request_word -to [get_clocks clk]
# no hold check between asynchronous clocks
set_false_path -hold -from $request_word -to [get_clocks clk]

# spi read-return word, held on clk from the return toggle until the spi side has shifted it out
set return_word [get_pins {u_core.u_regs.spi_ret_word*/CLK}]
# bound of one core period, clock latency aside
set_max_delay 8.51 -ignore_clock_latency -from $return_word -to [get_clocks spi_sclk]
# no hold check between asynchronous clocks
set_false_path -hold -from $return_word -to [get_clocks spi_sclk]

# link soft reset: a clk register asserts the reset of the link-domain release synchronizer at once
set link_reset_request [get_pins {u_core.u_rst.link_request_q*/CLK}]
# bound of one core period, clock latency aside
set_max_delay 8.51 -ignore_clock_latency -from $link_reset_request -to [get_clocks link_clk]
# no hold check between asynchronous clocks
set_false_path -hold -from $link_reset_request -to [get_clocks link_clk]
