{
  "top": "avs_chip",
  "files": [
    "rtl/avs_pkg.sv",
    "rtl/cg_cell.sv",
    "rtl/clk_mux.sv",
    "rtl/clock_ctrl.sv",
    "rtl/cos_table.sv",
    "rtl/fft_butterfly.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/fft_engine.sv",
    "rtl/in_buffer.sv",
    "rtl/irq_ctrl.sv",
    "rtl/sync_2ff.sv",
    "rtl/link_rx.sv",
    "rtl/link_tx.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/notch_lane.sv",
    "rtl/out_buffer.sv",
    "rtl/peak_divider.sv",
    "rtl/peak_search.sv",
    "rtl/sram_1p_512x32.sv",
    "rtl/power_avg.sv",
    "rtl/reg_file.sv",
    "rtl/rst_ctrl.sv",
    "rtl/spec_capture.sv",
    "rtl/spi_slave.sv",
    "rtl/tick_seq.sv",
    "rtl/k0_seed.sv",
    "rtl/sram_1p_256x48.sv",
    "rtl/track_assoc.sv",
    "rtl/avs_core.sv",
    "rtl/pad_in.sv",
    "rtl/pad_iovdd.sv",
    "rtl/pad_iovss.sv",
    "rtl/pad_out16.sv",
    "rtl/pad_vdd.sv",
    "rtl/pad_vss.sv",
    "rtl/avs_chip.sv"
  ],
  "inc": [],
  "defines": [
    "AVS_TWO_LANES"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "link_clk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "spi_sclk",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "avs_tb",
    "files": [
      "tb/avs_tb_pkg.sv",
      "tb/link_source.sv",
      "tb/link_monitor.sv",
      "tb/spi_master.sv",
      "tb/avs_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=full",
      "+test=partial",
      "+test=idle",
      "+test=mbist",
      "+test=mbist_busy",
      "+test=resets",
      "+test=spi",
      "+test=link_errors",
      "+test=notch",
      "+test=spectral",
      "+test=test_mode",
      "+test=compact"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/chip.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/avs_chip_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
