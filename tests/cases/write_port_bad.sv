// ============================================================================
// write_port_bad.sv : write port cleared at once by the reset
// ============================================================================

// A two-port SRAM written on fabric_clk and read on core_clk. Input of the
// reset-domain check, which must refuse it.
module write_port_bad (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        beat,
  input  logic [31:0] beat_data,
  input  logic        read,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  logic fabric_meta;
  logic fabric_rst_sync_n;
  logic core_meta;
  logic core_rst_sync_n;

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      fabric_meta       <= 1'b0;
      fabric_rst_sync_n <= 1'b0;
    end else begin
      fabric_meta       <= 1'b1;
      fabric_rst_sync_n <= fabric_meta;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_meta       <= 1'b0;
      core_rst_sync_n <= 1'b0;
    end else begin
      core_meta       <= 1'b1;
      core_rst_sync_n <= core_meta;
    end
  end

  logic        write_enable_q;
  logic [7:0]  write_address_q;
  logic [31:0] write_data_q;

  always_ff @(posedge fabric_clk or negedge fabric_rst_sync_n) begin
    if (!fabric_rst_sync_n) begin
      write_enable_q  <= 1'b0;
      write_address_q <= '0;
    end else begin
      write_enable_q  <= beat;
      write_address_q <= write_address_q + 8'(beat);
    end
  end

  always_ff @(posedge fabric_clk) begin
    write_data_q <= beat_data;
  end

  logic        read_enable_q;
  logic [7:0]  read_address_q;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      read_enable_q  <= 1'b0;
      read_address_q <= '0;
    end else begin
      read_enable_q  <= read;
      read_address_q <= read_address;
    end
  end

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (fabric_clk),
    .A_MEN       (write_enable_q),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (write_address_q),
    .A_DIN       (write_data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (core_clk),
    .B_MEN       (read_enable_q),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (read_address_q),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (read_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
