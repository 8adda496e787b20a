// ============================================================================
// crossing_rules.v : return buffer pointers and indexes across resets
// ============================================================================

// Both clocks and both reset pins are free, within the reset rules of the
// interface. The AXI port returns beats only of bursts it has accepted since
// its own reset, which comes with fabric_rst_n.
module crossing_rules (
  input         core_clk,
  input         fabric_clk,
  input         core_rst_n,
  input         fabric_rst_n,
  input  [2:0]  rq_valid,
  input  [95:0] rq_addr,
  input  [5:0]  rq_len,
  input  [2:0]  bt_ready,
  input         m_axi_arready,
  input  [3:0]  m_axi_rid,
  input  [63:0] m_axi_rdata,
  input  [1:0]  m_axi_rresp,
  input         m_axi_rlast,
  input         m_axi_rvalid
);

  wire        core_rst_sync_n;
  wire        fabric_rst_sync_n;
  wire [7:0]  m_axi_arlen;
  wire        m_axi_arvalid;
  wire        m_axi_rready;

  wire [3:0]  write_binary_q;
  wire [3:0]  write_gray_q;
  wire [3:0]  read_binary_q;
  wire [3:0]  read_gray_q;
  wire [14:0] completed_binary_q;
  wire [14:0] completed_gray_q;
  wire [2:0]  core_seen;
  wire [2:0]  fabric_seen;
  wire        fabric_running;
  wire        core_running;

  wire        push;
  wire [1:0]  push_ring;
  wire [4:0]  record0_head;
  wire [4:0]  record0_tail;
  wire [4:0]  record1_head;
  wire [4:0]  record1_tail;
  wire [2:0]  request_grant;
  wire [2:0]  request_candidate;
  wire [2:0]  read_grant;
  wire [2:0]  read_candidate;

  wire        read_enable;
  wire [1:0]  read_ring;

  reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (core_rst_sync_n)
  );

  reset_sync u_fabric_reset_sync (
    .clk        (fabric_clk),
    .rst_n      (fabric_rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (fabric_rst_sync_n)
  );

  return_buffer u_return_buffer (
    .core_clk                             (core_clk),
    .fabric_clk                           (fabric_clk),
    .core_rst_n                           (core_rst_n),
    .fabric_rst_n                         (fabric_rst_n),
    .core_rst_sync_n                      (core_rst_sync_n),
    .fabric_rst_sync_n                    (fabric_rst_sync_n),
    .scan_en                              (1'b0),
    .test_mode                            (1'b0),
    .rq_valid                             (rq_valid),
    .rq_addr                              (rq_addr),
    .rq_len                               (rq_len),
    .bt_ready                             (bt_ready),
    .m_axi_arlen                          (m_axi_arlen),
    .m_axi_arvalid                        (m_axi_arvalid),
    .m_axi_arready                        (m_axi_arready),
    .m_axi_rid                            (m_axi_rid),
    .m_axi_rdata                          (m_axi_rdata),
    .m_axi_rresp                          (m_axi_rresp),
    .m_axi_rlast                          (m_axi_rlast),
    .m_axi_rvalid                         (m_axi_rvalid),
    .m_axi_rready                         (m_axi_rready),
    .write_binary_q                       (write_binary_q),
    .write_gray_q                         (write_gray_q),
    .\u_axi_master.read_binary_q          (read_binary_q),
    .\u_axi_master.read_gray_q            (read_gray_q),
    .\u_axi_master.completed_binary_q     (completed_binary_q),
    .\u_axi_master.completed_gray_q       (completed_gray_q),
    .\u_core_pointer_reset.seen_q         (core_seen),
    .\u_fabric_pointer_reset.seen_q       (fabric_seen),
    .fabric_running                       (fabric_running),
    .core_running                         (core_running),
    .push                                 (push),
    .push_ring                            (push_ring),
    .\gen_record[0].u_record.head_q       (record0_head),
    .\gen_record[0].u_record.tail_q       (record0_tail),
    .\gen_record[1].u_record.head_q       (record1_head),
    .\gen_record[1].u_record.tail_q       (record1_tail),
    .request_grant                        (request_grant),
    .request_candidate                    (request_candidate),
    .read_grant                           (read_grant),
    .read_candidate                       (read_candidate),
    .read_enable                          (read_enable),
    .read_ring                            (read_ring)
  );

  // --------------------------------------------------------------------------
  // Steps of the global clock
  // --------------------------------------------------------------------------

  reg        started            = 1'b0;
  reg        core_rst_n_past    = 1'b0;
  reg        fabric_rst_n_past  = 1'b0;
  reg        core_sync_past     = 1'b0;
  reg        fabric_sync_past   = 1'b0;
  reg        core_seen_past     = 1'b0;
  reg        fabric_seen_past   = 1'b0;
  reg        fabric_running_past = 1'b0;
  reg        core_running_past  = 1'b0;
  reg        core_started       = 1'b0;
  reg        fabric_started     = 1'b0;

  always @($global_clock) begin
    started             <= 1'b1;
    core_rst_n_past     <= core_rst_n;
    fabric_rst_n_past   <= fabric_rst_n;
    core_sync_past      <= core_rst_sync_n;
    fabric_sync_past    <= fabric_rst_sync_n;
    core_seen_past      <= core_seen[2];
    fabric_seen_past    <= fabric_seen[2];
    fabric_running_past <= fabric_running;
    core_running_past   <= core_running;
    if (core_rst_sync_n)
      core_started <= 1'b1;
    if (fabric_rst_sync_n)
      fabric_started <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // Reset rules
  // --------------------------------------------------------------------------

  // Rising edges of each clock while a reset is low. Every reset, the two of
  // the power-up too, lasts three edges of its own clock and four of the
  // other's.
  reg [2:0] core_own     = 3'd0;
  reg [2:0] core_other   = 3'd0;
  reg [2:0] fabric_own   = 3'd0;
  reg [2:0] fabric_other = 3'd0;

  always @(posedge core_clk or posedge core_rst_n)
    if (core_rst_n)
      core_own <= 3'd0;
    else if (core_own != 3'd7)
      core_own <= core_own + 3'd1;

  always @(posedge fabric_clk or posedge core_rst_n)
    if (core_rst_n)
      core_other <= 3'd0;
    else if (core_other != 3'd7)
      core_other <= core_other + 3'd1;

  always @(posedge fabric_clk or posedge fabric_rst_n)
    if (fabric_rst_n)
      fabric_own <= 3'd0;
    else if (fabric_own != 3'd7)
      fabric_own <= fabric_own + 3'd1;

  always @(posedge core_clk or posedge fabric_rst_n)
    if (fabric_rst_n)
      fabric_other <= 3'd0;
    else if (fabric_other != 3'd7)
      fabric_other <= fabric_other + 3'd1;

  reg [2:0] core_own_past     = 3'd0;
  reg [2:0] core_other_past   = 3'd0;
  reg [2:0] fabric_own_past   = 3'd0;
  reg [2:0] fabric_other_past = 3'd0;

  always @($global_clock) begin
    core_own_past     <= core_own;
    core_other_past   <= core_other;
    fabric_own_past   <= fabric_own;
    fabric_other_past <= fabric_other;
  end

  always @* begin
    if (!started)
      assume (!core_rst_n && !fabric_rst_n);
    if (!core_rst_n_past && core_rst_n)
      assume (core_own_past >= 3'd3 && core_other_past >= 3'd4);
    if (!fabric_rst_n_past && fabric_rst_n)
      assume (fabric_own_past >= 3'd3 && fabric_other_past >= 3'd4);
  end

  // --------------------------------------------------------------------------
  // Requests and AXI port
  // --------------------------------------------------------------------------

  // The loaders request whole lines
  always @* begin
    assume (rq_len[1:0] == 2'd3 && rq_addr[4:3] == 2'd0);
    assume (rq_len[3:2] == 2'd3 && rq_addr[36:35] == 2'd0);
  end

  // Beats outstanding at the AXI port
  reg [8:0] outstanding = 9'd0;

  always @(posedge fabric_clk or negedge fabric_rst_n)
    if (!fabric_rst_n)
      outstanding <= 9'd0;
    else
      outstanding <= outstanding + ((m_axi_arvalid && m_axi_arready) ? {7'd0, m_axi_arlen[1:0]} + 9'd1 : 9'd0)
                                 - ((m_axi_rvalid && m_axi_rready) ? 9'd1 : 9'd0);

  always @*
    if (m_axi_rvalid)
      assume (outstanding != 9'd0);

`ifdef POINTERS
  // --------------------------------------------------------------------------
  // Pointer hold
  // --------------------------------------------------------------------------

  // A reset asserted while the last hold stage is low clears the pointers at
  // once, also through a pulse where the pin falls as that stage rises, so
  // the pointers a domain sends must be zero while the stage is low and at
  // the edge where it rises.
  always @* begin
    if (core_started && (!core_seen[2] || !core_seen_past))
      assert (write_binary_q == 4'd0 && write_gray_q == 4'd0);
    if (fabric_started && (!fabric_seen[2] || !fabric_seen_past))
      assert (read_binary_q == 4'd0 && read_gray_q == 4'd0 &&
              completed_binary_q == 15'd0 && completed_gray_q == 15'd0);
  end

  // The release of a domain never meets the fall of its hold stage
  always @* begin
    if (started)
      assert (!(!core_sync_past && core_rst_sync_n && core_seen_past && !core_seen[2]));
    if (started)
      assert (!(!fabric_sync_past && fabric_rst_sync_n && fabric_seen_past && !fabric_seen[2]));
  end
`endif

`ifdef INDEXES
  // --------------------------------------------------------------------------
  // Indexes of three-entry and 24-entry arrays
  // --------------------------------------------------------------------------

  // Every request names one of the three rings, and the 24-entry burst
  // records never point past their last entry
  always @* begin
    if (core_started)
      assert (!push || push_ring < 2'd3);
    if (core_started)
      assert (record0_head < 5'd24 && record0_tail < 5'd24 && record1_head < 5'd24 && record1_tail < 5'd24);
  end

  // Round robin: at most one grant, only to a candidate, and one whenever
  // there is a candidate
  always @* begin
    if (core_started) begin
      assert ((request_grant & (request_grant - 3'd1)) == 3'd0);
      assert ((request_grant & ~request_candidate) == 3'd0);
      assert (request_candidate == 3'd0 || request_grant != 3'd0);
      assert ((read_grant & (read_grant - 3'd1)) == 3'd0);
      assert ((read_grant & ~read_candidate) == 3'd0);
      assert (read_candidate == 3'd0 || read_grant != 3'd0);
    end
  end
`endif

`ifdef COVERS
  // --------------------------------------------------------------------------
  // Reachable cases
  // --------------------------------------------------------------------------

  always @* begin
    if (core_started)
      cover (write_binary_q != 4'd0);
    if (fabric_started)
      cover (completed_binary_q != 15'd0);
    cover (!core_sync_past && core_rst_sync_n && fabric_running_past && !fabric_running);
    cover (!fabric_sync_past && fabric_rst_sync_n && core_running_past && !core_running);
    if (core_started)
      cover (core_rst_n_past && !core_rst_n && !core_seen_past && core_seen[2]);
    if (fabric_started)
      cover (fabric_rst_n_past && !fabric_rst_n && !fabric_seen_past && fabric_seen[2]);
    if (core_started)
      cover (read_enable && read_ring == 2'd2);
  end
`endif

endmodule
