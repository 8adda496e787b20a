// ============================================================================
// axi_read_slave.sv : AXI4 read slave with latency, stalls and errors
// ============================================================================

module axi_read_slave
  import window_fetch_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  arid,
  input  logic [31:0] araddr,
  input  logic [7:0]  arlen,
  input  logic [2:0]  arsize,
  input  logic [1:0]  arburst,
  input  logic [3:0]  arcache,
  input  logic [2:0]  arprot,
  input  logic        arvalid,
  output logic        arready,

  output logic [3:0]  rid,
  output logic [63:0] rdata,
  output logic [1:0]  rresp,
  output logic        rlast,
  output logic        rvalid,
  input  logic        rready
);

  timeunit 1ns;
  timeprecision 1ps;

  // Weakened check: rready may stay low for this many edges after
  // fabric_rst_n rises. The block releases its reset through two synchronizer
  // stages and the edge after that sets rready, with one edge of margin.
  localparam int RELEASE_EDGES = 4;
  localparam int PEER_RESET_EDGES = 3;

  // Cycles that arready stays high after a fabric reset
  localparam int OPEN_AFTER_RESET = 8;

  // ==========================================================================
  // Settings, written by the testbench
  // ==========================================================================

  int          latency_min        = 60;
  int          latency_max        = 150;
  int          arready_stall_pct  = 15;
  int          rvalid_stall_pct   = 10;
  int          long_stall_per_mil = 0;
  int          long_stall_cycles  = 0;
  bit          hold_arready_low   = 1'b0;
  bit          hold_arready_high  = 1'b0;
  random_stream random_source     = new(64'h5EED_0000_A11A_0001);

  // ==========================================================================
  // State
  // ==========================================================================

  typedef struct packed {
    logic [31:0] address;
    logic [1:0]  length;
    logic [63:0] ready_cycle;
    logic        before_core_reset;
    logic [15:0] reset_epoch;
  } burst_t;

  burst_t      bursts[$];
  int          beat_number         = 0;
  logic [63:0] cycle               = 0;
  int          cycles_since_reset  = 0;
  bit          beat_accepted       = 1'b0;
  int          ar_stall_left       = 0;
  int          r_stall_left        = 0;
  int          open_left           = 0;
  logic [15:0] reset_epoch         = '0;

  // Address offer in progress
  bit          offer_waiting       = 1'b0;
  bit          offer_ended         = 1'b1;
  logic [31:0] offer_address       = '0;
  logic [7:0]  offer_length        = '0;

  // Core reset drain rule
  bit          core_reset_drain    = 1'b0;
  bit          offer_at_core_reset = 1'b0;
  int          core_reset_grace    = 0;

  // Statistics
  int          burst_count          = 0;
  int          row_burst_count      = 0;
  int          beat_count           = 0;
  int          error_beat_count     = 0;
  int          max_outstanding      = 0;
  int          page_end_count       = 0;
  int          fabric_reset_count   = 0;
  int          first_ar_after_reset = -1;
  int          outstanding_at_reset = 0;
  int          accepted_at_reset    = 0;
  int          refused_offer_count  = 0;

  initial begin
    arready = 1'b0;
    rid     = '0;
    rdata   = '0;
    rresp   = '0;
    rlast   = 1'b0;
    rvalid  = 1'b0;
  end

  function automatic int outstanding();
    return bursts.size();
  endfunction

  function automatic int outstanding_in(logic [31:0] low, logic [31:0] high);
    int count;
    count = 0;
    foreach (bursts[i])
      if (bursts[i].address >= low && bursts[i].address < high)
        count++;
    return count;
  endfunction

  function automatic int outstanding_before_core_reset();
    int count;
    count = 0;
    foreach (bursts[i])
      if (bursts[i].before_core_reset)
        count++;
    return count;
  endfunction

  // Called when core_rst_n falls. The address on the bus may still complete,
  // and the fabric side may still offer queued requests at the first three
  // fabric_clk edges, seen here at up to the fourth. These count as bursts
  // from before the reset, and no other may be offered until every one of
  // them has returned.
  function automatic void note_core_reset();
    foreach (bursts[i])
      bursts[i].before_core_reset = 1'b1;
    core_reset_grace    = PEER_RESET_EDGES + 1;
    offer_at_core_reset = 1'b0;
    if (rst_n && arvalid) begin
      offer_at_core_reset = 1'b1;
      offer_waiting       = 1'b1;
      offer_ended         = 1'b0;
      offer_address       = araddr;
      offer_length        = arlen;
    end
    core_reset_drain = bursts.size() > 0 || offer_at_core_reset;
  endfunction

  // Settings and statistics back to their start values, between runs of one
  // simulation, with no burst outstanding
  function automatic void restart();
    latency_min          = 60;
    latency_max          = 150;
    arready_stall_pct    = 15;
    rvalid_stall_pct     = 10;
    long_stall_per_mil   = 0;
    long_stall_cycles    = 0;
    hold_arready_low     = 1'b0;
    hold_arready_high    = 1'b0;
    burst_count          = 0;
    row_burst_count      = 0;
    beat_count           = 0;
    error_beat_count     = 0;
    max_outstanding      = 0;
    page_end_count       = 0;
    fabric_reset_count   = 0;
    first_ar_after_reset = -1;
    outstanding_at_reset = 0;
    accepted_at_reset    = 0;
    refused_offer_count  = 0;
  endfunction

  // ==========================================================================
  // Fabric reset
  // ==========================================================================

  // The port is reset with fabric_rst_n and drops every read it has
  // accepted, so no beat of a burst from before the reset is ever returned
  always @(negedge rst_n) begin
    outstanding_at_reset = bursts.size() + (arvalid ? 1 : 0);
    accepted_at_reset    = bursts.size();
    reset_epoch++;
    bursts.delete();
    beat_number          = 0;
    beat_accepted        = 1'b0;
    arready              = 1'b0;
    rvalid               = 1'b0;
    rlast                = 1'b0;
    offer_waiting        = 1'b0;
    offer_ended          = 1'b1;
    core_reset_drain     = 1'b0;
    core_reset_grace     = 0;
    offer_at_core_reset  = 1'b0;
    cycles_since_reset   = 0;
    open_left            = OPEN_AFTER_RESET;
    first_ar_after_reset = -1;
    if (cycle > 0)
      fabric_reset_count++;
  end

  // ==========================================================================
  // Sampling and checks, at the rising edge
  // ==========================================================================

  task automatic accept_burst();
    int     bytes;
    burst_t burst;

    bytes = (int'(arlen) + 1) * 8;
    if (araddr[2:0] != 3'd0)
      check_failed($sformatf("m_axi_araddr %h is not a multiple of 8", araddr));
    if (arlen > 8'd3)
      check_failed($sformatf("m_axi_arlen %0d above 3 at %h", arlen, araddr));
    else if (int'(araddr[11:0]) + bytes > 4096)
      check_failed($sformatf("burst at %h of %0d beats crosses a 4 KB boundary", araddr, arlen + 1));
    else if (!burst_readable(araddr, bytes))
      check_failed($sformatf("burst at %h of %0d beats lies outside every configured plane", araddr, arlen + 1));

    if (((araddr + 32'(bytes)) & 32'hFFF) == 0)
      page_end_count++;

    burst.address           = araddr;
    burst.length            = arlen[1:0];
    burst.ready_cycle       = cycle + 64'(random_source.range(latency_min, latency_max));
    burst.before_core_reset = offer_at_core_reset;
    burst.reset_epoch       = reset_epoch;
    offer_at_core_reset     = 1'b0;
    bursts.push_back(burst);

    burst_count++;
    if (arlen != 8'd3 || araddr[4:0] != 5'd0)
      row_burst_count++;
    if (bursts.size() > max_outstanding)
      max_outstanding = bursts.size();
    if (first_ar_after_reset < 0)
      first_ar_after_reset = cycles_since_reset;
  endtask

  always @(posedge clk) begin
    cycle++;

    // Fixed fields
    if (cycle > 2 && (arid != 4'd0 || arsize != 3'd3 || arburst != 2'd1 || arcache != 4'b0011 || arprot != 3'd0))
      check_failed($sformatf("fixed AR field wrong: id %0d size %0d burst %0d cache %b prot %0d",
                             arid, arsize, arburst, arcache, arprot));

    if (!rst_n) begin
      if (arvalid)
        check_failed("m_axi_arvalid high during fabric reset");
      if (rready)
        check_failed("m_axi_rready high during fabric reset");
    end else begin
      cycles_since_reset++;
      if (cycles_since_reset > RELEASE_EDGES && !rready)
        check_failed("m_axi_rready low while fabric_rst_n is high");

      // Address channel
      if (offer_waiting && (!arvalid || araddr != offer_address || arlen != offer_length))
        check_failed($sformatf("address offer %h len %0d withdrawn or changed before arready",
                               offer_address, offer_length));
      if (arvalid && offer_ended && core_reset_grace > 0) begin
        offer_at_core_reset = 1'b1;
        core_reset_drain    = 1'b1;
      end
      if (arvalid && offer_ended && core_reset_drain && core_reset_grace == 0) begin
        refused_offer_count++;
        check_failed($sformatf("burst at %h offered while %0d bursts from before the core reset were outstanding",
                               araddr, outstanding_before_core_reset()));
      end
      if (arvalid && araddr[2:0] != 3'd0)
        check_failed($sformatf("m_axi_araddr %h offered, not a multiple of 8", araddr));
      if (arvalid && arready)
        accept_burst();
      offer_waiting = arvalid && !arready;
      offer_ended   = !arvalid || arready;
      offer_address = araddr;
      offer_length  = arlen;

      // Read data channel
      beat_accepted = rvalid && rready;
      if (beat_accepted) begin
        beat_count++;
        if (rresp != 2'd0)
          error_beat_count++;
        if (rlast) begin
          void'(bursts.pop_front());
          beat_number = 0;
        end else begin
          beat_number++;
        end
      end

      if (core_reset_grace > 0)
        core_reset_grace--;
      if (core_reset_drain && !offer_at_core_reset && outstanding_before_core_reset() == 0
          && core_reset_grace == 0)
        core_reset_drain = 1'b0;
    end
  end

  // ==========================================================================
  // Driving, at the falling edge
  // ==========================================================================

  always @(negedge clk) begin
    logic [31:0] address;
    logic [63:0] noise;

    if (rst_n) begin
      // Address channel
      if (open_left > 0) begin
        arready   = 1'b1;
        open_left--;
      end else if (hold_arready_high) begin
        arready = 1'b1;
      end else if (hold_arready_low) begin
        arready = 1'b0;
      end else if (ar_stall_left > 0) begin
        arready = 1'b0;
        ar_stall_left--;
      end else if (long_stall_per_mil > 0 && random_source.range(0, 999) < long_stall_per_mil) begin
        arready       = 1'b0;
        ar_stall_left = long_stall_cycles;
      end else begin
        arready = !random_source.percent(arready_stall_pct);
      end

      // Read data channel
      if (!(rvalid && !beat_accepted)) begin
        noise  = random_source.next();
        rvalid = 1'b0;
        rdata  = noise;
        rresp  = noise[1:0];
        rlast  = noise[2];
        rid    = noise[7:4];
        if (r_stall_left > 0) begin
          r_stall_left--;
        end else if (long_stall_per_mil > 0 && random_source.range(0, 999) < long_stall_per_mil) begin
          r_stall_left = long_stall_cycles;
        end else if (bursts.size() > 0 && cycle >= bursts[0].ready_cycle &&
                     !random_source.percent(rvalid_stall_pct)) begin
          address = bursts[0].address + 32'(8 * beat_number);
          if (bursts[0].reset_epoch != reset_epoch)
            check_failed($sformatf("slave model returns a beat at %h of a burst accepted before its last reset",
                                   address));
          rvalid  = 1'b1;
          rdata   = memory_beat(address);
          rresp   = line_bad(address) ? 2'b10 : 2'b00;
          rlast   = beat_number == int'(bursts[0].length);
          rid     = 4'd0;
        end
      end
      beat_accepted = 1'b0;
    end
  end

endmodule
