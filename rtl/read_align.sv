// ============================================================================
// read_align.sv : window row reads, capture and byte alignment
// ============================================================================

module read_align
  import wf_pkg::*;
#(
  parameter int ROW_DEPTH = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              test_mode,

  // Partitions
  input  logic              part_push,
  input  logic [1:0]        part_width,
  input  logic [1:0]        part_height,
  input  logic              part_field,
  input  logic              part_parity,
  input  logic [7:0]        part_luma_segment,
  input  logic [1:0]        part_luma_span,
  input  logic [2:0]        part_luma_shift,
  input  logic [2:0]        part_luma_left,
  input  logic [2:0]        part_luma_right,
  input  logic [7:0]        part_chroma_segment,
  input  logic [1:0]        part_chroma_span,
  input  logic [2:0]        part_chroma_shift,
  input  logic [2:0]        part_chroma_left,
  input  logic [2:0]        part_chroma_right,
  input  logic signed [7:0] part_luma_start,
  input  logic signed [6:0] part_chroma_start,
  input  logic [6:0]        part_right_pair,
  output logic              part_done,
  input  logic [6:0]        loaded_pair,

  // Bank reads
  output logic [2:0]        read_en,
  output logic [8:0]        read_addr [3],
  input  logic [63:0]       bank_rdata [3],

  // Error flags
  input  logic              flag_valid,
  input  logic              flag_chroma,
  input  logic [5:0]        flag_row,
  input  logic [1:0]        flag_slot,
  input  logic              flag_error,

  // Rows
  output logic              row_valid,
  input  logic              row_ready,
  output logic [127:0]      row_data,
  output logic              row_err,
  output beat_tag_t         row_tag
);

  localparam int PART_DEPTH = 8;
  localparam int FLIGHT     = $clog2(ROW_DEPTH + 1);

  typedef struct packed {
    logic [1:0]        width;
    logic [1:0]        height;
    logic              field;
    logic              parity;
    logic [7:0]        luma_segment;
    logic [1:0]        luma_span;
    logic [2:0]        luma_shift;
    logic [2:0]        luma_left;
    logic [2:0]        luma_right;
    logic [7:0]        chroma_segment;
    logic [1:0]        chroma_span;
    logic [2:0]        chroma_shift;
    logic [2:0]        chroma_left;
    logic [2:0]        chroma_right;
    logic signed [7:0] luma_start;
    logic signed [6:0] chroma_start;
    logic [6:0]        right_pair;
  } partition_t;

  typedef struct packed {
    logic [167:0] bytes;
    logic         chroma;
    logic [4:0]   row;
    logic         last;
    logic         two_beats;
    logic         error;
  } row_t;

  // ==========================================================================
  // Partition queue
  // ==========================================================================

  partition_t queue [PART_DEPTH];
  partition_t incoming;
  partition_t head;
  logic [2:0] queue_head;
  logic [2:0] queue_tail;
  logic [3:0] queue_count;
  logic       queue_pop;

  assign incoming.width          = part_width;
  assign incoming.height         = part_height;
  assign incoming.field          = part_field;
  assign incoming.parity         = part_parity;
  assign incoming.luma_segment   = part_luma_segment;
  assign incoming.luma_span      = part_luma_span;
  assign incoming.luma_shift     = part_luma_shift;
  assign incoming.luma_left      = part_luma_left;
  assign incoming.luma_right     = part_luma_right;
  assign incoming.chroma_segment = part_chroma_segment;
  assign incoming.chroma_span    = part_chroma_span;
  assign incoming.chroma_shift   = part_chroma_shift;
  assign incoming.chroma_left    = part_chroma_left;
  assign incoming.chroma_right   = part_chroma_right;
  assign incoming.luma_start     = part_luma_start;
  assign incoming.chroma_start   = part_chroma_start;
  assign incoming.right_pair     = part_right_pair;

  for (genvar i = 0; i < PART_DEPTH; i++) begin : g_queue
    gated_register #(
      .WIDTH ($bits(partition_t))
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (part_push & (queue_tail == 3'(i))),
      .d       (incoming),
      .q       (queue[i])
    );
  end

  logic queue_clock;

  clock_gate u_queue_gate (
    .clk     (clk),
    .enable  (part_push | queue_pop),
    .scan_en (scan_en),
    .gclk    (queue_clock)
  );

  always_ff @(posedge queue_clock or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= 3'd0;
      queue_tail  <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (part_push) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_count <= queue_count + 4'(part_push) - 4'(queue_pop);
    end
  end

  assign head = queue[queue_head];

  // ==========================================================================
  // Row sequencing
  // ==========================================================================

  logic              phase_chroma;
  logic [4:0]        row;
  logic [1:0]        read_index;
  logic [5:0]        offset;
  logic [FLIGHT-1:0] rows_in_flight;

  logic              head_valid;
  logic              head_loaded;
  logic [1:0]        width_code;
  logic [1:0]        height_code;
  logic [4:0]        last_row;
  logic [4:0]        row_width;
  logic [1:0]        span;
  logic [7:0]        segment;
  logic signed [8:0] position;
  logic [5:0]        low;
  logic [5:0]        high;
  logic [5:0]        window_row;
  logic [7:0]        read_segment;
  logic [3:0]        even_segment;
  logic [2:0]        even_rank;
  logic [2:0]        odd_rank;
  logic [7:0]        segment_last;
  logic [3:0]        pair_mask;
  logic              first_read;
  logic              last_read;
  logic              row_end;
  logic              part_end;
  logic              read_wait;
  logic              issue;
  logic              row_pop;

  assign head_valid  = (queue_count != 4'd0);
  assign head_loaded = (head.right_pair < loaded_pair);
  assign width_code  = (head.width == 2'd3) ? 2'd2 : head.width;
  assign height_code = (head.height == 2'd3) ? 2'd2 : head.height;

  always_comb begin
    if (phase_chroma) begin
      last_row  = 5'd2 << height_code;
      row_width = (5'd4 << width_code) + 5'd2;
      span      = head.chroma_span;
      segment   = head.chroma_segment;
      position  = 9'(head.chroma_start) + $signed({3'd0, offset});
      high      = head.field ? (6'd30 + 6'(head.parity)) : 6'd31;
    end else begin
      last_row  = (5'd4 << height_code) + 5'd4;
      row_width = (5'd4 << width_code) + 5'd5;
      span      = head.luma_span;
      segment   = head.luma_segment;
      position  = 9'(head.luma_start) + $signed({3'd0, offset});
      high      = head.field ? (6'd62 + 6'(head.parity)) : 6'd63;
    end
  end

  // A hit's clamped rows lie inside the window, so a picture edge that
  // clamps them sits at window row 0 or at the last window row.
  assign low = {5'd0, head.field & head.parity};

  always_comb begin
    if (position < $signed({3'd0, low}))
      window_row = low;
    else if (position > $signed({3'd0, high}))
      window_row = high;
    else
      window_row = position[5:0];
  end

  // One even and one odd luma segment a read, or one chroma segment
  assign read_segment = phase_chroma ? (segment + 8'(read_index)) : (segment + {5'd0, read_index, 1'b0});
  assign even_segment = read_segment[3:0] + {3'd0, read_segment[0]};
  assign even_rank    = {read_index, segment[0]};
  assign odd_rank     = {read_index, ~segment[0]};
  assign segment_last = segment + 8'(span);
  assign pair_mask    = (4'd1 << segment[3:2]) | (4'd1 << segment_last[3:2]);

  assign first_read = (read_index == 2'd0);
  assign last_read  = phase_chroma ? (read_index == span) : (read_index == {1'b0, span[1]});
  assign row_end    = (row == last_row);
  assign part_end   = phase_chroma & row_end & last_read;

  // Read engine wait condition
  assign read_wait = ~head_valid | ~head_loaded | (first_read & (rows_in_flight >= FLIGHT'(ROW_DEPTH)));
  assign issue     = ~read_wait;
  assign queue_pop = issue & part_end;

  // Row position
  logic position_clock;

  clock_gate u_position_gate (
    .clk     (clk),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (position_clock)
  );

  always_ff @(posedge position_clock or negedge rst_n) begin
    if (!rst_n) begin
      phase_chroma <= 1'b0;
      row          <= 5'd0;
      read_index   <= 2'd0;
      offset       <= 6'd0;
    end else begin
      if (last_read) begin
        read_index <= 2'd0;
        if (row_end) begin
          phase_chroma <= ~phase_chroma;
          row          <= 5'd0;
          offset       <= 6'd0;
        end else begin
          row    <= row + 5'd1;
          offset <= offset + (head.field ? 6'd2 : 6'd1);
        end
      end else begin
        read_index <= read_index + 2'd1;
      end
    end
  end

  // Rows in flight
  logic row_start;
  logic flight_clock;

  assign row_start = issue & first_read;

  clock_gate u_flight_gate (
    .clk     (clk),
    .enable  (row_start | row_pop),
    .scan_en (scan_en),
    .gclk    (flight_clock)
  );

  always_ff @(posedge flight_clock or negedge rst_n) begin
    if (!rst_n) begin
      rows_in_flight <= '0;
    end else begin
      rows_in_flight <= rows_in_flight + FLIGHT'(row_start) - FLIGHT'(row_pop);
    end
  end

  // ==========================================================================
  // Read issue
  // ==========================================================================

  typedef struct packed {
    logic       chroma;
    logic [1:0] read;
    logic       last_read;
    logic [4:0] row;
    logic       last;
    logic       two_beats;
    logic       swap;
    logic [2:0] shift;
    logic [2:0] left;
    logic [2:0] right;
    logic [1:0] span;
    logic [4:0] width;
  } step_t;

  typedef struct packed {
    logic [8:0] even_addr;
    logic [8:0] odd_addr;
    logic [8:0] chroma_addr;
    logic [5:0] row_window;
    logic [3:0] mask;
    step_t      step;
  } access_t;

  access_t    next_access;
  access_t    issue_access;
  logic       issue_valid;
  logic [2:0] issue_enable;

  assign next_access.even_addr      = {window_row, even_segment[3:1]};
  assign next_access.odd_addr       = {window_row, read_segment[3:1]};
  assign next_access.chroma_addr    = {window_row[4:0], read_segment[3:0]};
  assign next_access.row_window     = window_row;
  assign next_access.mask           = pair_mask;
  assign next_access.step.chroma    = phase_chroma;
  assign next_access.step.read      = read_index;
  assign next_access.step.last_read = last_read;
  assign next_access.step.row       = row;
  assign next_access.step.last      = part_end;
  assign next_access.step.two_beats = (width_code == 2'd2);
  assign next_access.step.swap      = segment[0];
  assign next_access.step.shift     = phase_chroma ? head.chroma_shift : head.luma_shift;
  assign next_access.step.left      = phase_chroma ? head.chroma_left : head.luma_left;
  assign next_access.step.right     = phase_chroma ? head.chroma_right : head.luma_right;
  assign next_access.step.span      = span;
  assign next_access.step.width     = row_width;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid  <= 1'b0;
      issue_enable <= 3'd0;
    end else begin
      issue_valid     <= issue;
      issue_enable[0] <= issue & ~phase_chroma & (even_rank <= {1'b0, span});
      issue_enable[1] <= issue & ~phase_chroma & (odd_rank <= {1'b0, span});
      issue_enable[2] <= issue & phase_chroma;
    end
  end

  gated_register #(
    .WIDTH ($bits(access_t))
  ) u_issue (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (issue),
    .d       (next_access),
    .q       (issue_access)
  );

  assign read_en      = issue_enable;
  assign read_addr[0] = issue_access.even_addr;
  assign read_addr[1] = issue_access.odd_addr;
  assign read_addr[2] = issue_access.chroma_addr;
  assign part_done    = issue_valid & issue_access.step.last;

  // ==========================================================================
  // Line error flags
  // ==========================================================================

  // A slot's lines arrive in row order, luma rows 0 to 63 and chroma rows 0
  // to 31, and the slot is read only once its whole pair is loaded. The
  // flags therefore shift in without a row decode, and flag_row is not used.
  logic [63:0] luma_bits [4];
  logic [31:0] chroma_bits [4];
  logic [3:0]  luma_error;
  logic [3:0]  chroma_error;

  for (genvar s = 0; s < 4; s++) begin : g_flag
    gated_register #(
      .WIDTH (64)
    ) u_luma (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (flag_valid & ~flag_chroma & (flag_slot == 2'(s))),
      .d       ({flag_error, luma_bits[s][63:1]}),
      .q       (luma_bits[s])
    );

    gated_register #(
      .WIDTH (32)
    ) u_chroma (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (flag_valid & flag_chroma & (flag_slot == 2'(s))),
      .d       ({flag_error, chroma_bits[s][31:1]}),
      .q       (chroma_bits[s])
    );
  end

  // Flags of the row being read
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      luma_error[i]   = luma_bits[i][issue_access.row_window];
      chroma_error[i] = chroma_bits[i][issue_access.row_window[4:0]];
    end
  end

  // ==========================================================================
  // Bank access
  // ==========================================================================

  typedef struct packed {
    step_t step;
    logic  error;
  } stage_t;

  stage_t     next_fetch;
  stage_t     fetch;
  logic       fetch_valid;
  logic [2:0] fetch_enable;

  assign next_fetch.step  = issue_access.step;
  assign next_fetch.error = |((issue_access.step.chroma ? chroma_error : luma_error) & issue_access.mask);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid  <= 1'b0;
      fetch_enable <= 3'd0;
    end else begin
      fetch_valid  <= issue_valid;
      fetch_enable <= issue_enable;
    end
  end

  gated_register #(
    .WIDTH ($bits(stage_t))
  ) u_fetch (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (issue_valid),
    .d       (next_fetch),
    .q       (fetch)
  );

  // ==========================================================================
  // Capture
  // ==========================================================================

  // Bank data goes straight into these registers: the macro's clock to
  // output leaves no room for logic in front of them.
  logic [63:0] capture [3];

  for (genvar b = 0; b < 3; b++) begin : g_capture
    gated_register #(
      .WIDTH (64)
    ) u_data (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (fetch_enable[b]),
      .d       (bank_rdata[b]),
      .q       (capture[b])
    );
  end

  stage_t capture_stage;
  logic   capture_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= fetch_valid;
    end
  end

  gated_register #(
    .WIDTH ($bits(stage_t))
  ) u_capture (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (fetch_valid),
    .d       (fetch),
    .q       (capture_stage)
  );

  // ==========================================================================
  // Segment assembly
  // ==========================================================================

  logic [63:0] piece [4];
  logic [63:0] piece_next [4];
  logic [3:0]  piece_load;
  stage_t      piece_stage;
  logic        piece_valid;
  logic        piece_chroma;
  logic [4:0]  piece_row;
  logic        piece_last;
  logic        piece_two_beats;
  logic [2:0]  piece_shift;
  logic [2:0]  piece_left;
  logic [2:0]  piece_right;
  logic [1:0]  piece_span;
  logic [4:0]  piece_width;
  logic        piece_error;

  // Luma reads fill two segments in picture order, chroma reads one
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (capture_stage.step.chroma) begin
        piece_load[k] = capture_valid & (capture_stage.step.read == 2'(k));
        piece_next[k] = capture[2];
      end else begin
        piece_load[k] = capture_valid & (capture_stage.step.read[0] == k[1]);
        piece_next[k] = (capture_stage.step.swap ^ k[0]) ? capture[1] : capture[0];
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_piece
    gated_register #(
      .WIDTH (64)
    ) u_segment (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (piece_load[k]),
      .d       (piece_next[k]),
      .q       (piece[k])
    );
  end

  gated_register #(
    .WIDTH ($bits(stage_t))
  ) u_piece (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (capture_valid),
    .d       (capture_stage),
    .q       (piece_stage)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      piece_valid <= 1'b0;
    end else begin
      piece_valid <= capture_valid & capture_stage.step.last_read;
    end
  end

  assign piece_chroma    = piece_stage.step.chroma;
  assign piece_row       = piece_stage.step.row;
  assign piece_last      = piece_stage.step.last;
  assign piece_two_beats = piece_stage.step.two_beats;
  assign piece_shift     = piece_stage.step.shift;
  assign piece_left      = piece_stage.step.left;
  assign piece_right     = piece_stage.step.right;
  assign piece_span      = piece_stage.step.span;
  assign piece_width     = piece_stage.step.width;
  assign piece_error     = piece_stage.error;

  // ==========================================================================
  // Alignment
  // ==========================================================================

  logic [63:0]  placed [4];
  logic [255:0] window_bytes;
  logic [255:0] shifted;
  logic [167:0] aligned;
  logic [7:0]   first_byte [2];
  logic [7:0]   last_byte [2];
  logic [15:0]  last_pair;
  logic [5:0]   byte_position;
  logic         left_fill;
  logic         right_fill;

  // Segment i holds piece i - left, so each slot chooses among fewer pieces
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      placed[i] = piece[0];
      for (int j = 1; j <= i; j++) begin
        if (piece_left == 3'(i - j)) begin
          placed[i] = piece[j];
        end
      end
    end
  end

  assign window_bytes = {placed[3], placed[2], placed[1], placed[0]};
  assign shifted      = window_bytes >> {piece_shift, 3'd0};

  // Edge pixel, or Cb/Cr pair by byte parity, for the segments beyond an edge
  assign last_pair     = piece[piece_span][63:48];
  assign first_byte[0] = piece[0][7:0];
  assign first_byte[1] = piece_chroma ? piece[0][15:8] : piece[0][7:0];
  assign last_byte[0]  = piece_chroma ? last_pair[7:0] : last_pair[15:8];
  assign last_byte[1]  = last_pair[15:8];

  always_comb begin
    for (int k = 0; k < 21; k++) begin
      byte_position = 6'(piece_shift) + 6'(k);
      left_fill     = (byte_position < {piece_left, 3'd0});
      right_fill    = (byte_position >= {piece_right, 3'd0});
      if (5'(k) >= piece_width)
        aligned[8*k +: 8] = 8'd0;
      else if (left_fill)
        aligned[8*k +: 8] = first_byte[byte_position[0]];
      else if (right_fill)
        aligned[8*k +: 8] = last_byte[byte_position[0]];
      else
        aligned[8*k +: 8] = shifted[8*k +: 8];
    end
  end

  // ==========================================================================
  // Row queue
  // ==========================================================================

  localparam int ROW_POINTER = (ROW_DEPTH > 1) ? $clog2(ROW_DEPTH) : 1;

  row_t                   row_queue [ROW_DEPTH];
  row_t                   row_head;
  logic [ROW_POINTER-1:0] row_write;
  logic [ROW_POINTER-1:0] row_read;
  logic [ROW_POINTER:0]   row_count;
  logic                   row_beat;

  row_t                   row_next;

  assign row_next.bytes     = aligned;
  assign row_next.chroma    = piece_chroma;
  assign row_next.row       = piece_row;
  assign row_next.last      = piece_last;
  assign row_next.two_beats = piece_two_beats;
  assign row_next.error     = piece_error;

  for (genvar i = 0; i < ROW_DEPTH; i++) begin : g_row
    gated_register #(
      .WIDTH ($bits(row_t))
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (piece_valid & (row_write == ROW_POINTER'(i))),
      .d       (row_next),
      .q       (row_queue[i])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_write <= '0;
      row_read  <= '0;
      row_count <= '0;
      row_beat  <= 1'b0;
    end else begin
      if (piece_valid) begin
        row_write <= (row_write == ROW_POINTER'(ROW_DEPTH - 1)) ? '0 : row_write + 1'b1;
      end
      if (row_pop) begin
        row_read <= (row_read == ROW_POINTER'(ROW_DEPTH - 1)) ? '0 : row_read + 1'b1;
        row_beat <= 1'b0;
      end else if (row_valid & row_ready) begin
        row_beat <= 1'b1;
      end
      row_count <= row_count + (ROW_POINTER+1)'(piece_valid) - (ROW_POINTER+1)'(row_pop);
    end
  end

  assign row_head  = row_queue[row_read];
  assign row_valid = (row_count != '0);
  assign row_pop   = row_valid & row_ready & (row_beat == row_head.two_beats);

  assign row_data       = row_beat ? {88'd0, row_head.bytes[167:128]} : row_head.bytes[127:0];
  assign row_err        = row_head.error;
  assign row_tag.chroma = row_head.chroma;
  assign row_tag.row    = row_head.row;
  assign row_tag.beat   = row_beat;
  assign row_tag.last   = row_head.last & (row_beat == row_head.two_beats);

  assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode) piece_valid |-> (row_count != (ROW_POINTER+1)'(ROW_DEPTH)) || row_pop);

endmodule
