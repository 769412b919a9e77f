// Excerpt of the STIL view, not a complete STIL file: the header, the scan chains with their first
// 6 cells, the procedures, the test setup and the first capture pattern with its scan data cut at 200
// characters a chain. Written by tools/atpg_stil.py with the full file.

STIL 1.0;

// STIL view of the stuck-at patterns of avs_chip_2l, written by tools/atpg_stil.py
// from the pattern generator's files:
//   patterns build/avs_chip_2l/eco1/atpg/patterns.txt sha256 37bbd471c878a9f2c7c9ff1cc232359bdacd5319a326b3640d7f0be745c1bbb6
//   faults build/avs_chip_2l/eco1/atpg/faults.txt sha256 f2ff01d527270ba03d7addd80ff7e44cb44f33aef5ee03f08930e2703a7c1faa
//   netlist named in the patterns avs_chip.v sha256 0201364da5591bd6b9bacd1b41e491afc4f3a2dcec2290667d4d4cf7568e1a6c
// The tester protocol is that of the test chapter, section "Tester protocol".

Header {
  Title "avs_chip_2l stuck-at patterns";
  Source "patterns patterns.txt sha256 37bbd471c878a9f2c7c9ff1cc232359bdacd5319a326b3640d7f0be745c1bbb6";
  Source "faults faults.txt sha256 f2ff01d527270ba03d7addd80ff7e44cb44f33aef5ee03f08930e2703a7c1faa";
  Source "netlist avs_chip.v sha256 0201364da5591bd6b9bacd1b41e491afc4f3a2dcec2290667d4d4cf7568e1a6c";
}

Signals {
  "clk" In;
  "ilink_frame" In;
  "link_clk" In;
  "rst_n" In;
  "scan_en" In;
  "spi_csn" In;
  "spi_mosi" In;
  "spi_sclk" In;
  "sync" In;
  "test_mode" In;
  "ilink_data[15]" In;
  "ilink_data[14]" In;
  "ilink_data[13]" In;
  "ilink_data[12]" In;
  "ilink_data[11]" In;
  "ilink_data[10]" In;
  "ilink_data[9]" In;
  "ilink_data[8]" In;
  "ilink_data[7]" In;
  "ilink_data[6]" In;
  "ilink_data[5]" In;
  "ilink_data[4]" In;
  "ilink_data[3]" In;
  "ilink_data[2]" In;
  "ilink_data[1]" In;
  "ilink_data[0]" In;
  "scan_in[3]" In;
  "scan_in[2]" In;
  "scan_in[1]" In;
  "scan_in[0]" In;
  "irq" Out;
  "olink_frame" Out;
  "spi_miso" Out;
  "olink_data[15]" Out;
  "olink_data[14]" Out;
  "olink_data[13]" Out;
  "olink_data[12]" Out;
  "olink_data[11]" Out;
  "olink_data[10]" Out;
  "olink_data[9]" Out;
  "olink_data[8]" Out;
  "olink_data[7]" Out;
  "olink_data[6]" Out;
  "olink_data[5]" Out;
  "olink_data[4]" Out;
  "olink_data[3]" Out;
  "olink_data[2]" Out;
  "olink_data[1]" Out;
  "olink_data[0]" Out;
  "scan_out[3]" Out;
  "scan_out[2]" Out;
  "scan_out[1]" Out;
  "scan_out[0]" Out;
}

SignalGroups {
  "inputs" = '"clk" + "ilink_frame" + "link_clk" + "rst_n" + "scan_en" + "spi_csn" + "spi_mosi" + "spi_sclk" + "sync" + "test_mode" + "ilink_data[15]" + "ilink_data[14]" + "ilink_data[13]" + "ilink_data[12]" + "ilink_data[11]" + "ilink_data[10]" + "ilink_data[9]" + "ilink_data[8]" + "ilink_data[7]" + "ilink_data[6]" + "ilink_data[5]" + "ilink_data[4]" + "ilink_data[3]" + "ilink_data[2]" + "ilink_data[1]" + "ilink_data[0]" + "scan_in[3]" + "scan_in[2]" + "scan_in[1]" + "scan_in[0]"';
  "outputs" = '"irq" + "olink_frame" + "spi_miso" + "olink_data[15]" + "olink_data[14]" + "olink_data[13]" + "olink_data[12]" + "olink_data[11]" + "olink_data[10]" + "olink_data[9]" + "olink_data[8]" + "olink_data[7]" + "olink_data[6]" + "olink_data[5]" + "olink_data[4]" + "olink_data[3]" + "olink_data[2]" + "olink_data[1]" + "olink_data[0]" + "scan_out[3]" + "scan_out[2]" + "scan_out[1]" + "scan_out[0]"';
  "scan_in" = '"scan_in[0]" + "scan_in[1]" + "scan_in[2]" + "scan_in[3]"';
  "scan_out" = '"scan_out[0]" + "scan_out[1]" + "scan_out[2]" + "scan_out[3]"';
  "inputs_without_clk" = '"ilink_frame" + "link_clk" + "rst_n" + "scan_en" + "spi_csn" + "spi_mosi" + "spi_sclk" + "sync" + "test_mode" + "ilink_data[15]" + "ilink_data[14]" + "ilink_data[13]" + "ilink_data[12]" + "ilink_data[11]" + "ilink_data[10]" + "ilink_data[9]" + "ilink_data[8]" + "ilink_data[7]" + "ilink_data[6]" + "ilink_data[5]" + "ilink_data[4]" + "ilink_data[3]" + "ilink_data[2]" + "ilink_data[1]" + "ilink_data[0]" + "scan_in[3]" + "scan_in[2]" + "scan_in[1]" + "scan_in[0]"';
}

Timing {
  WaveformTable "tester_cycle" {
    Period '40ns';
    Waveforms {
      "inputs_without_clk" { 01 { '0ns' D/U; } }
      "clk" { 0 { '12ns' D; } P { '12ns' D; '32ns' U; } }
      "outputs" { LHX { '0ns' X; '24ns' L/H/X; } }
    }
  }
}

ScanStructures {
  ScanChain "chain0" {
    ScanLength 1853;
    ScanIn "scan_in[0]";
    ScanOut "scan_out[0]";
    ScanMasterClock "clk";
    ScanCells
      "u_core.u_lane0.u_ctx_b.b_dout_q[0]$_DFFE_PP_"
      "u_core.u_lane0.u_ctx_b.cmp_data_read_q$_DFF_P_"
      "u_core.u_lane0.u_ctx_b.b_dout_q[2]$_DFFE_PP_"
      "u_core.u_lane0.u_ctx_b.b_dout_q[1]$_DFFE_PP_"
      "u_core.u_lane0.u_ctx_b.b_dout_q[3]$_DFFE_PP_"
      "u_core.u_lane0.u_ctx_b.a_dout_q[2]$_DFFE_PP_";
      // ... 1847 more cells in the full file
  }
  ScanChain "chain1" {
    ScanLength 1852;
    ScanIn "scan_in[1]";
    ScanOut "scan_out[1]";
    ScanMasterClock "clk";
    ScanCells
      "u_core.g_lane1.u_lane1.u_ctx_a.b_dout_q[12]$_DFFE_PP_"
      "u_core.g_lane1.u_lane1.u_ctx_a.b_dout_q[13]$_DFFE_PP_"
      "u_core.g_lane1.u_lane1.inner_product_s4[14]$_DFFE_PP_"
      "u_core.g_lane1.u_lane1.u_ctx_a.a_dout_q[12]$_DFFE_PP_"
      "u_core.g_lane1.u_lane1.inner_product_s4[13]$_DFFE_PP_"
      "u_core.g_lane1.u_lane1.inner_product_s4[9]$_DFFE_PP_";
      // ... 1846 more cells in the full file
  }
  ScanChain "chain2" {
    ScanLength 1852;
    ScanIn "scan_in[2]";
    ScanOut "scan_out[2]";
    ScanMasterClock "clk";
    ScanCells
      "u_core.g_lane1.u_lane1.u_ctx_a.b_dout_q[26]$_DFFE_PP_"
      "u_core.g_lane1.u_lane1.u_ctx_a.b_dout_q[25]$_DFFE_PP_"
      "u_core.g_lane1.u_lane1.u_ctx_a.b_dout_q[24]$_DFFE_PP_"
      "u_core.g_lane1.u_lane1.u_ctx_a.b_dout_q[22]$_DFFE_PP_"
      "u_core.g_lane1.u_lane1.u_ctx_a.b_dout_q[23]$_DFFE_PP_"
      "u_core.g_lane1.u_lane1.b_s5[4]$_DFFE_PP_";
      // ... 1846 more cells in the full file
  }
  ScanChain "chain3" {
    ScanLength 1852;
    ScanIn "scan_in[3]";
    ScanOut "scan_out[3]";
    ScanMasterClock "clk";
    ScanCells
      "u_core.u_fft.table_addr_a[2]$_DFFE_PP_"
      "u_core.u_fft.table_addr_a[0]$_DFFE_PP_"
      "u_core.u_fft.table_addr_a[3]$_DFFE_PP_"
      "u_core.u_fft.table_addr_a[4]$_DFFE_PP_"
      "u_core.u_fft.table_addr_a[5]$_DFFE_PP_"
      "u_core.u_fft.table_addr_a[1]$_DFFE_PP_";
      // ... 1846 more cells in the full file
  }
}

PatternBurst "atpg_burst" {
  PatList { "atpg_patterns"; }
}

PatternExec {
  PatternBurst "atpg_burst";
}

Procedures {
  "load_unload" {
    W "tester_cycle";
    V { "inputs" = 000111000100000000000000000000; "outputs" = XXXXXXXXXXXXXXXXXXXXXXX; }
    Shift {
      V {
        "scan_in[0]" = #;
        "scan_in[1]" = #;
        "scan_in[2]" = #;
        "scan_in[3]" = #;
        "scan_out[0]" = #;
        "scan_out[1]" = #;
        "scan_out[2]" = #;
        "scan_out[3]" = #;
        "clk" = P;
      }
    }
  }
  "capture_clock" {
    W "tester_cycle";
    V { "inputs_without_clk" = #############################; "clk" = 0; "outputs" = XXXXXXXXXXXXXXXXXXXXXXX; }
    V { "clk" = P; "outputs" = #######################; }
  }
  "capture_reset" {
    W "tester_cycle";
    V { "inputs_without_clk" = #############################; "clk" = 0; "outputs" = XXXXXXXXXXXXXXXXXXXXXXX; }
    V { "rst_n" = 0; }
    V { "rst_n" = 1; }
  }
}

MacroDefs {
  "test_setup" {
    W "tester_cycle";
    V { "inputs" = 000011000100000000000000000000; "outputs" = XXXXXXXXXXXXXXXXXXXXXXX; }
    V { "inputs" = 000011000100000000000000000000; }
    V { "inputs" = 000111000100000000000000000000; }
  }
}

Pattern "atpg_patterns" {
  W "tester_cycle";
  Macro "test_setup";
  // ... the load_unload Calls of patterns 0 to 1
  Ann {* pattern 2 clock *}
  Call "load_unload" {
    "scan_in[0]" = 11001101101110010110100110110011000001011001110001010000010000101010110001110010100110000011011110100110011101100111010111110101100110101111000011110011110001100001001011100110101101100111001111110101; // ... 1653 more characters
    "scan_in[1]" = 00100111000110010000110010101000111000000111011011101000001111101110001100010011001111101000111100000100100000110011001111000110111110000111110010010111001101101001101001010100111111001000111000110100; // ... 1653 more characters
    "scan_in[2]" = 01010001001001111001001001101011100001000101011001100101111011110100101111010100110010100011100100100110000100000011100101000000000110010111000100100001111110000111101010111011001000101011110110010000; // ... 1653 more characters
    "scan_in[3]" = 01000001101110011110001110101001011011100111101111010010010110011100100001011011010011011001101111101001001000001000010100011001000100011001110000110001001101001110011111001101011101001101011011010011; // ... 1653 more characters
    "scan_out[0]" = LHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLH; // ... 1653 more characters
    "scan_out[1]" = HLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHL; // ... 1653 more characters
    "scan_out[2]" = HLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHL; // ... 1653 more characters
    "scan_out[3]" = HLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHL; // ... 1653 more characters
  }
  Call "capture_clock" {
    "inputs_without_clk" = 10101101100101010111000000010;
    "outputs" = HHHLLHLHHLHHLHHHLLHHHLH;
  }
  // ... patterns 3 to 3320 and the last unload
}
