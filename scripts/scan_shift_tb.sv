// ============================================================================
// scan_shift_tb.sv : pattern flush through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS     = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int PERIOD_NS  = 40;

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
  // Shift
  // --------------------------------------------------------------------------

  // Both clocks shift together. The scan inputs change and the scan outputs
  // are read on the falling edge, half a period from either rising edge.
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
    scan_in = bits;
    #(PERIOD_NS / 2);
    core_clk   = 1'b1;
    fabric_clk = 1'b1;
    #(PERIOD_NS / 2);
    core_clk   = 1'b0;
    fabric_clk = 1'b0;
    seen = scan_out;
  endtask

  logic [CHAINS-1:0] sent [2 * MAX_LENGTH];
  logic [CHAINS-1:0] seen;
  logic [31:0]       lfsr;
  int                length [CHAINS];
  int                flops;
  int                total;
  int                errors;

  initial begin
    if (!$value$plusargs("flops=%d", flops)) begin
      $fatal(1, "scan_shift_tb: +flops=N, the number of scan flip-flops, is missing");
    end

    core_clk      = 1'b0;
    fabric_clk    = 1'b0;
    core_rst_n    = 1'b1;
    fabric_rst_n  = 1'b1;
    scan_en       = 1'b1;
    test_mode     = 1'b1;
    scan_in       = '0;
    cmd_valid     = 1'b0;
    cmd_data      = '0;
    pix_ready     = 1'b0;
    m_axi_arready = 1'b0;
    m_axi_rid     = '0;
    m_axi_rdata   = '0;
    m_axi_rresp   = '0;
    m_axi_rlast   = 1'b0;
    m_axi_rvalid  = 1'b0;

    // Flush zeros, so that the first one out of a chain is the marker
    for (int cycle = 0; cycle < MAX_LENGTH; cycle++) begin
      shift('0, seen);
    end
    if (seen !== '0) begin
      $error("scan_shift_tb: after %0d zeros the scan outputs read %b", MAX_LENGTH, seen);
    end

    // A marker one, then a pseudo-random pattern
    lfsr = 32'hace1_2468;
    foreach (length[chain]) begin
      length[chain] = 0;
    end
    for (int cycle = 0; cycle < 2 * MAX_LENGTH; cycle++) begin
      if (cycle == 0) begin
        sent[cycle] = '1;
      end else begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
          sent[cycle][chain] = lfsr[0];
        end
      end
      shift(sent[cycle], seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] == 0 && seen[chain] === 1'b1) begin
          length[chain] = cycle + 1;
        end else if (length[chain] != 0 && seen[chain] !== sent[cycle + 1 - length[chain]][chain]) begin
          errors++;
          if (errors <= 10) begin
            $error("scan_shift_tb: chain %0d gives %b at shift %0d, %0d flip-flops after %b went in",
                   chain, seen[chain], cycle, length[chain], sent[cycle + 1 - length[chain]][chain]);
          end
        end
      end
    end

    // --------------------------------------------------------------------------
    // Verdict
    // --------------------------------------------------------------------------

    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $error("scan_shift_tb: chain %0d never passed the marker in %0d shifts", chain, 2 * MAX_LENGTH);
        errors++;
      end else begin
        $display("scan_shift_tb: chain %0d holds %0d flip-flops", chain, length[chain]);
        total += length[chain];
      end
    end
    if (total != flops) begin
      $error("scan_shift_tb: the chains hold %0d flip-flops, the netlist %0d", total, flops);
      errors++;
    end
    if (errors) begin
      $fatal(1, "scan_shift_tb: FAIL, %0d errors", errors);
    end
    $display("scan_shift_tb: PASS, %0d flip-flops in %0d chains", total, CHAINS);
    $finish;
  end

endmodule
