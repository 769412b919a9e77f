# Release 2.3: the second functional ECO of this level (make eco2), judged as its own design
# The settings are the level's release configuration's, with the ECO's files: its design description lists the
# patched copy of the RTL (eco/eco1.patch and eco/eco2.patch applied by make), files.synth is that copy's synthesis,
# and the layout is release 2.2's routed database with the ECO's cells. [frozen] compares the layout with release
# 2.2's.
include = "signoff/avs_chip.limits.toml"
design = "designs/avs_chip_eco2.json"
patience = 4

# the power workload and its window: by default the peak-current window of the full-load run; the project's power
# report runs the same check on the tick and spectral windows of each workload by -D
[vars]
workload = "test=full"
window_start = "peak_window_start_ns"
window_end = "peak_window_end_ns"

[files]
synth = "build/eco2/synth/avs_chip.v"
def = "build/eco2/final/avs_chip.def"
gds = "build/eco2/final/avs_chip.gds"

# the pad ring's timing views, corner by corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]
[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# the layout reads the flow platform's views of the kit, which also hold the pads and bond pads
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/avs_chip_func.sdc"]
[[mode]]
name = "shift"
sdc = ["constraints/avs_chip_shift.sdc"]
[[mode]]
name = "capture"
sdc = ["constraints/avs_chip_capture.sdc"]

# scan is stitched in the layout; the RTL holds the scan ports with outputs tied low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after a first placement"

# Scan ports have no budget in the specification's limits. In function mode scan_in only feeds the first flop of a
# chain behind the held scan enable; in the test modes every port is timed against the 40 ns clk at its pad.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.0]
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
# irq is a level from a clk register; the specification gives it a load but no budget, so it is held to one period
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.0]
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.0]

# The board's 10 pF on an output pad's outside pin lies above the pad's Liberty capacitance limit, though within the
# range of its delay tables; the pins are held to their tables' range instead.
[[timing.macro_pin]]
name = ["g_pad_olink_data*/pad", "g_pad_scan_out*/pad", "u_pad_olink_frame.u_pad/pad", "u_pad_spi_miso.u_pad/pad",
        "u_pad_irq.u_pad/pad"]
reason = "board load on the outside pin of an output pad"

# Coverage exclusions: code that no input can reach
[[coverage.exclude]]
module = "fft_engine"
text = ["default: begin"]
reason = "the phase register has five states of eight codes, and no transition leads to the other three"
[[coverage.exclude]]
module = "k0_seed"
text = ["default: begin"]
reason = "the state register has nine states of sixteen codes, and no transition leads to the other seven"
[[coverage.exclude]]
module = "mbist_ctrl"
text = ["default: begin"]
reason = "the state register has six states of eight codes, and no transition leads to the other two"
[[coverage.exclude]]
module = "peak_search"
text = ["default: begin"]
reason = "the state register has seven states of eight codes, and no transition leads to the eighth"
[[coverage.exclude]]
module = "power_avg"
text = ["default: begin"]
reason = "the job state register has seven states of eight codes, and no transition leads to the eighth"
[[coverage.exclude]]
module = "track_assoc"
text = ["default: begin", "default: trk_rd_data <= '0;"]
reason = "the state register has thirteen states of sixteen codes and no transition leads to the other three; the fourth slice of a track word is answered by the register file without a table read, so slice 3 never reaches the unit"
[[coverage.exclude]]
module = "cos_table"
text = ["default: entry = 16'd0;"]
reason = "no port is read above 256: the FFT reads at most 256 on either port, and the track unit reads 256 - m/2 with m clamped to 2 to 126"
[[coverage.exclude]]
module = "out_buffer"
text = ["rd_index == 2'd3"]
reason = "the link transmitter names only buffers 0 to 2; index 3 reads zero so that the read port is defined for every index"

# lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a chain that passes from one clock tree to another holds its bit in a lockup latch for half a cycle"

# crossings and asynchronous inputs
# The SPI domain's flops are reset by rst_n alone. Their clock runs only during a transfer, with spi_csn low, and
# the host starts none while rst_n is low or in the microsecond after it rises, so their release meets no edge.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
modes = ["func"]
reason = "the SPI clock is stopped when rst_n rises, so the SPI flops need no release synchronizer"
[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_rst.link_request_q"]
to = ["u_core.u_rst.u_clk_release.stage_q", "u_core.u_rst.u_link_release.stage_q"]
modes = ["func"]
reason = "chip reset and the link soft reset request, released through the clk and link reset synchronizers"
# Every other register's reset comes from rst_ctrl. rst_n asserts it at once through that logic, and in test mode
# passes through as it is so that scan controls it; the release comes only from the synchronizers above.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assertion of every reset through rst_ctrl, whose release is synchronized"
[[crossing]]
scheme = "synchroniser"
from = ["sync"]
reason = "the drive's sample strobe, an outside pin"
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_rx.event_toggle_q", "u_core.u_link_rx.word_gray", "u_core.u_link_tx.pub_ack",
        "u_core.u_link_tx.release_toggle", "u_core.u_link_tx.stale_q", "u_core.u_link_tx.stale_toggle_q",
        "u_core.u_out_buffer.pub_toggle", "u_core.u_regs.spi_ret_toggle", "u_core.u_spi.late_toggle",
        "u_core.u_spi.req_toggle", "u_core.u_tick_seq.core_ready", "u_core.u_tick_seq.release_gray",
        "u_core.u_clocks.link_idle_q"]
reason = "event toggles, the Gray word and release counts, publish and release toggles, the ready and stale levels, the link gate's state"
[[crossing]]
scheme = "qualified"
from = ["u_core.u_in_buffer.words[*].q", "u_core.u_in_buffer.error_flag"]
reason = "input words and error flags, read only after the synchronized Gray word count covers them"
[[crossing]]
scheme = "qualified"
from = ["u_core.u_out_buffer.words[*].q", "u_core.u_out_buffer.pub_index"]
reason = "output words and the published index, read only after the synchronized publish toggle announces them"
[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.req_word"]
reason = "SPI request word, held from the request toggle until the core has taken it"
[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.spi_ret_word"]
reason = "SPI read-return word, held from the return toggle until the SPI side has shifted it out"

[power]
workload = "$workload"
from_ns = "$window_start"
to_ns = "$window_end"

# The ECO starts from release 2.2's routed layout of this level, which make eco still rebuilds byte for byte. The
# released cells keep their places and masters; filler cells are taken out and put back around the new cells.
[frozen]
start = "build/eco1/final/avs_chip.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_core.u_link_tx._162_", "u_core.u_regs._1877_", "load_slew9506", "fanout7820", "fanout7253", "rebuffer4375", "fanout7278", "rebuffer4376", "rebuffer4374", "rebuffer4377", "rebuffer4373", "rebuffer4372", "u_core.u_regs._1375_", "u_core.u_regs._1851_", "u_core.u_regs._1876_", "load_slew7762", "load_slew7764"]
reason = "gates of the old D and enable logic of the registers that the ECO changes (the lane settings in effect, their pending flag, the last sync level) and the buffers on that logic, which lost their only loads when those pins moved to the ECO's new cones, and were removed with no other change (the ECO's change report lists them)"
