// Scan output hold: the scan output follows its chain's last flop only in test mode and is held low otherwise, so
// that no scan_out pad switches its board load in function mode. The chains are stitched in the layout, which joins
// each chain's last flop to chain_end; until then the RTL ties chain_end low. The gate is a kit cell so that
// synthesis keeps it with its tied input for the stitch to find.
module scan_out_hold (
  input  logic chain_end,
  input  logic test_mode,
  output logic scan_out
);

  sg13g2_and2_1 u_gate (
    .A (chain_end),
    .B (test_mode),
    .X (scan_out)
  );

endmodule
