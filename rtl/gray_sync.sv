// ============================================================================
// gray_sync.sv : two-stage synchronizer of a Gray pointer
// ============================================================================

module gray_sync #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] binary
);

  logic [WIDTH-1:0] gray_synced;

  for (genvar i = 0; i < WIDTH; i++) begin : gen_bit
    sync_bit u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (gray[i]),
      .q     (gray_synced[i])
    );
  end

  // Gray to binary
  always_comb begin
    binary[WIDTH-1] = gray_synced[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray_synced[i];
    end
  end

endmodule
