// Excerpt of the STIL view, not a complete STIL file: the header, the scan chains with their first
// 6 cells, the procedures, the test setup and the first capture pattern with its scan data cut at 200
// characters a chain. Written by tools/atpg_stil.py with the full file.

STIL 1.0;

// STIL view of the stuck-at patterns of avs_chip, written by tools/atpg_stil.py
// from the pattern generator's files:
//   patterns build/eco1/atpg/patterns.txt sha256 c68c9cb94b9f066d093567087861b0b44ec8fcc7eb653ea9ab095a08a30e2c67
//   faults build/eco1/atpg/faults.txt sha256 3bd8fc7789250fb3cd6467125abad31ceef11f80d12b29f7c27a04273431cbd3
//   netlist named in the patterns avs_chip.v sha256 fa7b76324292afbe7436085ed7b9d2fe227ab9b1c2d504871ef9f24939f1a6fa
// The tester protocol is that of the test chapter, section "Tester protocol".

Header {
  Title "avs_chip stuck-at patterns";
  Source "patterns patterns.txt sha256 c68c9cb94b9f066d093567087861b0b44ec8fcc7eb653ea9ab095a08a30e2c67";
  Source "faults faults.txt sha256 3bd8fc7789250fb3cd6467125abad31ceef11f80d12b29f7c27a04273431cbd3";
  Source "netlist avs_chip.v sha256 fa7b76324292afbe7436085ed7b9d2fe227ab9b1c2d504871ef9f24939f1a6fa";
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
    "scan_in[0]" = 10111001100011101001100111010011111111110111000111111010001110110001111100010011110011110100101000110111000011100010110010110011011000011000010001001001101111001101001110110010000101000100111001001001; // ... 1448 more characters
    "scan_in[1]" = 00100100111001011011100010111110001100100100110110010001110111011000001100111110001100101010110111100001111110110011110111101001100010101010100010100110011111010001110101000000001001100100100101000010; // ... 1448 more characters
    "scan_in[2]" = 00110010101001011010100000111110010101101110100101011001010011110110001110100100000111111110000001000011101000110110100001001100010110011110111111111011010010000010010010010010000010010001011011000101; // ... 1448 more characters
    "scan_in[3]" = 00111110110100110011101010010100100011110010101100110110001111110000101110100010010100110000110011001001111000110011100000100001101111000100111110010000001011001000000000111101001000010110000110111111; // ... 1448 more characters
    "scan_out[0]" = HLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHL; // ... 1448 more characters
    "scan_out[1]" = LHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLH; // ... 1448 more characters
    "scan_out[2]" = LHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLH; // ... 1448 more characters
    "scan_out[3]" = LHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLHLH; // ... 1448 more characters
  }
  Call "capture_clock" {
    "inputs_without_clk" = 00101100111101101100110010001;
    "outputs" = HLHLHLLLLHLLLLHHLLLLLLH;
  }
  // ... patterns 3 to 3126 and the last unload
}
