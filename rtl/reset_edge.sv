// ============================================================================
// reset_edge.sv : copy of a reset asserted and released at clock edges
// ============================================================================

module reset_edge (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic edge_rst_n
);

  logic [1:0] seen_q;

  // These stages sample the reset itself, so they have none. The first may
  // go metastable where the reset's assertion meets an edge, and only the
  // second is used, so the copy falls and rises just after an edge.
  always_ff @(posedge clk) begin
    seen_q <= {seen_q[0], rst_n};
  end

  // Test mode takes the reset itself, so that scan capture controls it.
  assign edge_rst_n = test_mode ? rst_n : seen_q[1];

endmodule
