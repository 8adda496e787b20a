// ============================================================================
// reset_hold.sv : crossing pointer reset, asserted three cycles late
// ============================================================================

module reset_hold #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_running,
  input  logic test_mode,
  output logic hold_rst_n
);

  logic [STAGES-1:0] seen_q;

  // These stages sample the reset itself, so they have none. The first
  // may go metastable at the reset's assertion, and only the last is used.
  always_ff @(posedge clk) begin
    seen_q <= {seen_q[STAGES-2:0], rst_n};
  end

  // A pointer that the peer domain reads keeps its value for STAGES cycles
  // into this domain's reset, so the peer samples the reset before it sees
  // the pointer jump. A peer reset clears it at once, since the peer's own
  // synchronizers are then already cleared.
  assign hold_rst_n = test_mode ? rst_n : (rst_n | seen_q[STAGES-1]) & peer_running;

endmodule
