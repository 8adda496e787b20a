// ============================================================================
// fallback_fetch.sv : row fetch of out-of-window partitions
// ============================================================================

module fallback_fetch
  import wf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             test_mode,

  input  logic [6:0]       frame_w_mb,
  input  logic [6:0]       frame_h_mb,
  input  logic [15:0]      stride,
  output logic [1:0][3:0]  lookup_slot,
  input  logic [1:0][31:0] lookup_luma_base,
  input  logic [1:0][31:0] lookup_chroma_base,

  input  logic             miss_valid,
  output logic             miss_ready,
  input  part_desc_t       miss_desc,

  output logic             rq_valid,
  input  logic             rq_ready,
  output logic [31:0]      rq_addr,
  output logic [1:0]       rq_len,

  input  logic             bt_valid,
  output logic             bt_ready,
  input  logic [63:0]      bt_data,
  input  logic             bt_err,

  output logic             fb_valid,
  input  logic             fb_ready,
  output logic [255:0]     fb_data,
  output logic [1:0]       fb_err,
  output beat_tag_t        fb_tag
);

  // ==========================================================================
  // Row geometry
  // ==========================================================================

  // The chroma origin follows from the luma one, cx0 = (x0 + 2) >>> 1 and
  // cy0 = ((y0 + 2) >>> 1) + chroma_step, so only the luma origin of each
  // list is kept with the step. The step is -1, 0 or +1, and nonzero only
  // for a field partition predicted from the field of the other parity.
  typedef struct packed {
    logic [3:0]         slot;
    logic               field;
    logic               parity;
    logic signed [12:0] x0;
    logic signed [12:0] y0;
    logic signed [1:0]  chroma_step;
  } origin_t;

  typedef struct packed {
    logic [1:0] lists;
    logic [1:0] width;
    logic [1:0] height;
    origin_t    origin1;
    origin_t    origin0;
  } entry_t;

  // Beats that cover one row's clamped bytes, and how the aligner maps them
  typedef struct packed {
    logic [7:0]        first_beat;
    logic [2:0]        beats;
    logic signed [5:0] shift;
    logic [4:0]        last_byte;
  } span_t;

  localparam int SHIFT_FLOOR = -22;

  // Both ends are clamped in whole beats: the picture is a multiple of 16
  // bytes wide, so its last byte always ends a beat.
  function automatic span_t column_span(
    input logic signed [12:0] x0,
    input logic               chroma,
    input logic [1:0]         width,
    input logic [6:0]         width_mb
  );
    logic signed [13:0] left;
    logic signed [13:0] right;
    logic signed [10:0] left_beat;
    logic signed [10:0] right_beat;
    logic signed [10:0] beat_limit;
    logic               left_under;
    logic               left_over;
    logic               right_under;
    logic               right_over;
    logic [7:0]         last_beat;
    logic [2:0]         last_low;
    span_t              result;

    // Luma spans w + 5 pixels, chroma w / 2 + 1 pairs from 2 * cx0
    left       = chroma ? (14'(x0) + 14'sd2) & ~14'sd1 : 14'(x0);
    right      = left + (chroma ? 14'(5'd4 << width) : 14'(5'd4 << width) + 14'sd4);
    left_beat  = 11'(left >>> 3);
    right_beat = 11'(right >>> 3);
    beat_limit = $signed({3'd0, width_mb, 1'b0}) - 11'sd1;

    left_under  = left[13];
    right_under = right[13];
    left_over   = (left_beat > beat_limit);
    right_over  = (right_beat > beat_limit);

    result.first_beat = left_under ? 8'd0 : left_over  ? beat_limit[7:0] : left_beat[7:0];
    last_beat         = right_under ? 8'd0 : right_over ? beat_limit[7:0] : right_beat[7:0];
    result.beats      = 3'(last_beat - result.first_beat) + 3'd1;

    last_low = right_under ? {2'd0, chroma}
             : right_over  ? 3'd7
             : {right[2:1], right[0] | chroma};
    result.last_byte = {2'(last_beat - result.first_beat), last_low};

    if (left_under) begin
      result.shift = (left < 14'(SHIFT_FLOOR)) ? 6'(SHIFT_FLOOR) : 6'(left);
    end else if (left_over) begin
      result.shift = 6'sd8;
    end else begin
      result.shift = {3'd0, left[2:0]};
    end
    return result;
  endfunction

  // Picture line of a rectangle row, clamped per frame or per field
  function automatic logic [10:0] row_line(
    input origin_t    origin,
    input logic       chroma,
    input logic [4:0] row,
    input logic [6:0] height_mb
  );
    logic signed [13:0] lift;
    logic signed [13:0] top;
    logic signed [13:0] position;
    logic signed [13:0] limit;
    logic [10:0]        lines;
    logic [10:0]        clamped;

    lift     = 14'sd2 + (14'(origin.chroma_step) <<< 1);
    top      = chroma ? (14'(origin.y0) + lift) >>> 1 : 14'(origin.y0);
    position = top + 14'(row);
    case ({chroma, origin.field})
      2'b00:   lines = {height_mb, 4'd0};
      2'b01,
      2'b10:   lines = {1'b0, height_mb, 3'd0};
      default: lines = {2'd0, height_mb, 2'd0};
    endcase
    limit   = $signed({3'd0, lines}) - 14'sd1;
    clamped = (position < 0) ? 11'd0 : (position > limit) ? limit[10:0] : position[10:0];
    return origin.field ? {clamped[9:0], origin.parity} : clamped;
  endfunction

  function automatic logic [4:0] last_row(input logic chroma, input logic [1:0] height);
    return chroma ? 5'(5'd2 << height) : 5'(5'd4 << height) + 5'd4;
  endfunction

  // Chroma top row against the one that the luma top row gives
  function automatic logic signed [13:0] chroma_offset(input list_rect_t rect);
    return 14'(rect.cy0) - ((14'(rect.y0) + 14'sd2) >>> 1);
  endfunction

  function automatic logic signed [1:0] rect_chroma_step(input list_rect_t rect);
    return 2'(chroma_offset(rect));
  endfunction

  // ==========================================================================
  // Partition table
  // ==========================================================================

  // Partitions are requested, collected and sent strictly in arrival
  // order, so the table is a queue of four with three pointers.
  entry_t     entry [4];
  entry_t     miss_entry;
  logic [2:0] alloc_pointer;
  logic [2:0] request_pointer;
  logic [2:0] return_pointer;
  logic       miss_take;

  assign miss_ready = (3'(alloc_pointer - return_pointer) != 3'd4);
  assign miss_take  = miss_valid & miss_ready;

  assign miss_entry.lists               = miss_desc.lists;
  assign miss_entry.width               = miss_desc.width;
  assign miss_entry.height              = miss_desc.height;
  assign miss_entry.origin0.slot        = miss_desc.rect0.slot;
  assign miss_entry.origin0.field       = miss_desc.rect0.field;
  assign miss_entry.origin0.parity      = miss_desc.rect0.parity;
  assign miss_entry.origin0.x0          = miss_desc.rect0.x0;
  assign miss_entry.origin0.y0          = miss_desc.rect0.y0;
  assign miss_entry.origin0.chroma_step = rect_chroma_step(miss_desc.rect0);
  assign miss_entry.origin1.slot        = miss_desc.rect1.slot;
  assign miss_entry.origin1.field       = miss_desc.rect1.field;
  assign miss_entry.origin1.parity      = miss_desc.rect1.parity;
  assign miss_entry.origin1.x0          = miss_desc.rect1.x0;
  assign miss_entry.origin1.y0          = miss_desc.rect1.y0;
  assign miss_entry.origin1.chroma_step = rect_chroma_step(miss_desc.rect1);

  for (genvar slot = 0; slot < 4; slot++) begin : g_entry
    gated_register #(
      .WIDTH ($bits(entry_t))
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (miss_take && alloc_pointer[1:0] == 2'(slot)),
      .d       (miss_entry),
      .q       (entry[slot])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_pointer <= '0;
    end else if (miss_take) begin
      alloc_pointer <= alloc_pointer + 3'd1;
    end
  end

  // ==========================================================================
  // Request sequence
  // ==========================================================================

  logic       request_chroma;
  logic [4:0] request_row;
  logic       request_second;
  logic       request_list;
  logic       request_valid;
  logic       request_move;
  logic       request_row_end;
  logic       request_plane_end;
  logic       request_stalled;
  logic       setup_turn;
  logic [1:0] setup_step;
  entry_t     table_entry;
  logic       table_list;
  origin_t    table_origin;
  logic       column_chroma;
  span_t      column;

  // One table read, for the setup in its turns
  assign table_entry  = entry[setup_turn ? return_pointer[1:0] : request_pointer[1:0]];
  assign table_list   = setup_turn ? setup_step[0] : request_list;
  assign table_origin = table_list ? table_entry.origin1 : table_entry.origin0;

  assign request_valid     = (request_pointer != alloc_pointer);
  assign request_list      = request_second | ~table_entry.lists[0];
  assign request_row_end   = request_second | (table_entry.lists != 2'b11);
  assign request_plane_end = (request_row == last_row(request_chroma, table_entry.height));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pointer <= '0;
      request_chroma  <= 1'b0;
      request_row     <= '0;
      request_second  <= 1'b0;
    end else if (request_move) begin
      request_second <= ~request_row_end;
      if (request_row_end) begin
        if (!request_plane_end) begin
          request_row <= request_row + 5'd1;
        end else begin
          request_row    <= '0;
          request_chroma <= ~request_chroma;
          if (request_chroma) begin
            request_pointer <= request_pointer + 3'd1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Request pipeline
  // ==========================================================================

  // Stage 1 holds the clamped line and columns, stage 2 the row's offset
  // in the plane (line * stride plus its first beat) and the plane base,
  // and stage 3 the bursts. A row stays two cycles in stage 1, while one
  // 6 x 11 multiplier takes the upper and then the lower bits of its line.
  // Rows still go out faster than their beats can return.
  typedef struct packed {
    logic [10:0] line;
    logic [7:0]  first_beat;
    logic [2:0]  beats;
    logic [3:0]  slot;
    logic        chroma;
  } stage1_t;

  typedef struct packed {
    logic [22:0] offset;
    logic [26:0] base;
    logic [1:0]  line_beat;
    logic [2:0]  beats;
  } stage2_t;

  typedef struct packed {
    logic [28:0] addr;
    logic [1:0]  len;
    logic [1:0]  next_len;
    logic        split;
  } stage3_t;

  logic    stage1_valid;
  logic    stage1_upper;
  logic    stage2_valid;
  logic    stage3_valid;
  logic    stage3_second;
  stage1_t stage1;
  stage1_t stage1_next;
  stage2_t stage2;
  stage2_t stage2_next;
  stage3_t stage3;
  stage3_t stage3_next;

  logic        stage3_done;
  logic        stage3_turn;
  logic        stage3_load;
  logic        stage2_load;
  logic        stage1_load;
  logic        stage1_ready;
  logic [10:0] stride_high;
  logic [5:0]  multiplier;
  logic [16:0] product;
  logic [16:0] upper_product;
  logic [31:0] plane_base;
  logic [28:0] burst_addr;
  logic        burst_split;
  logic [2:0]  burst_front;

  assign stride_high = stride[15:5];

  // A burst that would cross 4 KB goes out as two, the second from the
  // next page, which the stage register then holds in place of the first.
  assign stage3_done  = stage3_valid & rq_ready & (~stage3.split | stage3_second);
  assign stage3_turn  = stage3_valid & rq_ready & stage3.split & ~stage3_second;
  assign stage3_load  = ~stage3_valid | stage3_done;
  assign stage2_load  = ~stage2_valid | stage3_load;
  assign stage1_ready = stage1_valid & stage1_upper;
  assign stage1_load  = ~stage1_valid | stage1_ready & stage2_load;
  assign request_move = request_valid & stage1_load & ~setup_turn;

  // One lookup port serves both lists, because their rows are interleaved
  assign lookup_slot[0] = stage1.slot;
  assign lookup_slot[1] = '0;
  assign plane_base     = stage1.chroma ? lookup_chroma_base[0] : lookup_luma_base[0];

  assign burst_addr  = {stage2.base + 27'(stage2.offset), stage2.line_beat};
  assign burst_front = 3'd4 - 3'(burst_addr[1:0]);
  assign burst_split = (&burst_addr[8:2]) & (stage2.beats > burst_front);

  assign stage1_next.line       = row_line(table_origin, request_chroma, request_row, frame_h_mb);
  assign stage1_next.first_beat = column.first_beat;
  assign stage1_next.beats      = column.beats;
  assign stage1_next.slot       = table_origin.slot;
  assign stage1_next.chroma     = request_chroma;

  assign multiplier             = stage1_upper ? {1'b0, stage1.line[4:0]} : stage1.line[10:5];
  assign product                = multiplier * stride_high;
  assign stage2_next.offset     = {upper_product, 5'd0} + 23'(product) + 23'(stage1.first_beat[7:2]);
  assign stage2_next.base       = plane_base[31:5];
  assign stage2_next.line_beat  = stage1.first_beat[1:0];
  assign stage2_next.beats      = stage1.beats;

  always_comb begin
    if (stage3_load) begin
      stage3_next.addr     = burst_addr;
      stage3_next.split    = burst_split;
      stage3_next.len      = burst_split ? 2'(burst_front - 3'd1) : 2'(stage2.beats - 3'd1);
      stage3_next.next_len = 2'(stage2.beats - burst_front - 3'd1);
    end else begin
      stage3_next.addr     = {stage3.addr[28:9] + 20'd1, 9'd0};
      stage3_next.split    = stage3.split;
      stage3_next.len      = stage3.next_len;
      stage3_next.next_len = stage3.next_len;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid    <= 1'b0;
      stage1_upper    <= 1'b0;
      stage2_valid    <= 1'b0;
      stage3_valid    <= 1'b0;
      stage3_second   <= 1'b0;
      request_stalled <= 1'b0;
    end else begin
      request_stalled <= request_valid & ~stage1_load;
      if (stage1_load) begin
        stage1_valid <= request_move;
        stage1_upper <= 1'b0;
      end else if (stage1_valid) begin
        stage1_upper <= 1'b1;
      end
      if (stage2_load) begin
        stage2_valid <= stage1_ready;
      end
      if (stage3_load) begin
        stage3_valid  <= stage2_valid;
        stage3_second <= 1'b0;
      end else if (stage3_turn) begin
        stage3_second <= 1'b1;
      end
    end
  end

  gated_register #(
    .WIDTH ($bits(stage1_t))
  ) u_stage1 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (stage1_load),
    .d       (stage1_next),
    .q       (stage1)
  );

  gated_register #(
    .WIDTH (17)
  ) u_upper_product (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (stage1_valid & ~stage1_upper),
    .d       (product),
    .q       (upper_product)
  );

  gated_register #(
    .WIDTH ($bits(stage2_t))
  ) u_stage2 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (stage2_load),
    .d       (stage2_next),
    .q       (stage2)
  );

  gated_register #(
    .WIDTH ($bits(stage3_t))
  ) u_stage3 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  ((stage3_load & stage2_valid) | stage3_turn),
    .d       (stage3_next),
    .q       (stage3)
  );

  assign rq_valid = stage3_valid;
  assign rq_addr  = {stage3.addr, 3'd0};
  assign rq_len   = stage3.len;

  // ==========================================================================
  // Return sequence
  // ==========================================================================

  // The spans of the partition being collected are worked out one a cycle
  // (luma and chroma of each list) before its first beat is taken. They
  // shift in, so that span {chroma, list} ends in place {chroma, list}.
  typedef struct packed {
    logic [2:0]        beats;
    logic signed [5:0] shift;
    logic [4:0]        last_byte;
  } row_span_t;

  row_span_t [3:0]   spans;
  row_span_t [3:0]   spans_next;
  row_span_t         span;
  row_span_t         next_span;
  logic signed [7:0] window_low;
  logic              return_valid;
  logic              return_ready;
  logic              setup_end;
  logic              next_chroma;
  logic              next_list;
  logic [5:0]        shape;
  logic [1:0]        part_lists;
  logic [1:0]        part_width;
  logic [1:0]        part_height;
  logic              part_wide;

  logic              return_chroma;
  logic [4:0]        return_row;
  logic              return_second;
  logic              return_list;
  logic              return_row_end;
  logic              return_plane_end;
  logic [1:0]        beat_count;
  logic              beat_last;
  logic              beat_take;
  logic              row_align;
  logic              error_acc;

  assign return_valid     = (return_pointer != alloc_pointer);
  assign return_list      = return_second | ~part_lists[0];
  assign return_row_end   = return_second | (part_lists != 2'b11);
  assign return_plane_end = (return_row == last_row(return_chroma, part_height));

  assign spans_next = {column.beats, column.shift, column.last_byte, spans[3:1]};

  gated_register #(
    .WIDTH ($bits(spans))
  ) u_spans (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (setup_turn),
    .d       (spans_next),
    .q       (spans)
  );

  // Shape of the collected partition
  gated_register #(
    .WIDTH (6)
  ) u_shape (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (setup_turn),
    .d       ({table_entry.lists, table_entry.width, table_entry.height}),
    .q       (shape)
  );

  assign {part_lists, part_width, part_height} = shape;
  assign part_wide = (part_width == 2'd2);

  assign beat_last = (beat_count == 2'(span.beats - 3'd1));
  assign beat_take = bt_valid & bt_ready;
  assign row_align = beat_take & beat_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_pointer <= '0;
      return_ready   <= 1'b0;
      setup_step     <= '0;
    end else begin
      if (setup_turn) begin
        setup_step <= setup_step + 2'd1;
        if (setup_step == 2'd3) begin
          return_ready <= 1'b1;
        end
      end
      if (row_align & return_row_end & return_plane_end & return_chroma) begin
        return_pointer <= return_pointer + 3'd1;
        return_ready   <= 1'b0;
      end
    end
  end

  // The span of the row being collected, and the first byte of the
  // arriving beat's run, are kept in registers, so that the beat handshake
  // starts from a short path. At the end of a setup the spans stand one
  // place short of their final order.
  assign setup_end   = setup_turn & (setup_step == 2'd3);
  assign next_list   = ~return_row_end | ~part_lists[0];
  assign next_chroma = return_chroma ^ (return_row_end & return_plane_end);
  assign next_span   = setup_end ? (part_lists[0] ? spans[1] : spans[2])
                                 : spans[{next_chroma, next_list}];

  gated_register #(
    .WIDTH ($bits(row_span_t) + 8)
  ) u_span (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (setup_end | beat_take),
    .d       ((setup_end | row_align) ? {next_span, -8'(next_span.shift)} : {span, window_low + 8'sd8}),
    .q       ({span, window_low})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_chroma <= 1'b0;
      return_row    <= '0;
      return_second <= 1'b0;
      beat_count    <= '0;
      error_acc     <= 1'b0;
    end else if (beat_take) begin
      if (!beat_last) begin
        beat_count <= beat_count + 2'd1;
        error_acc  <= error_acc | bt_err;
      end else begin
        beat_count    <= '0;
        error_acc     <= 1'b0;
        return_second <= ~return_row_end;
        if (return_row_end) begin
          if (!return_plane_end) begin
            return_row <= return_row + 5'd1;
          end else begin
            return_row    <= '0;
            return_chroma <= ~return_chroma;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Shared column span
  // ==========================================================================

  // The request rows and the collection setup take turns at one span
  // calculation. The setup goes first, except while the rows of the same
  // partition are still being requested without a stall, because its beats
  // can only come back after that.
  assign setup_turn = return_valid & ~return_ready
                    & (~request_valid | (request_pointer != return_pointer) | request_stalled);

  assign column_chroma = setup_turn ? setup_step[1] : request_chroma;
  assign column        = column_span(table_origin.x0, column_chroma, table_entry.width, frame_w_mb);

  // ==========================================================================
  // Alignment
  // ==========================================================================

  // Each beat is written straight into the row store of its list. Byte i
  // of a row is byte i + shift of its beats: bytes left of the picture
  // repeat the first byte (luma) or pair (chroma) and come with the first
  // beat, bytes right of it repeat the last byte or pair and come with the
  // last beat, and bytes beyond the row's width are written as zero. The
  // bytes of a beat form one run, from byte window_low (beat 0: from byte
  // 0) to byte window_low + 7 (last beat: to byte 20).
  logic [7:0][7:0]   beat_bytes;
  logic [7:0][7:0]   rotated;
  logic [20:0][7:0]  row_bytes;
  logic [20:0]       byte_write;
  logic              writes_low;
  logic              writes_high;
  logic [28:0]       window_at;
  logic signed [6:0] right_limit;
  logic [4:0]        row_width;
  logic [7:0]        left_even;
  logic [7:0]        left_odd;
  logic [7:0]        right_even;
  logic [7:0]        right_odd;

  assign beat_bytes  = bt_data;
  assign right_limit = $signed({2'd0, span.last_byte}) - 7'(span.shift);
  assign row_width   = return_chroma ? 5'(5'd4 << part_width) + 5'd2
                                     : 5'(5'd4 << part_width) + 5'd5;

  // Bytes 16 to 20 are written for two-beat rows only.
  assign writes_low  = (beat_count == 2'd0) | (window_low <= 8'sd15);
  assign writes_high = part_wide & (beat_last | (window_low >= 8'sd9));

  assign left_even  = beat_bytes[0];
  assign left_odd   = return_chroma ? beat_bytes[1] : beat_bytes[0];
  assign right_odd  = beat_bytes[7];
  assign right_even = return_chroma ? beat_bytes[6] : beat_bytes[7];

  // Run ends and byte sources
  always_comb begin
    for (int v = 0; v < 29; v++) begin
      window_at[v] = (window_low <= 8'(v - 8));
    end
    for (int j = 0; j < 8; j++) begin
      rotated[j] = beat_bytes[span.shift[2:0] + 3'(j)];
    end
    for (int i = 0; i < 21; i++) begin
      byte_write[i] = (beat_count == 2'd0 || window_at[i + 8])
                    && (beat_last || !window_at[i])
                    && (i < 16 || part_wide);
      if (5'(i) >= row_width) begin
        row_bytes[i] = '0;
      end else if (right_limit < 7'(i)) begin
        row_bytes[i] = (i % 2 == 1) ? right_odd : right_even;
      end else if (span.shift < 6'(-i)) begin
        row_bytes[i] = (i % 2 == 1) ? left_odd : left_even;
      end else begin
        row_bytes[i] = rotated[i % 8];
      end
    end
  end

  // ==========================================================================
  // Row store and output
  // ==========================================================================

  logic [1:0][20:0][7:0] row_store;
  logic [1:0]            aligned_error;
  logic                  row_pending;
  logic                  emit_chroma;
  logic [4:0]            emit_row;
  logic                  emit_two_beats;
  logic                  emit_last_row;
  logic [1:0]            emit_lists;
  logic                  emit_beat;
  logic                  emit_row_done;
  logic                  low_busy;
  logic                  high_busy;
  logic                  row_busy;

  for (genvar list = 0; list < 2; list++) begin : g_store
    for (genvar i = 0; i < 21; i++) begin : g_byte
      gated_register #(
        .WIDTH (8)
      ) u_byte (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (beat_take && byte_write[i] && return_list == 1'(list)),
        .d       (row_bytes[i]),
        .q       (row_store[list][i])
      );
    end
  end

  // A beat may overwrite bytes 0 to 15 of the pending row once its first
  // output beat leaves, and bytes 16 to 20 once its second does. The last
  // beat of a row waits until the whole pending row has left.
  assign emit_row_done = (emit_beat == emit_two_beats);
  assign low_busy      = row_pending & ~emit_beat & ~fb_ready;
  assign high_busy     = row_pending & emit_two_beats & ~(emit_beat & fb_ready);
  assign row_busy      = row_pending & ~(fb_ready & emit_row_done);

  assign bt_ready = return_ready
                  & ~(low_busy & writes_low)
                  & ~(high_busy & writes_high)
                  & ~(row_busy & beat_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_error  <= '0;
      row_pending    <= 1'b0;
      emit_chroma    <= 1'b0;
      emit_row       <= '0;
      emit_two_beats <= 1'b0;
      emit_last_row  <= 1'b0;
      emit_lists     <= '0;
      emit_beat      <= 1'b0;
    end else begin
      if (row_align) begin
        aligned_error[return_list] <= error_acc | bt_err;
      end
      if (row_align & return_row_end) begin
        row_pending    <= 1'b1;
        emit_chroma    <= return_chroma;
        emit_row       <= return_row;
        emit_two_beats <= part_wide;
        emit_last_row  <= return_chroma & return_plane_end;
        emit_lists     <= part_lists;
      end else if (fb_valid & fb_ready & emit_row_done) begin
        row_pending <= 1'b0;
      end
      if (fb_valid & fb_ready) begin
        emit_beat <= ~emit_row_done;
      end
    end
  end

  assign fb_valid = row_pending;
  assign fb_err   = aligned_error & emit_lists;

  always_comb begin
    fb_data = '0;
    for (int list = 0; list < 2; list++) begin
      for (int k = 0; k < 16; k++) begin
        if (emit_lists[list] && !emit_beat) begin
          fb_data[128*list + 8*k +: 8] = row_store[list][k];
        end else if (emit_lists[list] && k < 5) begin
          fb_data[128*list + 8*k +: 8] = row_store[list][16 + k];
        end
      end
    end
    fb_tag.chroma = emit_chroma;
    fb_tag.row    = emit_row;
    fb_tag.beat   = emit_beat;
    fb_tag.last   = emit_last_row & emit_row_done;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_chroma_origin : assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    miss_take |-> (!miss_desc.lists[0]
                   || (miss_desc.rect0.cx0 == (miss_desc.rect0.x0 + 13'sd2) >>> 1
                       && chroma_offset(miss_desc.rect0) == 14'(rect_chroma_step(miss_desc.rect0))))
               && (!miss_desc.lists[1]
                   || (miss_desc.rect1.cx0 == (miss_desc.rect1.x0 + 13'sd2) >>> 1
                       && chroma_offset(miss_desc.rect1) == 14'(rect_chroma_step(miss_desc.rect1)))));

  // The step is 0 or +1 on a top reference field, 0 or -1 on a bottom one,
  // and 0 on a frame partition
  a_chroma_step : assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    miss_take |-> (!miss_desc.lists[0] || rect_chroma_step(miss_desc.rect0) == 2'sd0
                   || (miss_desc.rect0.field
                       && rect_chroma_step(miss_desc.rect0) == (miss_desc.rect0.parity ? -2'sd1 : 2'sd1)))
               && (!miss_desc.lists[1] || rect_chroma_step(miss_desc.rect1) == 2'sd0
                   || (miss_desc.rect1.field
                       && rect_chroma_step(miss_desc.rect1) == (miss_desc.rect1.parity ? -2'sd1 : 2'sd1))));

  a_request_behind_alloc : assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    3'(alloc_pointer - return_pointer) >= 3'(request_pointer - return_pointer));

  a_row_beats : assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    return_ready |-> span.beats >= 3'd1 && span.beats <= (return_chroma ? 3'd3 : 3'd4));

  a_request_no_page_cross : assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    rq_valid |-> {1'b0, rq_addr[11:3]} + 10'(rq_len) <= 10'd511);

  a_request_beats : assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    stage1_valid |-> stage1.beats >= 3'd1 && stage1.beats <= 3'd4);

  a_window_low : assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    return_ready |-> window_low == $signed({3'd0, beat_count, 3'd0}) - 8'(span.shift)
                     && span == spans[{return_chroma, return_list}]);

  a_write_runs : assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    return_ready |-> writes_low == (|byte_write[15:0]) && writes_high == (|byte_write[20:16]));

  a_beat_expected : assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    bt_valid && bt_ready |-> return_valid);

endmodule
