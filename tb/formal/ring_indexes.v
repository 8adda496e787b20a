// ============================================================================
// ring_indexes.v : AXI master writes and publishes only rings 0 to 2
// ============================================================================

// The resets and the request words are free, but for the ring of a request,
// which the core side always writes as 0, 1 or 2. The AXI port returns beats
// only of bursts it has accepted since the reset.
module ring_indexes (
  input         fabric_clk,
  input         rst_n,
  input         cross_rst_n,
  input         pointer_rst_n,
  input  [231:0] request_word,
  input  [15:0] request_len,
  input  [15:0] request_ring,
  input  [3:0]  request_write_gray,
  input         m_axi_arready,
  input  [3:0]  m_axi_rid,
  input  [63:0] m_axi_rdata,
  input  [1:0]  m_axi_rresp,
  input         m_axi_rlast,
  input         m_axi_rvalid
);

  wire [7:0] m_axi_arlen;
  wire       m_axi_arvalid;
  wire       m_axi_rready;
  wire       beat_keep;
  wire [1:0] head_ring_q;
  wire       complete_q;
  wire [1:0] complete_ring_q;

  // The write and return resets are copies of the crossing reset and of
  // rst_n taken through two plain stages, as reset_edge forms them in the
  // return buffer in functional mode.
  reg [1:0] write_seen;
  reg [1:0] return_seen;

  always @(posedge fabric_clk) begin
    write_seen  <= {write_seen[0], cross_rst_n};
    return_seen <= {return_seen[0], rst_n};
  end

  axi_read_master u_axi_master (
    .fabric_clk         (fabric_clk),
    .rst_n              (rst_n),
    .cross_rst_n        (cross_rst_n),
    .pointer_rst_n      (pointer_rst_n),
    .write_rst_n        (write_seen[1]),
    .return_rst_n       (return_seen[1]),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .request_word       (request_word),
    .request_len        (request_len),
    .request_ring       (request_ring),
    .request_write_gray (request_write_gray),
    .m_axi_arlen        (m_axi_arlen),
    .m_axi_arvalid      (m_axi_arvalid),
    .m_axi_arready      (m_axi_arready),
    .m_axi_rid          (m_axi_rid),
    .m_axi_rdata        (m_axi_rdata),
    .m_axi_rresp        (m_axi_rresp),
    .m_axi_rlast        (m_axi_rlast),
    .m_axi_rvalid       (m_axi_rvalid),
    .m_axi_rready       (m_axi_rready),
    .beat_keep          (beat_keep),
    .head_ring_q        (head_ring_q),
    .complete_q         (complete_q),
    .complete_ring_q    (complete_ring_q)
  );

  reg started = 1'b0;

  always @(posedge fabric_clk)
    started <= 1'b1;

  // Beats outstanding at the AXI port
  reg [8:0] outstanding = 9'd0;

  always @(posedge fabric_clk or negedge rst_n)
    if (!rst_n)
      outstanding <= 9'd0;
    else
      outstanding <= outstanding + ((m_axi_arvalid && m_axi_arready) ? {7'd0, m_axi_arlen[1:0]} + 9'd1 : 9'd0)
                                 - ((m_axi_rvalid && m_axi_rready) ? 9'd1 : 9'd0);

  integer k;

  always @* begin
    if (!started)
      assume (!rst_n);
    if (m_axi_rvalid)
      assume (outstanding != 9'd0);
    for (k = 0; k < 8; k = k + 1)
      assume (request_ring[2 * k +: 2] != 2'd3);
  end

  // The ring write address and the completed count of a ring are read only
  // with a beat kept or a burst completed
  always @* begin
    if (started)
      assert (!beat_keep || head_ring_q < 2'd3);
    if (started)
      assert (!complete_q || complete_ring_q < 2'd3);
  end

endmodule
