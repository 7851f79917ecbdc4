// ============================================================================
// pads.v
// Pad cell functions for the equivalence check
// ============================================================================

// The signal pads are given as logic, not as Liberty cells, so that the
// constants on scan_en and scan_mode reach the core through them. Supply
// pads hold no logic and are left to the job's ignored cells.

module sg13g2_IOPadIn (
  input  pad,
  output p2c
);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (
  input  c2p,
  output pad
);
  assign pad = c2p;
endmodule
