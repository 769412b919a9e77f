# Monsoon-AVS two-lane chip (the derivative with two notch lanes and 11 SRAMs): the specification's limits.
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                     # ceiling: twice the planned 31,000 cells of the two-lane chip

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 1.6                 # 2% per rail at 1.25 times full-load power

[timing]
max_delay_ns = 8.51               # longest bound on a crossing or an asynchronous input: one core period

# Functional mode: three asynchronous clocks. Setup uncertainty 3% of each period, hold 50 ps.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.51                  # 117.5 MHz
uncertainty_ns = [0.05, 0.256]
[[timing.clock]]
name = "link_clk"
modes = ["func"]
period_ns = 20.0                  # 50 MHz
uncertainty_ns = [0.05, 0.6]
[[timing.clock]]
name = "spi_sclk"
modes = ["func"]
period_ns = 100.0                 # 10 MHz
uncertainty_ns = [0.05, 3.0]
# Scan shift and capture: the core clock pad at 25 MHz.
[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Link inputs valid 9 ns after link_clk at the pad.
[[timing.port]]
name = "ilink_*"
modes = ["func"]
input_ns = [0.0, 9.0]
against = "pin"
# Link outputs valid within 12 ns of link_clk at the pad, into 10 pF.
[[timing.port]]
name = "olink_*"
modes = ["func"]
output_ns = [0.0, 8.0]
load_ff = 10000
against = "pin"
# SPI input and output delays 40 ns.
[[timing.port]]
name = "spi_mosi"
modes = ["func"]
input_ns = [0.0, 40.0]
against = "pin"
[[timing.port]]
name = "spi_csn"
modes = ["func"]
input_ns = [0.0, 40.0]
against = "pin"
[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 40.0]
load_ff = 10000
against = "pin"
# Every port: a board driver of drive 8 at most, and 10 pF on every output.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_8"
load_ff = 10000

[routing]
top_layer = "Metal5"              # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"    # core grid on Metal5, TopMetal1 and TopMetal2

[decks]
density = true                    # the chip is filled

# A tick's 128 section updates within 72 cycles of the last sample: two lanes, each retiring one section update a
# cycle.
[[goal]]
figure = "bench_tick_cycles"
max = 72

# The two-lane outline for 52% core utilization, fixed at the two-lane RTL freeze: a die 2,661.12 um square.
[[goal]]
figure = "die_area_um2"
max = 7081600
