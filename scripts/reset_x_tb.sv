// ============================================================================
// reset_x_tb.sv : control outputs known during and after reset
// ============================================================================

`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_PERIOD   = 8.695;
  localparam real FABRIC_PERIOD = 7.518;
  localparam int  RESET_CYCLES  = 8;
  localparam int  RUN_CYCLES    = 64;

  // --------------------------------------------------------------------------
  // Block under test
  // --------------------------------------------------------------------------

  logic         core_clk;
  logic         core_rst_n;
  logic         fabric_clk;
  logic         fabric_rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [63:0]  cmd_data;
  logic         pix_valid;
  logic         pix_ready;
  logic [255:0] pix_data;
  logic [19:0]  pix_tag;
  logic [3:0]   m_axi_arid;
  logic [31:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [3:0]   m_axi_rid;
  logic [63:0]  m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;

  window_fetch dut (.*);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    fabric_clk = 1'b0;
    forever #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;
  end

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  // The tag's list bits say which half of pix_data is valid.
  logic [5:0] control;
  assign control = {cmd_ready, pix_valid, pix_tag[9:8], m_axi_arvalid, m_axi_rready};

  localparam string NAMES [6] = '{"m_axi_rready", "m_axi_arvalid", "pix_tag[8]", "pix_tag[9]",
                                  "pix_valid", "cmd_ready"};

  bit checking;
  int unknown;

  task automatic check_outputs();
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      if ($isunknown(control[bit_index])) begin
        unknown++;
        if (unknown <= 10) begin
          $error("reset_x_tb: %s is %b at %t", NAMES[bit_index], control[bit_index], $realtime);
        end
      end
    end
  endtask

  always @(negedge core_clk or negedge fabric_clk) begin
    if (checking) begin
      check_outputs();
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    $timeformat(-9, 3, " ns", 0);
    checking      = 1'b0;
    unknown       = 0;
    core_rst_n    = 1'b0;
    fabric_rst_n  = 1'b0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;
    cmd_valid     = 1'b0;
    cmd_data      = '0;
    pix_ready     = 1'b1;
    m_axi_arready = 1'b0;
    m_axi_rid     = '0;
    m_axi_rdata   = '0;
    m_axi_rresp   = '0;
    m_axi_rlast   = 1'b0;
    m_axi_rvalid  = 1'b0;

    // Reset acts asynchronously, so the outputs are judged before the first
    // clock edge and then on every falling edge.
    #1;
    check_outputs();
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge core_clk);
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge core_clk);

    if (unknown) begin
      $fatal(1, "reset_x_tb: FAIL, %0d unknown control outputs", unknown);
    end
    $display("reset_x_tb: PASS, control outputs known through %0d cycles of reset and %0d after",
             RESET_CYCLES, RUN_CYCLES);
    $finish;
  end

endmodule
