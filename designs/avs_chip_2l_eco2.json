{
  "top": "avs_chip",
  "files": [
    "build/avs_chip_2l/eco2/rtl/avs_pkg.sv",
    "build/avs_chip_2l/eco2/rtl/cg_cell.sv",
    "build/avs_chip_2l/eco2/rtl/clk_mux.sv",
    "build/avs_chip_2l/eco2/rtl/clock_ctrl.sv",
    "build/avs_chip_2l/eco2/rtl/cos_table.sv",
    "build/avs_chip_2l/eco2/rtl/fft_butterfly.sv",
    "build/avs_chip_2l/eco2/rtl/sram_2p_256x32.sv",
    "build/avs_chip_2l/eco2/rtl/fft_engine.sv",
    "build/avs_chip_2l/eco2/rtl/in_buffer.sv",
    "build/avs_chip_2l/eco2/rtl/irq_ctrl.sv",
    "build/avs_chip_2l/eco2/rtl/sync_2ff.sv",
    "build/avs_chip_2l/eco2/rtl/link_rx.sv",
    "build/avs_chip_2l/eco2/rtl/link_tx.sv",
    "build/avs_chip_2l/eco2/rtl/mbist_ctrl.sv",
    "build/avs_chip_2l/eco2/rtl/notch_lane.sv",
    "build/avs_chip_2l/eco2/rtl/out_buffer.sv",
    "build/avs_chip_2l/eco2/rtl/peak_divider.sv",
    "build/avs_chip_2l/eco2/rtl/peak_search.sv",
    "build/avs_chip_2l/eco2/rtl/sram_1p_512x32.sv",
    "build/avs_chip_2l/eco2/rtl/power_avg.sv",
    "build/avs_chip_2l/eco2/rtl/reg_file.sv",
    "build/avs_chip_2l/eco2/rtl/rst_ctrl.sv",
    "build/avs_chip_2l/eco2/rtl/spec_capture.sv",
    "build/avs_chip_2l/eco2/rtl/spi_slave.sv",
    "build/avs_chip_2l/eco2/rtl/tick_seq.sv",
    "build/avs_chip_2l/eco2/rtl/k0_seed.sv",
    "build/avs_chip_2l/eco2/rtl/sram_1p_256x48.sv",
    "build/avs_chip_2l/eco2/rtl/track_assoc.sv",
    "build/avs_chip_2l/eco2/rtl/avs_core.sv",
    "build/avs_chip_2l/eco2/rtl/pad_in.sv",
    "build/avs_chip_2l/eco2/rtl/pad_iovdd.sv",
    "build/avs_chip_2l/eco2/rtl/pad_iovss.sv",
    "build/avs_chip_2l/eco2/rtl/pad_out16.sv",
    "build/avs_chip_2l/eco2/rtl/pad_vdd.sv",
    "build/avs_chip_2l/eco2/rtl/pad_vss.sv",
    "build/avs_chip_2l/eco2/rtl/avs_chip.sv"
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
