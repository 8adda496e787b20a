// ============================================================================
// reset_domains_bad.sv : peer reset asserted straight into live logic
// ============================================================================

module reset_domains_bad (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       fabric_clk,
  input  logic       fabric_rst_n,
  input  logic       core_push,
  input  logic       fabric_push,
  output logic [3:0] core_count,
  output logic [3:0] fabric_count
);

  // --------------------------------------------------------------------------
  // Own reset synchronizers
  // --------------------------------------------------------------------------

  logic core_meta;
  logic core_rst_sync_n;
  logic fabric_meta;
  logic fabric_rst_sync_n;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_meta       <= 1'b0;
      core_rst_sync_n <= 1'b0;
    end else begin
      core_meta       <= 1'b1;
      core_rst_sync_n <= core_meta;
    end
  end

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      fabric_meta       <= 1'b0;
      fabric_rst_sync_n <= 1'b0;
    end else begin
      fabric_meta       <= 1'b1;
      fabric_rst_sync_n <= fabric_meta;
    end
  end

  // --------------------------------------------------------------------------
  // Peer resets, asserted asynchronously
  // --------------------------------------------------------------------------

  logic fabric_in_core_meta;
  logic fabric_running;
  logic core_in_fabric_meta;
  logic core_running;

  always_ff @(posedge core_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      fabric_in_core_meta <= 1'b0;
      fabric_running      <= 1'b0;
    end else begin
      fabric_in_core_meta <= 1'b1;
      fabric_running      <= fabric_in_core_meta;
    end
  end

  always_ff @(posedge fabric_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_in_fabric_meta <= 1'b0;
      core_running        <= 1'b0;
    end else begin
      core_in_fabric_meta <= 1'b1;
      core_running        <= core_in_fabric_meta;
    end
  end

  // --------------------------------------------------------------------------
  // Crossing state
  // --------------------------------------------------------------------------

  logic core_cross_rst_n;
  logic fabric_cross_rst_n;

  assign core_cross_rst_n   = core_rst_sync_n & fabric_running;
  assign fabric_cross_rst_n = fabric_rst_sync_n & core_running;

  always_ff @(posedge core_clk or negedge core_cross_rst_n) begin
    if (!core_cross_rst_n) begin
      core_count <= '0;
    end else if (core_push) begin
      core_count <= core_count + 1'b1;
    end
  end

  always_ff @(posedge fabric_clk or negedge fabric_cross_rst_n) begin
    if (!fabric_cross_rst_n) begin
      fabric_count <= '0;
    end else if (fabric_push) begin
      fabric_count <= fabric_count + 1'b1;
    end
  end

endmodule
