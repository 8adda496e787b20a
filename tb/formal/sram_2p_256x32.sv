// ============================================================================
// sram_2p_256x32.sv : return SRAM with free read data, for proofs
// ============================================================================

// The read data are left undriven, so that the proofs take any value there.
module sram_2p_256x32 (
  input  logic        scan_en,
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

endmodule
