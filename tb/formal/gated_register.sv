// ============================================================================
// gated_register.sv : gated register as an enable register, for proofs
// ============================================================================

// The proofs run on one clock, so the register loads at the clock's edge
// whenever its clock gate would open.
module gated_register #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    if (enable | scan_en) begin
      q <= d;
    end
  end

endmodule
