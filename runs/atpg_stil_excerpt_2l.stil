// Excerpt of the STIL view, not a complete STIL file: the header, the scan chains with their first
// 6 cells, the procedures, the test setup and the first capture pattern with its scan data cut at 200
// characters a chain. Written by tools/atpg_stil.py with the full file.

STIL 1.0;

// STIL view of the stuck-at patterns of avs_chip_2l, written by tools/atpg_stil.py
// from the pattern generator's files:
//   patterns build/avs_chip_2l/atpg/patterns.txt sha256 757c548526ff7c6bacde2fc9a4b3c5aaa8487d2c6b9baa83cb431f5003ae0003
//   faults build/avs_chip_2l/atpg/faults.txt sha256 a5a11db2228a79e7f23e24fdb3244e0dd428cd70f7b8a7639698dd629056b4d8
//   netlist named in the patterns avs_chip.v sha256 12c50361aa084715d2f4bd98e48e647f0b24a895d8ae719a034202fc191dd5af
// The tester protocol is that of the test chapter, section "Tester protocol".

Header {
  Title "avs_chip_2l stuck-at patterns";
  Source "patterns patterns.txt sha256 757c548526ff7c6bacde2fc9a4b3c5aaa8487d2c6b9baa83cb431f5003ae0003";
  Source "faults faults.txt sha256 a5a11db2228a79e7f23e24fdb3244e0dd428cd70f7b8a7639698dd629056b4d8";
  Source "netlist avs_chip.v sha256 12c50361aa084715d2f4bd98e48e647f0b24a895d8ae719a034202fc191dd5af";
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
    "scan_in[0]" = 01011000110010100111111101110001010101110010110000110111101110110100001000110011100000011101110100110100110001000110111010111001010011001010010110111000011111100100011011001001000100101100111000011100; // ... 1653 more characters
    "scan_in[1]" = 01100110110011100100011100110110101110101000111010010001111001110110000001011101100011110110111001011100110110010011001000000010000001001110101100000110010101010001010010001010110011101010110100001110; // ... 1653 more characters
    "scan_in[2]" = 01001101011000011000000110110000011111111001110100011010101110000100101101110000000110010110001011010110001000111001100010100100000000110101011011011110100011101000010100101001110001110000010111100000; // ... 1653 more characters
    "scan_in[3]" = 01001111011001110001111110011111110111001011100000101101010100001011011110010001000111111100111100110010100010011100101111010100110000111010000011011100101100110101010011110100001001000001111011110000; // ... 1653 more characters
    "scan_out[0]" = LHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLH; // ... 1653 more characters
    "scan_out[1]" = HLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHL; // ... 1653 more characters
    "scan_out[2]" = HLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHL; // ... 1653 more characters
    "scan_out[3]" = HLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHL; // ... 1653 more characters
  }
  Call "capture_clock" {
    "inputs_without_clk" = 00101000111100001101011110100;
    "outputs" = HHHLHHHLHLHHHLLLHHHHHHL;
  }
  // ... patterns 3 to 3334 and the last unload
}
