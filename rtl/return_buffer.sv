// ============================================================================
// return_buffer.sv : three return rings between fabric and core
// ============================================================================

module return_buffer
  import wf_pkg::*;
(
  input  logic             core_clk,
  input  logic             fabric_clk,
  input  logic             core_rst_n,
  input  logic             fabric_rst_n,
  input  logic             core_rst_sync_n,
  input  logic             fabric_rst_sync_n,
  input  logic             scan_en,
  input  logic             test_mode,

  // Requests, one port per ring
  input  logic [2:0]       rq_valid,
  output logic [2:0]       rq_ready,
  input  logic [2:0][31:0] rq_addr,
  input  logic [2:0][1:0]  rq_len,

  // Beats, one port per ring
  output logic [2:0]       bt_valid,
  input  logic [2:0]       bt_ready,
  output logic [2:0][63:0] bt_data,
  output logic [2:0]       bt_err,

  // AXI4 read master
  output logic [3:0]       m_axi_arid,
  output logic [31:0]      m_axi_araddr,
  output logic [7:0]       m_axi_arlen,
  output logic [2:0]       m_axi_arsize,
  output logic [1:0]       m_axi_arburst,
  output logic [3:0]       m_axi_arcache,
  output logic [2:0]       m_axi_arprot,
  output logic             m_axi_arvalid,
  input  logic             m_axi_arready,
  input  logic [3:0]       m_axi_rid,
  input  logic [63:0]      m_axi_rdata,
  input  logic [1:0]       m_axi_rresp,
  input  logic             m_axi_rlast,
  input  logic             m_axi_rvalid,
  output logic             m_axi_rready
);

  localparam int RINGS          = 3;
  localparam int FIFO_DEPTH     = 8;
  localparam int PREFETCH_DEPTH = 2;

  localparam int         RING_SIZE    [RINGS] = '{RING_DEPTH_LOAD, RING_DEPTH_LOAD, RING_DEPTH_FALLBACK};
  localparam int         RECORD_DEPTH [RINGS] = '{24, 24, 16};
  localparam int         ERROR_FLAGS  [RINGS] = '{32, 32, 16};
  localparam logic [7:0] RING_BASE    [RINGS] = '{8'd0, 8'(RING_DEPTH_LOAD), 8'(2 * RING_DEPTH_LOAD)};

  // The ring whose turn it is goes first, then the two after it in ring
  // order. A turn of 3 never occurs and is read as 0. Each turn is written
  // out, with no remainder, so that every tool reads the same priority.
  function automatic logic [2:0] round_robin(input logic [2:0] candidates, input logic [1:0] turn);
    logic [2:0] grant;
    case (turn)
      2'd1:    grant = candidates[1] ? 3'b010 : (candidates[2] ? 3'b100 : (candidates[0] ? 3'b001 : 3'b000));
      2'd2:    grant = candidates[2] ? 3'b100 : (candidates[0] ? 3'b001 : (candidates[1] ? 3'b010 : 3'b000));
      default: grant = candidates[0] ? 3'b001 : (candidates[1] ? 3'b010 : (candidates[2] ? 3'b100 : 3'b000));
    endcase
    return grant;
  endfunction

  function automatic logic [1:0] ring_of(input logic [2:0] grant);
    return grant[2] ? 2'd2 : (grant[1] ? 2'd1 : 2'd0);
  endfunction

  function automatic logic [1:0] next_turn(input logic [2:0] grant);
    return grant[2] ? 2'd0 : (grant[1] ? 2'd2 : 2'd1);
  endfunction

  // --------------------------------------------------------------------------
  // Crossing resets
  // --------------------------------------------------------------------------

  // The peer's reset pin is sampled by two plain stages of this domain, so
  // it clears this side's crossing at a clock edge and never while the logic
  // around it is switching. Each side's outgoing pointers are cleared three
  // of its own cycles into its own reset, after the peer has sampled it.
  logic fabric_running;
  logic core_running;
  logic core_cross_rst_n;
  logic fabric_cross_rst_n;
  logic core_pointer_rst_n;
  logic fabric_pointer_rst_n;
  logic fabric_write_rst_n;
  logic fabric_return_rst_n;

  // These stages have no reset of their own, so that the sent pointers'
  // hold in reset_hold still sees a running peer during this domain's reset.
  sync_bit u_fabric_reset_in_core (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (fabric_rst_n),
    .q     (fabric_running)
  );

  sync_bit u_core_reset_in_fabric (
    .clk   (fabric_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_running)
  );

  // Test mode leaves each crossing to its own domain's reset pin
  assign core_cross_rst_n   = core_rst_sync_n & (fabric_running | test_mode);
  assign fabric_cross_rst_n = fabric_rst_sync_n & (core_running | test_mode);

  reset_hold u_core_pointer_reset (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .peer_running (fabric_running),
    .test_mode    (test_mode),
    .hold_rst_n   (core_pointer_rst_n)
  );

  reset_hold u_fabric_pointer_reset (
    .clk          (fabric_clk),
    .rst_n        (fabric_rst_sync_n),
    .peer_running (core_running),
    .test_mode    (test_mode),
    .hold_rst_n   (fabric_pointer_rst_n)
  );

  // The registers that load the return SRAMs' write port, the completions
  // that publish its bursts, and the returning burst's state take both
  // fabric-side resets at a fabric_clk edge, so a write and the count that
  // publishes it are stopped at the same edge, and none of them is loaded
  // from a register that changes between edges.
  reset_edge u_fabric_write_reset (
    .clk        (fabric_clk),
    .rst_n      (fabric_cross_rst_n),
    .test_mode  (test_mode),
    .edge_rst_n (fabric_write_rst_n)
  );

  reset_edge u_fabric_return_reset (
    .clk        (fabric_clk),
    .rst_n      (fabric_rst_sync_n),
    .test_mode  (test_mode),
    .edge_rst_n (fabric_return_rst_n)
  );

  // --------------------------------------------------------------------------
  // Fabric side
  // --------------------------------------------------------------------------

  logic [7:0][28:0]  request_word_q;
  logic [7:0][1:0]   request_len_q;
  logic [7:0][1:0]   request_ring_q;
  logic [3:0]        write_gray_q;
  logic [3:0]        request_read_gray;
  logic [2:0][4:0]   completed_gray;
  logic [2:0][31:0]  burst_error;
  logic              fabric_ready;
  logic              ring_write_enable;
  logic [7:0]        ring_write_address;
  logic [63:0]       ring_write_data;

  axi_read_master #(
    .QUEUE_DEPTH (2 ** $clog2(RECORD_DEPTH[0] + RECORD_DEPTH[1] + RECORD_DEPTH[2]))
  ) u_axi_master (
    .fabric_clk         (fabric_clk),
    .rst_n              (fabric_rst_sync_n),
    .cross_rst_n        (fabric_cross_rst_n),
    .pointer_rst_n      (fabric_pointer_rst_n),
    .write_rst_n        (fabric_write_rst_n),
    .return_rst_n       (fabric_return_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .request_word       (request_word_q),
    .request_len        (request_len_q),
    .request_ring       (request_ring_q),
    .request_write_gray (write_gray_q),
    .request_read_gray  (request_read_gray),
    .completed_gray     (completed_gray),
    .burst_error        (burst_error),
    .ready              (fabric_ready),
    .ring_write_enable  (ring_write_enable),
    .ring_write_address (ring_write_address),
    .ring_write_data    (ring_write_data),
    .m_axi_arid         (m_axi_arid),
    .m_axi_araddr       (m_axi_araddr),
    .m_axi_arlen        (m_axi_arlen),
    .m_axi_arsize       (m_axi_arsize),
    .m_axi_arburst      (m_axi_arburst),
    .m_axi_arcache      (m_axi_arcache),
    .m_axi_arprot       (m_axi_arprot),
    .m_axi_arvalid      (m_axi_arvalid),
    .m_axi_arready      (m_axi_arready),
    .m_axi_rid          (m_axi_rid),
    .m_axi_rdata        (m_axi_rdata),
    .m_axi_rresp        (m_axi_rresp),
    .m_axi_rlast        (m_axi_rlast),
    .m_axi_rvalid       (m_axi_rvalid),
    .m_axi_rready       (m_axi_rready)
  );

  // --------------------------------------------------------------------------
  // Return SRAMs
  // --------------------------------------------------------------------------

  logic        read_enable;
  logic [7:0]  read_address;
  logic [63:0] read_data;

  sram_2p_256x32 u_return_low (
    .scan_en (scan_en),
    .wr_clk  (fabric_clk),
    .wr_en   (ring_write_enable),
    .wr_addr (ring_write_address),
    .wr_data (ring_write_data[31:0]),
    .rd_clk  (core_clk),
    .rd_en   (read_enable),
    .rd_addr (read_address),
    .rd_data (read_data[31:0])
  );

  sram_2p_256x32 u_return_high (
    .scan_en (scan_en),
    .wr_clk  (fabric_clk),
    .wr_en   (ring_write_enable),
    .wr_addr (ring_write_address),
    .wr_data (ring_write_data[63:32]),
    .rd_clk  (core_clk),
    .rd_en   (read_enable),
    .rd_addr (read_address),
    .rd_data (read_data[63:32])
  );

  // --------------------------------------------------------------------------
  // Fabric status
  // --------------------------------------------------------------------------

  logic fabric_ready_core;

  sync_bit u_ready_sync (
    .clk   (core_clk),
    .rst_n (core_cross_rst_n),
    .d     (fabric_ready),
    .q     (fabric_ready_core)
  );

  // --------------------------------------------------------------------------
  // Burst records and replay
  // --------------------------------------------------------------------------

  logic [2:0]        record_full;
  logic [2:0]        record_empty;
  logic [2:0]        head_last;
  logic [2:0]        replay_pending;
  logic [2:0]        replay_valid;
  logic [2:0]        replay_step;
  logic [2:0][28:0]  replay_word;
  logic [2:0][1:0]   replay_len;
  logic [2:0]        request_accept;
  logic [2:0]        read_grant;
  logic              replay_q;
  logic              replay_push;
  logic [2:0]        replay_grant;

  for (genvar r = 0; r < RINGS; r++) begin : gen_record
    burst_record #(
      .DEPTH      (RECORD_DEPTH[r]),
      .WHOLE_LINE (r != RING_FALLBACK)
    ) u_record (
      .clk            (core_clk),
      .rst_n          (core_rst_sync_n),
      .scan_en        (scan_en),
      .test_mode      (test_mode),
      .push           (request_accept[r]),
      .push_word      (rq_addr[r][31:3]),
      .push_len       (rq_len[r]),
      .full           (record_full[r]),
      .empty          (record_empty[r]),
      .beat_read      (read_grant[r]),
      .head_last      (head_last[r]),
      .replay_hold    (~fabric_ready_core),
      .replay_step    (replay_step[r]),
      .replay_pending (replay_pending[r]),
      .replay_valid   (replay_valid[r]),
      .replay_word    (replay_word[r]),
      .replay_len     (replay_len[r])
    );
  end

  // Replay runs ring by ring, each ring's bursts in their first order, and
  // holds the request ports closed until it is done.
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      replay_q <= 1'b1;
    end else if (!fabric_ready_core) begin
      replay_q <= 1'b1;
    end else if (replay_pending == '0) begin
      replay_q <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Request FIFO, write side
  // --------------------------------------------------------------------------

  logic [3:0]  write_binary_q;
  logic [3:0]  read_binary;
  logic        fifo_full;
  logic        push;
  logic [28:0] push_word;
  logic [1:0]  push_len;
  logic [1:0]  push_ring;
  logic [2:0]  request_fits;
  logic [2:0]  request_candidate;
  logic [2:0]  request_grant;
  logic        request_open;
  logic [1:0]  request_turn_q;
  logic [6:0]  reserved_q [RINGS];

  gray_sync #(.WIDTH(4)) u_read_sync (
    .clk    (core_clk),
    .rst_n  (core_cross_rst_n),
    .gray   (request_read_gray),
    .binary (read_binary)
  );

  assign fifo_full = ((write_binary_q ^ read_binary) == 4'b1000);

  // Replay first
  assign replay_grant = replay_valid[0] ? 3'b001 : (replay_valid[1] ? 3'b010 : {replay_valid[2], 2'b00});
  assign replay_push  = replay_q & fabric_ready_core & (replay_valid != '0) & ~fifo_full;
  assign replay_step  = replay_push ? replay_grant : 3'b000;

  // New requests
  for (genvar r = 0; r < RINGS; r++) begin : gen_fit
    assign request_fits[r] = (8'(reserved_q[r]) + 8'(rq_len[r])) < 8'(RING_SIZE[r]);
  end

  assign request_open      = fabric_ready_core & ~replay_q & ~fifo_full;
  assign request_candidate = rq_valid & request_fits & ~record_full;
  assign request_grant     = round_robin(request_candidate, request_turn_q);
  assign request_accept    = request_open ? request_grant : 3'b000;
  assign rq_ready          = request_accept;

  assign push      = replay_push | (request_accept != '0);
  assign push_ring = replay_push ? ring_of(replay_grant) : ring_of(request_grant);
  assign push_word = replay_push ? replay_word[push_ring] : rq_addr[push_ring][31:3];
  assign push_len  = replay_push ? replay_len[push_ring] : rq_len[push_ring];

  // Entries
  for (genvar k = 0; k < FIFO_DEPTH; k++) begin : gen_request
    gated_register #(
      .WIDTH (33)
    ) u_entry (
      .clk     (core_clk),
      .scan_en (scan_en),
      .enable  (push & (write_binary_q[2:0] == 3'(k))),
      .d       ({push_word, push_len, push_ring}),
      .q       ({request_word_q[k], request_len_q[k], request_ring_q[k]})
    );
  end

  always_ff @(posedge core_clk or negedge core_pointer_rst_n) begin
    if (!core_pointer_rst_n) begin
      write_binary_q <= '0;
      write_gray_q   <= '0;
    end else if (push) begin
      write_binary_q <= write_binary_q + 1'b1;
      write_gray_q   <= (write_binary_q + 1'b1) ^ ((write_binary_q + 1'b1) >> 1);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      request_turn_q <= '0;
    end else if (request_accept != '0) begin
      request_turn_q <= next_turn(request_grant);
    end
  end

  // Reserved beats of each ring
  for (genvar r = 0; r < RINGS; r++) begin : gen_reserve
    logic [6:0] reserved;
    logic       reserve_clock;

    clock_gate u_reserve_gate (
      .clk     (core_clk),
      .enable  (request_accept[r] | read_grant[r]),
      .scan_en (scan_en),
      .gclk    (reserve_clock)
    );

    always_ff @(posedge reserve_clock or negedge core_rst_sync_n) begin
      if (!core_rst_sync_n) begin
        reserved <= '0;
      end else begin
        reserved <= reserved
                  + (request_accept[r] ? 7'(rq_len[r]) + 7'd1 : 7'd0)
                  - 7'(read_grant[r]);
      end
    end

    assign reserved_q[r] = reserved;
  end

  // --------------------------------------------------------------------------
  // Ring read
  // --------------------------------------------------------------------------

  logic [4:0]  completed [RINGS];
  logic [4:0]  read_bursts_q [RINGS];
  logic [6:0]  slot_q [RINGS];
  logic [2:0]  available;
  logic [2:0]  credit;
  logic [2:0]  ring_error;
  logic [2:0]  read_candidate;
  logic [1:0]  read_turn_q;
  logic [1:0]  read_ring;
  logic        read_valid_q;
  logic [1:0]  read_ring_q;
  logic        read_error_q;
  logic [1:0]  prefetch_count_q [RINGS];
  logic [2:0]  pop;

  for (genvar r = 0; r < RINGS; r++) begin : gen_read
    logic [1:0] used;

    gray_sync #(.WIDTH(5)) u_completed_sync (
      .clk    (core_clk),
      .rst_n  (core_cross_rst_n),
      .gray   (completed_gray[r]),
      .binary (completed[r])
    );

    // A read is issued only where the prefetch stage can take it, counting
    // the read still in the SRAM stage.
    assign used          = prefetch_count_q[r] + 2'(read_valid_q && read_ring_q == 2'(r));
    assign available[r]  = (read_bursts_q[r] != completed[r]);
    assign credit[r]     = (3'(used) < 3'(PREFETCH_DEPTH) + 3'(pop[r]));
    assign ring_error[r] = burst_error[r][read_bursts_q[r] & 5'(ERROR_FLAGS[r] - 1)];
  end

  // A ring's reads wait for its replay, which turns its records round.
  assign read_candidate = available & credit & ~replay_pending;
  assign read_grant     = round_robin(read_candidate, read_turn_q);
  assign read_enable    = (read_grant != '0);
  assign read_ring      = ring_of(read_grant);
  assign read_address   = RING_BASE[read_ring] + 8'(slot_q[read_ring]);

  // Read position of each ring
  for (genvar r = 0; r < RINGS; r++) begin : gen_position
    logic [4:0] read_bursts;
    logic [6:0] slot;
    logic       position_clock;

    clock_gate u_position_gate (
      .clk     (core_clk),
      .enable  (read_grant[r]),
      .scan_en (scan_en),
      .gclk    (position_clock)
    );

    always_ff @(posedge position_clock or negedge core_cross_rst_n) begin
      if (!core_cross_rst_n) begin
        read_bursts <= '0;
        slot        <= '0;
      end else begin
        slot <= (slot == 7'(RING_SIZE[r] - 1)) ? '0 : slot + 1'b1;
        if (head_last[r]) begin
          read_bursts <= read_bursts + 1'b1;
        end
      end
    end

    assign read_bursts_q[r] = read_bursts;
    assign slot_q[r]        = slot;
  end

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      read_turn_q <= '0;
    end else if (read_enable) begin
      read_turn_q <= next_turn(read_grant);
    end
  end

  // SRAM stage
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      read_valid_q <= 1'b0;
      read_ring_q  <= '0;
      read_error_q <= 1'b0;
    end else begin
      read_valid_q <= read_enable;
      read_ring_q  <= read_ring;
      read_error_q <= ring_error[read_ring];
    end
  end

  // --------------------------------------------------------------------------
  // Prefetch stages
  // --------------------------------------------------------------------------

  // Two words a ring keep one beat a cycle flowing past the SRAM stage.
  // Each word takes the macro output through its own clock gate, with no
  // logic in between, because the output comes late in the cycle.
  for (genvar r = 0; r < RINGS; r++) begin : gen_prefetch
    logic [64:0] word_q [PREFETCH_DEPTH];
    logic        write_q;
    logic        read_q;
    logic        fill;

    assign fill   = read_valid_q && read_ring_q == 2'(r);
    assign pop[r] = bt_valid[r] & bt_ready[r];

    for (genvar k = 0; k < PREFETCH_DEPTH; k++) begin : gen_word
      gated_register #(
        .WIDTH (65)
      ) u_word (
        .clk     (core_clk),
        .scan_en (scan_en),
        .enable  (fill & (write_q == 1'(k))),
        .d       ({read_error_q, read_data}),
        .q       (word_q[k])
      );
    end

    always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
      if (!core_rst_sync_n) begin
        write_q             <= '0;
        read_q              <= '0;
        prefetch_count_q[r] <= '0;
      end else begin
        if (fill) begin
          write_q <= ~write_q;
        end

        if (pop[r]) begin
          read_q <= ~read_q;
        end

        prefetch_count_q[r] <= prefetch_count_q[r] + 2'(fill) - 2'(pop[r]);
      end
    end

    assign bt_valid[r] = (prefetch_count_q[r] != '0);
    assign bt_data[r]  = word_q[read_q][63:0];
    assign bt_err[r]   = word_q[read_q][64];
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  assert property (@(posedge core_clk) disable iff (!core_cross_rst_n || scan_en || test_mode)
                   $countones(write_gray_q ^ $past(write_gray_q)) <= 1);
  assert property (@(posedge core_clk) disable iff (!core_cross_rst_n || scan_en || test_mode) push |-> !fifo_full);
  assert property (@(posedge core_clk) disable iff (!core_rst_sync_n || scan_en || test_mode) replay_push |-> request_accept == '0);

  for (genvar r = 0; r < RINGS; r++) begin : gen_check
    assert property (@(posedge core_clk) disable iff (!core_rst_sync_n || scan_en || test_mode)
                     reserved_q[r] <= 7'(RING_SIZE[r]));
    assert property (@(posedge core_clk) disable iff (!core_rst_sync_n || scan_en || test_mode)
                     prefetch_count_q[r] <= 2'(PREFETCH_DEPTH));
    assert property (@(posedge core_clk) disable iff (!core_cross_rst_n || scan_en || test_mode)
                     read_grant[r] |-> available[r] && !record_empty[r]);
    assert property (@(posedge core_clk) disable iff (!core_cross_rst_n || scan_en || test_mode)
                     5'(completed[r] - read_bursts_q[r]) <= 5'(RECORD_DEPTH[r]));
    assert property (@(posedge core_clk) disable iff (!core_rst_sync_n || scan_en || test_mode)
                     bt_valid[r] && !bt_ready[r] |=> bt_valid[r] && $stable(bt_data[r]) && $stable(bt_err[r]));
  end

  // Shadow flags of every ring word, read only by the assertions. A word
  // holds an unread beat while its two flags differ.
  logic [255:0] written_flag_q;
  logic [255:0] read_flag_q;
  logic         shadow_rst_n;

  // The two sides clear their crossings some cycles apart, and a side may
  // still use ring words of the old pointers in between, so the flags are
  // cleared and unchecked while either side is cleared.
  assign shadow_rst_n = core_cross_rst_n & fabric_cross_rst_n;

  always_ff @(posedge fabric_clk or negedge shadow_rst_n) begin
    if (!shadow_rst_n) begin
      written_flag_q <= '0;
    end else if (ring_write_enable) begin
      written_flag_q[ring_write_address] <= ~written_flag_q[ring_write_address];
    end
  end

  always_ff @(posedge core_clk or negedge shadow_rst_n) begin
    if (!shadow_rst_n) begin
      read_flag_q <= '0;
    end else if (read_enable) begin
      read_flag_q[read_address] <= ~read_flag_q[read_address];
    end
  end

  assert property (@(posedge core_clk) disable iff (!shadow_rst_n || scan_en || test_mode)
                   read_enable |-> written_flag_q[read_address] != read_flag_q[read_address]);
  assert property (@(posedge fabric_clk) disable iff (!shadow_rst_n || scan_en || test_mode)
                   ring_write_enable |-> written_flag_q[ring_write_address] == read_flag_q[ring_write_address]);

endmodule
