include = "signoff/avs_chip.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/avs_chip.v"
def = "build/flow/final/avs_chip.def"
gds = "build/flow/final/avs_chip.gds"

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

# The board's 10 pF on an output pad's outside pin lies above the pad's Liberty capacitance limit, though within the
# range of its delay tables; the pins are held to their tables' range instead.
[[timing.macro_pin]]
name = ["g_pad_olink_data*/pad", "g_pad_scan_out*/pad", "u_pad_olink_frame.u_pad/pad", "u_pad_spi_miso.u_pad/pad",
        "u_pad_irq.u_pad/pad"]
reason = "board load on the outside pin of an output pad"
