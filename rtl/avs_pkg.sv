package avs_pkg;

  // chip identity
  localparam logic [15:0] CHIP_ID = 16'hA51C;

  // memories under test, numbered as in bist_sel, bist_fail and MBIST_RESULT
  localparam int MACRO_COUNT = 11;
  localparam int MACRO_LANE0_A = 0;
  localparam int MACRO_LANE0_B = 1;
  localparam int MACRO_LANE1_A = 2;
  localparam int MACRO_LANE1_B = 3;
  localparam int MACRO_FFT_BANK0 = 4;
  localparam int MACRO_FFT_BANK1 = 5;
  localparam int MACRO_CAPTURE_BUF0 = 6;
  localparam int MACRO_CAPTURE_BUF1 = 7;
  localparam int MACRO_POWER_BUF0 = 8;
  localparam int MACRO_POWER_BUF1 = 9;
  localparam int MACRO_TRACKS = 10;

  // broadcast request of the memory BIST, registered at every macro
  typedef struct packed {
    logic       en;
    logic       port_b;
    logic       men;
    logic       wen;
    logic       ren;
    logic [8:0] addr;
    logic       data;
    logic       cmp;
    logic       clear;
  } bist_req_t;

  localparam bist_req_t BIST_IDLE = '0;

  // register addresses (15-bit word address)
  localparam logic [14:0] ADDR_ID = 15'h000;
  localparam logic [14:0] ADDR_CONTROL = 15'h001;
  localparam logic [14:0] ADDR_STATUS = 15'h002;
  localparam logic [14:0] ADDR_IRQ_ENABLE = 15'h003;
  localparam logic [14:0] ADDR_IRQ_STATUS = 15'h004;
  localparam logic [14:0] ADDR_AXIS_ENABLE = 15'h005;
  localparam logic [14:0] ADDR_ADAPT_ENABLE = 15'h006;
  localparam logic [14:0] ADDR_AXIS_CFG = 15'h010;
  localparam logic [14:0] ADDR_SPEC_CFG = 15'h020;
  localparam logic [14:0] ADDR_PEAK_THRESHOLD = 15'h021;
  localparam logic [14:0] ADDR_TRACK_CFG = 15'h022;
  localparam logic [14:0] ADDR_TICK_CYCLES_LAST = 15'h030;
  localparam logic [14:0] ADDR_TICK_CYCLES_MAX = 15'h031;
  localparam logic [14:0] ADDR_CNT_DROPPED = 15'h040;
  localparam logic [14:0] ADDR_CNT_SHORT = 15'h041;
  localparam logic [14:0] ADDR_CNT_LONG = 15'h042;
  localparam logic [14:0] ADDR_CNT_STALE = 15'h043;
  localparam logic [14:0] ADDR_CNT_TICKS = 15'h044;
  localparam logic [14:0] ADDR_MBIST_CONTROL = 15'h050;
  localparam logic [14:0] ADDR_MBIST_RESULT = 15'h051;
  localparam logic [14:0] ADDR_SEED_K0_HI = 15'h060;
  localparam logic [14:0] ADDR_SEED_K0_LO = 15'h061;
  localparam logic [14:0] ADDR_SEED_CMD = 15'h062;
  localparam logic [14:0] ADDR_POWER_BASE = 15'h0800;
  localparam logic [14:0] ADDR_TRACK_BASE = 15'h1000;

  // interrupt status bits
  localparam int IRQ_MBIST_DONE = 0;
  localparam int IRQ_FRAME_DROPPED = 1;
  localparam int IRQ_FRAME_SHORT = 2;
  localparam int IRQ_FRAME_LONG = 3;
  localparam int IRQ_OUTPUT_STALE = 4;
  localparam int IRQ_TRACK_EVENT = 5;
  localparam int IRQ_CLEAR_DONE = 6;
  localparam int IRQ_SPI_READ_LATE = 7;
  localparam int IRQ_COUNT = 8;

  // spi frame lengths in sclk edges
  localparam int SPI_WRITE_BITS = 32;
  localparam int SPI_READ_BITS = 40;

endpackage
