// ============================================================================
// axi_read_master.sv : request issue and beat return, fabric side
// ============================================================================

module axi_read_master
  import wf_pkg::*;
#(
  parameter int QUEUE_DEPTH = 64
) (
  input  logic             fabric_clk,
  input  logic             rst_n,
  input  logic             cross_rst_n,
  input  logic             pointer_rst_n,
  input  logic             write_rst_n,
  input  logic             return_rst_n,
  input  logic             scan_en,
  input  logic             test_mode,

  // Request FIFO words, written on core_clk
  input  logic [7:0][28:0] request_word,
  input  logic [7:0][1:0]  request_len,
  input  logic [7:0][1:0]  request_ring,
  input  logic [3:0]       request_write_gray,
  output logic [3:0]       request_read_gray,

  // Ring status to the core side
  output logic [2:0][4:0]  completed_gray,
  output logic [2:0][31:0] burst_error,
  output logic             ready,

  // Ring write port
  output logic             ring_write_enable,
  output logic [7:0]       ring_write_address,
  output logic [63:0]      ring_write_data,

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

  localparam int RINGS       = 3;
  localparam int QUEUE_INDEX = $clog2(QUEUE_DEPTH);

  localparam int         ERROR_FLAGS [RINGS] = '{32, 32, 16};
  localparam logic [7:0] RING_BASE   [RINGS] = '{8'd0, 8'(RING_DEPTH_LOAD), 8'(2 * RING_DEPTH_LOAD)};
  localparam logic [6:0] RING_LAST   [RINGS] = '{7'(RING_DEPTH_LOAD - 1), 7'(RING_DEPTH_LOAD - 1),
                                                 7'(RING_DEPTH_FALLBACK - 1)};

  function automatic logic [3:0] to_gray4(input logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [4:0] to_gray5(input logic [4:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // Fabric-side state behind cross_rst_n and pointer_rst_n
  logic [3:0]              read_binary_q;
  logic [3:0]              read_gray_q;
  logic                    ready_q;
  logic [4:0]              completed_binary_q [RINGS];
  logic [4:0]              completed_gray_q [RINGS];

  // Fabric-side state behind write_rst_n: the ring write port, the
  // completions that publish its bursts, and what they are loaded from
  logic                    keep_q;
  logic                    write_enable_q;
  logic [7:0]              write_address_q;
  logic                    complete_q;
  logic [1:0]              complete_ring_q;
  logic                    complete_error_q;

  // Fabric-side state behind return_rst_n: the bursts outstanding, the
  // returning burst and its beats
  logic                    accept_q;
  logic                    head_valid_q;
  logic [QUEUE_INDEX-1:0]  queue_head_q;
  logic [QUEUE_INDEX-1:0]  queue_tail_q;
  logic [1:0]              head_ring_q;
  logic [1:0]              head_len_q;
  logic [1:0]              beat_index_q;
  logic                    error_accum_q;

  // Fabric-side state behind rst_n: the AXI port's own registers
  logic                    arvalid_q;
  logic [28:0]             araddr_q;
  logic [1:0]              arlen_q;
  logic                    rready_q;
  logic [3:0]              queue_entry_q [QUEUE_DEPTH];

  // Fabric-side state without reset
  logic [63:0]             write_data_q;

  logic [6:0]              ring_slot [RINGS];
  logic [3:0]              write_binary;
  logic                    request_waiting;
  logic [2:0]              read_index;
  logic [QUEUE_INDEX-1:0]  queue_stored;
  logic                    queue_empty;
  logic                    address_load;
  logic                    address_clock;
  logic                    head_load;
  logic                    head_clock;
  logic                    beat;
  logic                    beat_last;
  logic                    beat_error;
  logic                    beat_keep;
  logic                    pop;

  // --------------------------------------------------------------------------
  // Request FIFO, read side
  // --------------------------------------------------------------------------

  gray_sync #(.WIDTH(4)) u_write_sync (
    .clk    (fabric_clk),
    .rst_n  (cross_rst_n),
    .gray   (request_write_gray),
    .binary (write_binary)
  );

  assign request_waiting   = (read_binary_q != write_binary);
  assign read_index        = read_binary_q[2:0];
  assign request_read_gray = read_gray_q;

  always_ff @(posedge fabric_clk or negedge pointer_rst_n) begin
    if (!pointer_rst_n) begin
      read_binary_q <= '0;
      read_gray_q   <= '0;
    end else if (address_load) begin
      read_binary_q <= read_binary_q + 1'b1;
      read_gray_q   <= to_gray4(read_binary_q + 1'b1);
    end
  end

  // --------------------------------------------------------------------------
  // Address issue
  // --------------------------------------------------------------------------

  // The address register sits behind the fabric reset alone, so that an
  // address offered when the core reset arrives still completes its handshake.
  // Every burst issued holds a burst record on the core side, so the
  // records bound the outstanding bursts and the queue cannot fill.
  assign address_load = ready_q & keep_q & request_waiting & (~arvalid_q | m_axi_arready);

  always_ff @(posedge fabric_clk or negedge rst_n) begin
    if (!rst_n) begin
      arvalid_q <= 1'b0;
    end else if (address_load) begin
      arvalid_q <= 1'b1;
    end else if (m_axi_arready) begin
      arvalid_q <= 1'b0;
    end
  end

  clock_gate u_address_gate (
    .clk     (fabric_clk),
    .enable  (address_load),
    .scan_en (scan_en),
    .gclk    (address_clock)
  );

  always_ff @(posedge address_clock or negedge rst_n) begin
    if (!rst_n) begin
      araddr_q <= '0;
      arlen_q  <= '0;
    end else begin
      araddr_q <= request_word[read_index];
      arlen_q  <= request_len[read_index];
    end
  end

  assign m_axi_arid    = 4'd0;
  assign m_axi_araddr  = {araddr_q, 3'b000};
  assign m_axi_arlen   = {6'd0, arlen_q};
  assign m_axi_arsize  = 3'd3;
  assign m_axi_arburst = 2'b01;
  assign m_axi_arcache = 4'b0011;
  assign m_axi_arprot  = 3'd0;
  assign m_axi_arvalid = arvalid_q;

  // --------------------------------------------------------------------------
  // Outstanding bursts
  // --------------------------------------------------------------------------

  // Ring and length of every burst issued, in issue order. The returning
  // burst's ring and length wait in registers of their own, loaded from the
  // queue before its first beat, so a beat needs no lookup in the queue.
  // Entries wait behind the head only while it is valid, so fewer than
  // QUEUE_DEPTH are stored and the pointers tell the fill alone. The depth
  // must be a power of 2, so that the pointers wrap by themselves.
  assign queue_stored = queue_tail_q - queue_head_q;
  assign queue_empty  = ~head_valid_q & (queue_stored == '0);
  assign head_load    = (queue_stored != '0) & (~head_valid_q | pop);

  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : gen_queue
    gated_register #(
      .WIDTH (4)
    ) u_entry (
      .clk     (fabric_clk),
      .scan_en (scan_en),
      .enable  (address_load & (queue_tail_q == QUEUE_INDEX'(k))),
      .d       ({request_ring[read_index], request_len[read_index]}),
      .q       (queue_entry_q[k])
    );
  end

  // The tail moves with every address loaded, so it shares the address
  // register's clock gate. It is cleared at the same edge as the head.
  always_ff @(posedge address_clock or negedge return_rst_n) begin
    if (!return_rst_n) begin
      queue_tail_q <= '0;
    end else begin
      queue_tail_q <= queue_tail_q + 1'b1;
    end
  end

  always_ff @(posedge fabric_clk or negedge return_rst_n) begin
    if (!return_rst_n) begin
      head_valid_q <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid_q <= 1'b1;
      end else if (pop) begin
        head_valid_q <= 1'b0;
      end
    end
  end

  // The head moves through its own clock gate, so m_axi_rvalid reaches
  // only the gate's enable.
  clock_gate u_head_gate (
    .clk     (fabric_clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .gclk    (head_clock)
  );

  always_ff @(posedge head_clock or negedge return_rst_n) begin
    if (!return_rst_n) begin
      queue_head_q <= '0;
      head_ring_q  <= '0;
      head_len_q   <= '0;
    end else begin
      queue_head_q              <= queue_head_q + 1'b1;
      {head_ring_q, head_len_q} <= queue_entry_q[queue_head_q];
    end
  end

  // --------------------------------------------------------------------------
  // Read beats
  // --------------------------------------------------------------------------

  // The port's rready falls at once with the fabric reset. The beats are
  // taken with accept_q, its copy behind return_rst_n, so that no register
  // that loads the ring write port changes between clock edges. Both are
  // high whenever a beat can arrive: after a reset, bursts are issued only
  // once ready_q has risen, after both.
  assign beat       = m_axi_rvalid & accept_q;
  assign beat_last  = (beat_index_q == head_len_q);
  assign beat_error = error_accum_q | (m_axi_rresp != 2'b00);
  assign pop        = beat & beat_last;

  always_ff @(posedge fabric_clk or negedge rst_n) begin
    if (!rst_n) begin
      rready_q <= 1'b0;
    end else begin
      rready_q <= 1'b1;
    end
  end

  always_ff @(posedge fabric_clk or negedge return_rst_n) begin
    if (!return_rst_n) begin
      accept_q      <= 1'b0;
      beat_index_q  <= '0;
      error_accum_q <= 1'b0;
    end else begin
      accept_q <= 1'b1;

      if (pop) begin
        beat_index_q  <= '0;
        error_accum_q <= 1'b0;
      end else if (beat) begin
        beat_index_q  <= beat_index_q + 1'b1;
        error_accum_q <= beat_error;
      end
    end
  end

  assign m_axi_rready = rready_q;

  // --------------------------------------------------------------------------
  // Ready flag
  // --------------------------------------------------------------------------

  // After either reset the side stays closed until every burst issued
  // before it has returned, and the beats of those bursts are dropped.
  always_ff @(posedge fabric_clk or negedge cross_rst_n) begin
    if (!cross_rst_n) begin
      ready_q <= 1'b0;
    end else if (queue_empty) begin
      ready_q <= 1'b1;
    end
  end

  // The same flag behind write_rst_n decides which beats reach the rings,
  // so that the ring write port is loaded only from registers that change
  // at clock edges. It rises with ready_q or after it, and bursts are
  // issued only once both are high, so no beat of a new burst is dropped.
  always_ff @(posedge fabric_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      keep_q <= 1'b0;
    end else if (queue_empty) begin
      keep_q <= 1'b1;
    end
  end

  assign ready     = ready_q;
  assign beat_keep = beat & keep_q;

  // --------------------------------------------------------------------------
  // Ring write
  // --------------------------------------------------------------------------

  // A beat reaches each ring's slot counter only through the counter's
  // clock gate, and the next slot is computed from registers alone, so the
  // late m_axi_rvalid meets no adder.
  for (genvar r = 0; r < RINGS; r++) begin : gen_slot
    logic [6:0] slot_q;
    logic       slot_clock;

    clock_gate u_slot_gate (
      .clk     (fabric_clk),
      .enable  (beat_keep & (head_ring_q == 2'(r))),
      .scan_en (scan_en),
      .gclk    (slot_clock)
    );

    always_ff @(posedge slot_clock or negedge write_rst_n) begin
      if (!write_rst_n) begin
        slot_q <= '0;
      end else begin
        slot_q <= (slot_q == RING_LAST[r]) ? '0 : slot_q + 1'b1;
      end
    end

    assign ring_slot[r] = slot_q;
  end

  // Address, ring and error are read only with their valid flags, so they
  // are loaded every cycle.
  always_ff @(posedge fabric_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_enable_q   <= 1'b0;
      write_address_q  <= '0;
      complete_q       <= 1'b0;
      complete_ring_q  <= '0;
      complete_error_q <= 1'b0;
    end else begin
      write_enable_q   <= beat_keep;
      write_address_q  <= RING_BASE[head_ring_q] + 8'(ring_slot[head_ring_q]);
      complete_q       <= beat_keep & beat_last;
      complete_ring_q  <= head_ring_q;
      complete_error_q <= beat_error;
    end
  end

  // The ring is written only in the cycle after a kept beat, so the data
  // register is clocked by that beat alone.
  logic data_clock;

  clock_gate u_data_gate (
    .clk     (fabric_clk),
    .enable  (beat_keep),
    .scan_en (scan_en),
    .gclk    (data_clock)
  );

  always_ff @(posedge data_clock) begin
    write_data_q <= m_axi_rdata;
  end

  assign ring_write_enable  = write_enable_q;
  assign ring_write_address = write_address_q;
  assign ring_write_data    = write_data_q;

  // --------------------------------------------------------------------------
  // Completed bursts
  // --------------------------------------------------------------------------

  // A burst is published when its last beat is written, together with the
  // error flag of all its beats, so the core side never sees part of a burst.
  // A ring's burst records bound its unread bursts to no more than its
  // flags, so a flag is written again only after its burst has been read.
  always_ff @(posedge fabric_clk or negedge pointer_rst_n) begin
    if (!pointer_rst_n) begin
      for (int r = 0; r < RINGS; r++) begin
        completed_binary_q[r] <= '0;
        completed_gray_q[r]   <= '0;
      end
    end else if (complete_q) begin
      completed_binary_q[complete_ring_q] <= completed_binary_q[complete_ring_q] + 1'b1;
      completed_gray_q[complete_ring_q]   <= to_gray5(completed_binary_q[complete_ring_q] + 1'b1);
    end
  end

  for (genvar r = 0; r < RINGS; r++) begin : gen_status
    localparam int FLAG_WIDTH = $clog2(ERROR_FLAGS[r]);

    logic [ERROR_FLAGS[r]-1:0] error_flag_q;
    logic                      flag_clock;

    clock_gate u_flag_gate (
      .clk     (fabric_clk),
      .enable  (complete_q && complete_ring_q == 2'(r)),
      .scan_en (scan_en),
      .gclk    (flag_clock)
    );

    always_ff @(posedge flag_clock) begin
      error_flag_q[FLAG_WIDTH'(completed_binary_q[r])] <= complete_error_q;
    end

    assign completed_gray[r] = completed_gray_q[r];
    assign burst_error[r]    = 32'(error_flag_q);
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  assert property (@(posedge fabric_clk) disable iff (!cross_rst_n || scan_en || test_mode)
                   $countones(read_gray_q ^ $past(read_gray_q)) <= 1);

  for (genvar r = 0; r < RINGS; r++) begin : gen_gray_check
    assert property (@(posedge fabric_clk) disable iff (!cross_rst_n || scan_en || test_mode)
                     $countones(completed_gray_q[r] ^ $past(completed_gray_q[r])) <= 1);
  end

  assert property (@(posedge fabric_clk) disable iff (!cross_rst_n || scan_en || test_mode) 4'(write_binary - read_binary_q) <= 4'd8);
  assert property (@(posedge fabric_clk) disable iff (!rst_n || scan_en || test_mode) beat |-> head_valid_q);
  assert property (@(posedge fabric_clk) disable iff (!rst_n || scan_en || test_mode) !head_valid_q |-> queue_stored <= 1);
  assert property (@(posedge fabric_clk) disable iff (!rst_n || scan_en || test_mode) beat |-> m_axi_rlast == beat_last);
  assert property (@(posedge fabric_clk) disable iff (!rst_n || scan_en || test_mode)
                   address_load |-> !(head_valid_q && queue_stored == QUEUE_INDEX'(QUEUE_DEPTH - 1)));
  assert property (@(posedge fabric_clk) disable iff (!rst_n || scan_en || test_mode)
                   m_axi_arvalid && !m_axi_arready |=> m_axi_arvalid && $stable(m_axi_araddr));
  assert property (@(posedge fabric_clk) disable iff (!cross_rst_n || scan_en || test_mode) beat_keep |-> head_ring_q < 2'd3);

  // A beat that the port takes is a beat of the rings' side, and the other way
  assert property (@(posedge fabric_clk) disable iff (!rst_n || scan_en || test_mode)
                   (m_axi_rvalid && m_axi_rready) == beat);

endmodule
