// Excerpt of the STIL view, not a complete STIL file: the header, the scan chains with their first
// 6 cells, the procedures, the test setup and the first capture pattern with its scan data cut at 200
// characters a chain. Written by tools/atpg_stil.py with the full file.

STIL 1.0;

// STIL view of the stuck-at patterns of avs_chip, written by tools/atpg_stil.py
// from the pattern generator's files:
//   patterns build/atpg/patterns.txt sha256 041d14fa31ac58fc55b401a176c84ac9c43a421f10c80acf8affe3a4c7bf0c45
//   faults build/atpg/faults.txt sha256 a8b231ddfbdfe66e9381807bf773d17f17015e2b2624e9a408391f3eafa3ad6c
//   netlist named in the patterns avs_chip.v sha256 85f1c1b5dbcf84e90af47d2910c84035e61a997387a114deaa28fe3e01884d17
// The tester protocol is that of the test chapter, section "Tester protocol".

Header {
  Title "avs_chip stuck-at patterns";
  Source "patterns patterns.txt sha256 041d14fa31ac58fc55b401a176c84ac9c43a421f10c80acf8affe3a4c7bf0c45";
  Source "faults faults.txt sha256 a8b231ddfbdfe66e9381807bf773d17f17015e2b2624e9a408391f3eafa3ad6c";
  Source "netlist avs_chip.v sha256 85f1c1b5dbcf84e90af47d2910c84035e61a997387a114deaa28fe3e01884d17";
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
    "scan_in[0]" = 10011100110111100000100110111001110111110110011011111111010010110100010000000010111010011001010011110010010011011110100001100101010111000100110011001001101010000010101000111101001010110101100101111101; // ... 1448 more characters
    "scan_in[1]" = 01100110100001101001110000000101000011100010001010111111011110000001110100110101101000111000011110100100100100110011000001010011010000010101010011111110001101101000011101110110101000100000001011010100; // ... 1448 more characters
    "scan_in[2]" = 00011001100101111011111011101000010110111001111011110100111010001111000111110110100010110011000111011001100010100101000111110111010011110101101100011011000111110010000000010100010111010011011011000001; // ... 1448 more characters
    "scan_in[3]" = 00010101111000100000101001111100001110010010011010001011100000111110101000110000101101110101101111111011010101011101000110100001101100100100101110101101001011000001011000100101101011110011110111101000; // ... 1448 more characters
    "scan_out[0]" = HLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHL; // ... 1448 more characters
    "scan_out[1]" = LHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLH; // ... 1448 more characters
    "scan_out[2]" = LHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLH; // ... 1448 more characters
    "scan_out[3]" = LHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLH; // ... 1448 more characters
  }
  Call "capture_clock" {
    "inputs_without_clk" = 10100000100001101101011001111;
    "outputs" = HLLHLLHHHLHHLHLLHLHLLHH;
  }
  // ... patterns 3 to 3106 and the last unload
}
