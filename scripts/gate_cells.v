// ============================================================================
// gate_cells.v : clock gate cells for simulation with Liberty cells
// ============================================================================

// Cells built from Liberty lack the integrated clock gates, whose Liberty
// describes them as clock gates rather than by function.

module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable;

  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule

module sg13g2_lgcp_1 (
  input  CLK,
  input  GATE,
  output GCLK
);

  reg enable;

  always_latch
    if (!CLK)
      enable = GATE;

  assign GCLK = CLK & enable;

endmodule
