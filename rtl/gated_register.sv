// ============================================================================
// gated_register.sv : data register loaded through a clock gate
// ============================================================================

module gated_register #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clock;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (gated_clock)
  );

  always_ff @(posedge gated_clock) begin
    q <= d;
  end

endmodule
