set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(THREADS)

# slow corner: cells first, since the first library sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# wires of the process
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# cells that synthesis may not use
# pads would otherwise serve as buffers; scan flops come from the scan step; the test-enable gate is the only gate
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
unset_dont_use sg13g2_slgcp_1

# sources, package first
set sources {}
foreach file $::env(RTL_FILES) {
    if {[string match *_pkg.sv $file]} { set sources [linsert $sources 0 $file] } else { lappend sources $file }
}
set defines {}
foreach name $::env(SYNTH_DEFINES) { lappend defines -define $name }
read_rtl -top $top {*}$defines {*}$sources

# units of the core stay apart so that every cell keeps its unit's name
# The second lane stands in a generate block, present only with two lanes.
set units {}
foreach unit {u_link_rx u_in_buffer u_tick_seq u_lane0 g_lane1.u_lane1 u_out_buffer u_link_tx u_capture u_fft u_power
              u_peak u_track u_spi u_regs u_mbist u_rst u_irq u_clocks} {
    lappend units u_core.$unit/cell
}
set_keep_hierarchy -as_named $units

# registers as the RTL writes them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# register-level clock gates on the kit's gate with test enable
set_clock_gating -cells sg13g2_slgcp_1

# constraints under the names that synthesis gives
# The constraints name the cells of the flat layout (u_core.u_regs.x); during synthesis the cells of a kept unit
# stand behind a slash (u_core.u_regs/x). Synthesis reads a copy of the file with those names.
set file [open $::env(SYNTH_SDC)]
set constraints [read $file]
close $file
foreach unit $units {
    set path [lindex [split $unit /] 0]
    set constraints [string map [list "$path." "$path/"] $constraints]
}
set constraints [string map [list "u_core.*" "u_core.*/*"] $constraints]

# clock gating view of the reset and test-mode inputs
# Synthesis keeps the multiplexer of every enable that lies behind a set or clear which is untimed or on a timing
# exception. Every core reset comes from rst_n through the reset controller, whose test-mode multiplexer also passes
# rst_n itself, so with rst_n under its crossing bound and test_mode untimed no register behind a core reset would get
# a clock gate. Synthesis therefore times rst_n and test_mode as plain inputs of clk and keeps sync's bounds alone;
# the paths that clk launches into the link and SPI domains, which the layout's constraints bound as crossings, are
# not timed here. Layout and sign-off read the constraints file unchanged.
set async_lines {
    {set_max_delay 8.51 -ignore_clock_latency -from [get_ports {rst_n sync}]}
    {set_false_path -hold -from [get_ports {rst_n sync}]}
}
foreach line $async_lines {
    if {[string first $line $constraints] < 0} {
        error "the constraints no longer hold the line '$line' that synthesis replaces"
    }
    set constraints [string map [list $line [string map {{rst_n sync} sync} $line]] $constraints]
}
append constraints "\n# synthesis only\n"
append constraints "set_input_delay -clock clk 0.0 \[get_ports test_mode\]\n"
append constraints "set_false_path -from \[get_clocks clk\] -to \[get_clocks {link_clk spi_sclk}\]\n"
set file [open $out/synthesis.sdc w]
puts -nonewline $file $constraints
close $file
read_sdc $out/synthesis.sdc

# every pad of the ring stays, also one whose input nothing reads yet (scan_in before the chains are stitched)
set pads [get_cells -hierarchical -filter "ref_name =~ sg13g2_IOPad*"]
if {[llength $pads]} {
    set_dont_touch $pads
} elseif {$top eq "avs_chip"} {
    error "the chip has no pad cells"
}
synthesize -stages $out/stages
write_hints $out/hints
write_netlist -flat -paths $out/$top.v

report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_checks -path_count 10 > $out/checks.txt
