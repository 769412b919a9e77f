// Excerpt of the STIL view, not a complete STIL file: the header, the scan chains with their first
// 6 cells, the procedures, the test setup and the first capture pattern with its scan data cut at 200
// characters a chain. Written by tools/atpg_stil.py with the full file.

STIL 1.0;

// STIL view of the stuck-at patterns of avs_chip_2l, written by tools/atpg_stil.py
// from the pattern generator's files:
//   patterns build/avs_chip_2l/eco2/atpg/patterns.txt sha256 8981cd9ab132d7e8a0de8eaa98716b080477bac1f7cb157730be2342cb4a4c69
//   faults build/avs_chip_2l/eco2/atpg/faults.txt sha256 8d99124ec46c44b4ca76152c346c1a617f368737951b332351757b21cbab2edb
//   netlist named in the patterns avs_chip.v sha256 a37068c57d4c74666cfa6d6e038863b2c5fa95fd8c822231a4e388f772202b39
// The tester protocol is that of the test chapter, section "Tester protocol".

Header {
  Title "avs_chip_2l stuck-at patterns";
  Source "patterns patterns.txt sha256 8981cd9ab132d7e8a0de8eaa98716b080477bac1f7cb157730be2342cb4a4c69";
  Source "faults faults.txt sha256 8d99124ec46c44b4ca76152c346c1a617f368737951b332351757b21cbab2edb";
  Source "netlist avs_chip.v sha256 a37068c57d4c74666cfa6d6e038863b2c5fa95fd8c822231a4e388f772202b39";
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
    "scan_in[0]" = 11110110100101111101110111111111011101011010011110111110111111101101110011000100011010110110010110111010010111001101011100111000011001000011100110001000101011111101001010000110010111111000101110001011; // ... 1653 more characters
    "scan_in[1]" = 00001110101111011101000101010001011101101101111011101111110011010111000001110010010011000011000011101000010100001010111110111111011100100001101101011101001011111010001100111000100111000011111100010111; // ... 1653 more characters
    "scan_in[2]" = 00110011001111010111011011000111000111100110011011000010001111011011110001101111001101010000001011101001100100111111010011011111110001010011100110101110010011000011111110000100000001110110110001011011; // ... 1653 more characters
    "scan_in[3]" = 00000111100000110010111000100001101010101011000001011001001001111100001111111101000101100001000110000000001000001010110010000111010110101110010110111000010101011000100110111101100001110101001010011001; // ... 1653 more characters
    "scan_out[0]" = LHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLH; // ... 1653 more characters
    "scan_out[1]" = HLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHL; // ... 1653 more characters
    "scan_out[2]" = HLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHL; // ... 1653 more characters
    "scan_out[3]" = HLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHL; // ... 1653 more characters
  }
  Call "capture_clock" {
    "inputs_without_clk" = 10100000110110100000011010100;
    "outputs" = HLHHLLLLHLLLLLLLHLLLLLH;
  }
  // ... patterns 3 to 3348 and the last unload
}
