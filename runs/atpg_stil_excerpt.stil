// Excerpt of the STIL view, not a complete STIL file: the header, the scan chains with their first
// 6 cells, the procedures, the test setup and the first capture pattern with its scan data cut at 200
// characters a chain. Written by tools/atpg_stil.py with the full file.

STIL 1.0;

// STIL view of the stuck-at patterns of avs_chip, written by tools/atpg_stil.py
// from the pattern generator's files:
//   patterns build/eco2/atpg/patterns.txt sha256 71203d8426f78f40618661f3bbc882601db04ed8002ac8a055d00f1225ceb90f
//   faults build/eco2/atpg/faults.txt sha256 01cb714dd3793d6bf7a04f0585f22e9c21ad6c33e7bca9570406357969533c16
//   netlist named in the patterns avs_chip.v sha256 02b258bb163ce5d77062923f57a8c67a7d08e7d8bcecadfe0fbfa03557c9afbf
// The tester protocol is that of the test chapter, section "Tester protocol".

Header {
  Title "avs_chip stuck-at patterns";
  Source "patterns patterns.txt sha256 71203d8426f78f40618661f3bbc882601db04ed8002ac8a055d00f1225ceb90f";
  Source "faults faults.txt sha256 01cb714dd3793d6bf7a04f0585f22e9c21ad6c33e7bca9570406357969533c16";
  Source "netlist avs_chip.v sha256 02b258bb163ce5d77062923f57a8c67a7d08e7d8bcecadfe0fbfa03557c9afbf";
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
    ScanLength 1648;
    ScanIn "scan_in[0]";
    ScanOut "scan_out[0]";
    ScanMasterClock "clk";
    ScanCells
      "u_core.u_lane0.u_ctx_b.b_dout_q[2]$_DFFE_PP_"
      "u_core.u_lane0.u_ctx_b.b_dout_q[3]$_DFFE_PP_"
      "u_core.u_lane0.u_ctx_b.b_dout_q[6]$_DFFE_PP_"
      "u_core.u_lane0.u_ctx_b.b_dout_q[4]$_DFFE_PP_"
      "u_core.u_lane0.u_ctx_b.b_dout_q[5]$_DFFE_PP_"
      "u_core.u_lane0.u_ctx_b.b_dout_q[1]$_DFFE_PP_";
      // ... 1642 more cells in the full file
  }
  ScanChain "chain1" {
    ScanLength 1647;
    ScanIn "scan_in[1]";
    ScanOut "scan_out[1]";
    ScanMasterClock "clk";
    ScanCells
      "u_core.u_track.u_seed.state_q[1]$_DFFE_PN0P_"
      "u_core.u_track.u_seed.state_q[0]$_DFFE_PN0P_"
      "u_core.u_track.u_seed.weight_q[1]$_DFFE_PP_"
      "u_core.u_track.u_seed.state_q[2]$_DFFE_PN0P_"
      "u_core.u_track.u_seed.weight_q[0]$_DFFE_PP_"
      "u_core.u_track.u_seed.state_q[3]$_DFFE_PN0P_";
      // ... 1641 more cells in the full file
  }
  ScanChain "chain2" {
    ScanLength 1647;
    ScanIn "scan_in[2]";
    ScanOut "scan_out[2]";
    ScanMasterClock "clk";
    ScanCells
      "u_core.u_out_buffer.words[19].q[9]$_DFF_P_"
      "u_core.u_out_buffer.words[35].q[9]$_DFF_P_"
      "u_core.u_out_buffer.words[43].q[8]$_DFF_P_"
      "u_core.u_out_buffer.words[3].q[9]$_DFF_P_"
      "u_core.u_out_buffer.words[13].q[8]$_DFF_P_"
      "u_core.u_out_buffer.words[43].q[9]$_DFF_P_";
      // ... 1641 more cells in the full file
  }
  ScanChain "chain3" {
    ScanLength 1647;
    ScanIn "scan_in[3]";
    ScanOut "scan_out[3]";
    ScanMasterClock "clk";
    ScanCells
      "u_core.u_capture.write_buf$_DFFE_PN0P_"
      "u_core.u_capture.capturing$_DFFE_PN0P_"
      "u_core.u_capture.u_buf1.cmp_read_q$_DFF_P_"
      "u_core.u_capture.u_buf1.cmp_check_q$_DFF_P_"
      "u_core.u_capture.buf_full[0]$_DFFE_PN0P_"
      "u_core.u_capture.buf_full[1]$_DFFE_PN0P_";
      // ... 1641 more cells in the full file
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
    "scan_in[0]" = 11110001010011101001100100110011011011111011011010010000010111010010110001101011100100011000101100011111010100011100011001010110110110100111001111100101000100101100100001110100001000101001111111101011; // ... 1448 more characters
    "scan_in[1]" = 01011000100101110110110111110010001100101000111101100101010101110001010111111101000110101101001101101111000110010001101110101011010111010010111001010010010100011110000101100110101111001001000000010011; // ... 1448 more characters
    "scan_in[2]" = 01100101101001011100001000110101101011111010110010010101101101100010011111100000001000001111011110011110110001011000000111110011100100000010110100001001110001100011101110000011001001010111101101110110; // ... 1448 more characters
    "scan_in[3]" = 00100101001010100111010011110011001000111010010110101111010010100001011101010001111111010100100010000111111010111000111110110000000000001000010101111100110100010010001110010111101010101111001110101101; // ... 1448 more characters
    "scan_out[0]" = HLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHL; // ... 1448 more characters
    "scan_out[1]" = LHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLH; // ... 1448 more characters
    "scan_out[2]" = LHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLH; // ... 1448 more characters
    "scan_out[3]" = LHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLH; // ... 1448 more characters
  }
  Call "capture_clock" {
    "inputs_without_clk" = 10101100101111110111110110110;
    "outputs" = HHHLLLLHHHLHHHLLHLLLHHH;
  }
  // ... patterns 3 to 3165 and the last unload
}
