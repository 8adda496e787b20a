// ============================================================================
// clock_gate.sv : latch clock gate as logic, for proofs
// ============================================================================

// The kit's gate cell has no model that the proofs read, so its function is
// written out: the enable passes while the clock is low and holds while high.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  logic open_q;

  always_latch begin
    if (!clk) begin
      open_q = enable | scan_en;
    end
  end

  assign gclk = clk & open_q;

endmodule
