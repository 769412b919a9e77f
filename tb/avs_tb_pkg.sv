package avs_tb_pkg;

  // register addresses
  localparam logic [14:0] REG_ID = 15'h000;
  localparam logic [14:0] REG_CONTROL = 15'h001;
  localparam logic [14:0] REG_STATUS = 15'h002;
  localparam logic [14:0] REG_IRQ_ENABLE = 15'h003;
  localparam logic [14:0] REG_IRQ_STATUS = 15'h004;
  localparam logic [14:0] REG_AXIS_ENABLE = 15'h005;
  localparam logic [14:0] REG_ADAPT_ENABLE = 15'h006;
  localparam logic [14:0] REG_AXIS_CFG = 15'h010;
  localparam logic [14:0] REG_SPEC_CFG = 15'h020;
  localparam logic [14:0] REG_PEAK_THRESHOLD = 15'h021;
  localparam logic [14:0] REG_TRACK_CFG = 15'h022;
  localparam logic [14:0] REG_TICK_CYCLES_LAST = 15'h030;
  localparam logic [14:0] REG_TICK_CYCLES_MAX = 15'h031;
  localparam logic [14:0] REG_CNT_DROPPED = 15'h040;
  localparam logic [14:0] REG_CNT_SHORT = 15'h041;
  localparam logic [14:0] REG_CNT_LONG = 15'h042;
  localparam logic [14:0] REG_CNT_STALE = 15'h043;
  localparam logic [14:0] REG_CNT_TICKS = 15'h044;
  localparam logic [14:0] REG_MBIST_CONTROL = 15'h050;
  localparam logic [14:0] REG_MBIST_RESULT = 15'h051;
  localparam logic [14:0] REG_SEED_K0_HI = 15'h060;
  localparam logic [14:0] REG_SEED_K0_LO = 15'h061;
  localparam logic [14:0] REG_SEED_CMD = 15'h062;
  localparam logic [14:0] REG_POWER = 15'h0800;
  localparam logic [14:0] REG_TRACK = 15'h1000;

  localparam logic [15:0] CHIP_ID = 16'hA51C;

  // CONTROL bits
  localparam int CONTROL_CORE_RESET = 0;
  localparam int CONTROL_LINK_RESET = 1;
  localparam int CONTROL_SPEC_RUN = 2;
  localparam int CONTROL_TRACK_SEED_EN = 3;

  // STATUS bits
  localparam int STATUS_CORE_READY = 0;
  localparam int STATUS_CLEARING = 1;
  localparam int STATUS_MBIST_BUSY = 2;
  localparam int STATUS_MBIST_DONE = 3;
  localparam int STATUS_MBIST_REFUSED = 4;
  localparam int STATUS_STALE = 5;
  localparam int STATUS_LANES_BUSY = 6;
  localparam int STATUS_SPEC_BUSY = 7;

  // IRQ_STATUS bits
  localparam int IRQ_MBIST_DONE = 0;
  localparam int IRQ_FRAME_DROPPED = 1;
  localparam int IRQ_FRAME_SHORT = 2;
  localparam int IRQ_FRAME_LONG = 3;
  localparam int IRQ_OUTPUT_STALE = 4;
  localparam int IRQ_TRACK_EVENT = 5;
  localparam int IRQ_CLEAR_DONE = 6;
  localparam int IRQ_SPI_READ_LATE = 7;

  localparam int MACRO_COUNT = 11;
  localparam int AXES = 16;

  // clock periods in ns
  localparam real CLK_PERIOD_NS = 8.51;
  localparam real LINK_PERIOD_NS = 20.0;
  localparam real SCLK_PERIOD_NS = 100.0;

  // link and tick timing
  localparam real MIN_TICK_PERIOD_NS = 1600.0;
  localparam real TICK_PERIOD_NS = 10000.0;
  localparam int TICK_CYCLES_TWO_LANES = 72;
  localparam int TICK_CYCLES_ONE_LANE = 136;
  localparam real SPI_CSN_HIGH_MIN_NS = 100.0;

endpackage
