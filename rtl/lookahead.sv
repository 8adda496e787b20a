// ============================================================================
// lookahead.sv : command queue, rectangles and configuration barrier
// ============================================================================

module lookahead
  import wf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        word_valid,
  output logic        word_ready,
  input  logic [63:0] word_data,

  output logic        queue_en,
  output logic        queue_we,
  output logic [7:0]  queue_addr,
  output logic [63:0] queue_wdata,
  input  logic [63:0] queue_rdata,

  output logic        desc_valid,
  input  logic        desc_ready,
  output part_desc_t  desc,

  output logic        cfg_write,
  output logic [63:0] cfg_data,
  output logic        window_flush,
  output logic        barrier_hold,
  input  logic        window_settling,
  input  logic        loader_idle,
  input  logic        part_done
);

  // ==========================================================================
  // Queue
  // ==========================================================================

  logic        rect_valid;
  logic        rect_take;
  logic        hold_pending;
  logic [8:0]  queue_count;
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic        read_issued;
  logic        read_landed;
  logic [63:0] queue_output;
  logic        head_valid;
  logic [63:0] head_word;
  logic        queue_empty;
  logic        bypass;
  logic        bypass_rect;
  logic        rect_free;
  logic        bypass_head;
  logic        read_go;
  logic        write_go;
  logic        head_take;

  assign queue_empty = (queue_count == 9'd0);

  // A word skips the queue when nothing is queued ahead of it, straight
  // into the rectangle stage when that is free, else into the head. The
  // choice uses registers only, so that the SRAM controls never depend on
  // the descriptor handshake. A list-0 half of a pair always leaves the
  // rectangle stage at once, which lets its partner follow it directly.
  assign rect_free   = ~rect_valid | hold_pending;
  assign bypass      = word_valid & queue_empty & ~read_issued & ~read_landed & ~head_valid;
  assign bypass_rect = bypass & rect_free;
  assign bypass_head = bypass & ~rect_free;
  assign read_go     = ~queue_empty & ~read_issued & ~read_landed & ~head_valid;
  assign write_go    = word_valid & ~bypass & ~read_go & ~queue_count[8];

  assign word_ready  = bypass | write_go;
  assign queue_en    = read_go | write_go;
  assign queue_we    = write_go;
  assign queue_addr  = write_go ? write_pointer : read_pointer;
  assign queue_wdata = word_data;

  logic write_clock;
  logic read_clock;
  logic output_clock;

  logic count_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_landed <= 1'b0;
    end else begin
      read_issued <= read_go;
      read_landed <= read_issued;
    end
  end

  // Queue count
  clock_gate u_count_gate (
    .clk     (clk),
    .enable  (write_go | read_go),
    .scan_en (scan_en),
    .gclk    (count_clock)
  );

  always_ff @(posedge count_clock or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 9'(write_go) - 9'(read_go);
    end
  end

  // Queue pointers
  clock_gate u_write_gate (
    .clk     (clk),
    .enable  (write_go),
    .scan_en (scan_en),
    .gclk    (write_clock)
  );

  always_ff @(posedge write_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

  clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_go),
    .scan_en (scan_en),
    .gclk    (read_clock)
  );

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= read_pointer + 8'd1;
    end
  end

  // The macro's clock-to-output leaves no room for logic, so its output is
  // captured without logic and selected only after this register. It is
  // clocked only in the cycle after a read, the one cycle whose data the
  // head takes.
  clock_gate u_output_gate (
    .clk     (clk),
    .enable  (read_issued),
    .scan_en (scan_en),
    .gclk    (output_clock)
  );

  always_ff @(posedge output_clock) begin
    queue_output <= queue_rdata;
  end

  // ==========================================================================
  // Head
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      if (read_landed | bypass_head) begin
        head_valid <= 1'b1;
      end else if (head_take) begin
        head_valid <= 1'b0;
      end
    end
  end

  gated_register #(
    .WIDTH (64)
  ) u_head_word (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (read_landed | bypass_head),
    .d       (read_landed ? queue_output : word_data),
    .q       (head_word)
  );

  // ==========================================================================
  // Rectangle
  // ==========================================================================

  logic [63:0]        source_word;
  logic               source_field;
  logic               source_parity;
  logic               source_opposite;
  logic [6:0]         source_mb_x;
  logic [6:0]         source_mb_y;
  logic [1:0]         source_blk_x;
  logic [1:0]         source_blk_y;
  logic signed [13:0] source_mv_x;
  logic signed [11:0] source_mv_y;
  logic signed [12:0] chroma_bias;
  logic signed [12:0] chroma_mv_y;
  logic signed [12:0] luma_left;
  logic signed [12:0] luma_top;
  logic signed [12:0] chroma_left;
  logic signed [12:0] chroma_top;
  logic [12:0]        luma_row_origin;
  logic [12:0]        chroma_row_origin;

  assign source_word     = head_valid ? head_word : word_data;
  assign source_field    = source_word[56];
  assign source_parity   = source_word[55];
  assign source_opposite = source_word[32];
  assign source_mb_y     = source_word[54:48];
  assign source_mb_x     = source_word[47:41];
  assign source_blk_x    = source_word[40:39];
  assign source_blk_y    = source_word[38:37];
  assign source_mv_x     = source_word[25:12];
  assign source_mv_y     = source_word[11:0];

  // Frame rows count 16 a macroblock, field rows 8; chroma half of each
  assign luma_row_origin   = source_field ? {3'd0, source_mb_y, 3'd0} + {9'd0, source_blk_y, 2'd0}
                                          : {2'd0, source_mb_y, source_blk_y, 2'd0};
  assign chroma_row_origin = source_field ? {4'd0, source_mb_y, 2'd0} + {10'd0, source_blk_y, 1'd0}
                                          : {3'd0, source_mb_y, source_blk_y, 1'd0};

  assign luma_left   = $signed({2'd0, source_mb_x, source_blk_x, 2'd0}) + 13'(source_mv_x >>> 2) - 13'sd2;
  assign luma_top    = $signed(luma_row_origin) + 13'(source_mv_y >>> 2) - 13'sd2;
  assign chroma_left = $signed({3'd0, source_mb_x, source_blk_x, 1'd0}) + 13'(source_mv_x >>> 3);
  assign chroma_top  = $signed(chroma_row_origin) + 13'(chroma_mv_y >>> 3);

  // A field predicted from the field of the other parity moves its chroma
  // vector by a quarter of a chroma row, down from a top reference field and
  // up from a bottom one. The command intake clears opposite on frame
  // partitions.
  assign chroma_bias = ~source_opposite ? 13'sd0 : source_parity ? -13'sd2 : 13'sd2;
  assign chroma_mv_y = 13'(source_mv_y) + chroma_bias;

  logic [63:0] rect_word;
  list_rect_t  rect;
  logic        rect_config;
  logic        rect_bi;
  logic        rect_list;

  logic rect_load;
  logic rect_clock;

  assign head_take = head_valid & (~rect_valid | rect_take);
  assign rect_load = head_take | bypass_rect;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rect_valid <= 1'b0;
    end else begin
      if (rect_load) begin
        rect_valid <= 1'b1;
      end else if (rect_take) begin
        rect_valid <= 1'b0;
      end
    end
  end

  clock_gate u_rect_gate (
    .clk     (clk),
    .enable  (rect_load),
    .scan_en (scan_en),
    .gclk    (rect_clock)
  );

  always_ff @(posedge rect_clock or negedge rst_n) begin
    if (!rst_n) begin
      rect_word <= '0;
      rect      <= '0;
    end else begin
      rect_word   <= source_word;
      rect.slot   <= source_word[60:57];
      rect.field  <= source_word[56];
      rect.parity <= source_word[55];
      rect.x0     <= luma_left;
      rect.y0     <= luma_top;
      rect.cx0    <= chroma_left;
      rect.cy0    <= chroma_top;
    end
  end

  assign rect_config = rect_word[63];
  assign rect_bi     = rect_word[62];
  assign rect_list   = rect_word[61];

  // ==========================================================================
  // Pairing and descriptor
  // ==========================================================================

  // A bi-predicted list-0 command waits here for its list-1 partner. Any
  // other word after it sends it on alone as a list-0 partition first, so a
  // broken pair can never block the barrier.
  logic       pending_valid;
  list_rect_t pending_rect;
  logic [1:0] pending_width;
  logic [1:0] pending_height;
  logic [6:0] pending_mb_x;
  logic [6:0] pending_mb_y;

  logic       desc_free;
  logic       opens_pair;
  logic       closes_pair;
  logic       send_pending;
  logic       send_pair;
  logic       send_single;
  logic       barrier_clear;
  logic       apply_config;
  logic [8:0] outstanding;
  logic [7:0] partition_index;

  // No partition leaves while the window bases settle after a packet.
  assign desc_free   = (~desc_valid | desc_ready) & ~window_settling;
  assign opens_pair  = ~rect_config & rect_bi & ~rect_list;
  assign closes_pair = ~rect_config & rect_bi & rect_list;

  assign send_pair    = rect_valid & closes_pair & pending_valid & desc_free;
  assign send_pending = rect_valid & pending_valid & ~closes_pair & desc_free;
  assign hold_pending = rect_valid & opens_pair & ~pending_valid;
  assign send_single  = rect_valid & ~rect_config & ~opens_pair & ~pending_valid & desc_free;
  assign barrier_clear = rect_valid & rect_config & ~pending_valid & ~desc_valid
                       & (outstanding == 9'd0);
  assign apply_config  = barrier_hold & barrier_clear & loader_idle;

  assign rect_take = send_pair | hold_pending | send_single | apply_config;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      if (hold_pending) begin
        pending_valid <= 1'b1;
      end else if (send_pair | send_pending) begin
        pending_valid <= 1'b0;
      end
    end
  end

  gated_register #(
    .WIDTH ($bits(list_rect_t) + 18)
  ) u_pending (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (hold_pending),
    .d       ({rect, rect_word[36:35], rect_word[34:33], rect_word[47:41], rect_word[54:48]}),
    .q       ({pending_rect, pending_width, pending_height, pending_mb_x, pending_mb_y})
  );

  logic desc_load;
  logic desc_clock;

  assign desc_load = send_pair | send_pending | send_single;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
    end else begin
      if (desc_load) begin
        desc_valid <= 1'b1;
      end else if (desc_ready) begin
        desc_valid <= 1'b0;
      end
    end
  end

  clock_gate u_desc_gate (
    .clk     (clk),
    .enable  (desc_load),
    .scan_en (scan_en),
    .gclk    (desc_clock)
  );

  always_ff @(posedge desc_clock or negedge rst_n) begin
    if (!rst_n) begin
      desc            <= '0;
      partition_index <= '0;
    end else begin
      desc.index      <= partition_index;
      partition_index <= partition_index + 8'd1;

      if (send_pair | send_pending) begin
        desc.width  <= pending_width;
        desc.height <= pending_height;
        desc.mb_x   <= pending_mb_x;
        desc.mb_y   <= pending_mb_y;
        desc.rect0  <= pending_rect;
        desc.rect1  <= send_pair ? rect : '0;
        desc.lists  <= send_pair ? 2'b11 : 2'b01;
      end else if (send_single) begin
        desc.width  <= rect_word[36:35];
        desc.height <= rect_word[34:33];
        desc.mb_x   <= rect_word[47:41];
        desc.mb_y   <= rect_word[54:48];
        desc.rect0  <= rect_list ? '0 : rect;
        desc.rect1  <= rect_list ? rect : '0;
        desc.lists  <= rect_list ? 2'b10 : 2'b01;
      end
    end
  end

  // ==========================================================================
  // Barrier
  // ==========================================================================

  logic desc_take;
  logic outstanding_clock;

  assign desc_take = desc_valid & desc_ready;

  clock_gate u_outstanding_gate (
    .clk     (clk),
    .enable  (desc_take | part_done),
    .scan_en (scan_en),
    .gclk    (outstanding_clock)
  );

  always_ff @(posedge outstanding_clock or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 9'(desc_take) - 9'(part_done);
    end
  end

  // The hold rises only once every earlier partition has left, because a
  // window hit in flight may still need lines that are not yet loaded. It
  // is high for at least one cycle before the packet is applied, so a line
  // request taken in the cycle it rose already shows in loader_idle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      barrier_hold <= 1'b0;
    end else begin
      barrier_hold <= barrier_clear & ~apply_config;
    end
  end

  // The packet is written straight from the rectangle stage as it leaves
  // it, and both windows are emptied at the same edge.
  assign cfg_write    = apply_config;
  assign cfg_data     = rect_word;
  assign window_flush = apply_config;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_bypass_in_order : assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    bypass_rect |-> !head_valid && (!rect_valid || rect_take) && queue_count == 9'd0);

  a_read_lands_in_empty_head : assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    read_landed |-> !head_valid);

  a_queue_bound : assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    queue_count <= 9'd256);

  a_done_has_partition : assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    part_done |-> outstanding != 9'd0 || (desc_valid && desc_ready));

  a_config_held : assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    cfg_write |-> rect_valid && rect_config);

  a_desc_held : assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    desc_valid && !desc_ready |=> desc_valid && $stable(desc));

  // Opposite is set on field partitions only, and without it the chroma top
  // row is the one that the luma top row gives
  a_opposite_field : assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    rect_valid && !rect_config && rect_word[32] |-> rect_word[56]);

  a_chroma_top : assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    rect_valid && !rect_config && !rect_word[32] |-> rect.cy0 == (rect.y0 + 13'sd2) >>> 1);

endmodule
