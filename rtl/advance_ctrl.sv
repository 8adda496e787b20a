// ============================================================================
// advance_ctrl.sv : window state, overwrite check and bank grants
// ============================================================================

module advance_ctrl
  import wf_pkg::*;
#(
  parameter int LIST = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              test_mode,

  // Configuration
  input  logic [6:0]        frame_w_mb,
  input  logic [6:0]        frame_h_mb,
  input  logic [3:0]        window_slot,
  input  logic              window_flush,

  // Classification
  input  part_desc_t        desc,
  input  logic              desc_take,
  input  logic              front_valid,
  input  logic              classify,
  input  logic              classify_hit,
  output logic              list_hit,
  output logic              list_wait,

  // Loader
  input  logic              list_idle,
  input  logic              pair_requested,
  output logic              restart,
  output logic [10:0]       window_row,
  output logic [6:0]        oldest_pair,
  output logic              load_allowed,

  // Write buffers
  input  logic [2:0]        write_valid,
  input  logic [8:0]        write_addr [3],
  output logic [2:0]        write_grant,

  // Reads
  input  logic [2:0]        read_en,
  input  logic [8:0]        read_addr [3],

  // Banks
  output logic [2:0]        bank_en,
  output logic [2:0]        bank_we,
  output logic [8:0]        bank_addr [3],

  // Read engine
  output logic              part_push,
  output logic [1:0]        part_width,
  output logic [1:0]        part_height,
  output logic              part_field,
  output logic              part_parity,
  output logic [7:0]        part_luma_segment,
  output logic [1:0]        part_luma_span,
  output logic [2:0]        part_luma_shift,
  output logic [2:0]        part_luma_left,
  output logic [2:0]        part_luma_right,
  output logic [7:0]        part_chroma_segment,
  output logic [1:0]        part_chroma_span,
  output logic [2:0]        part_chroma_shift,
  output logic [2:0]        part_chroma_left,
  output logic [2:0]        part_chroma_right,
  output logic signed [7:0] part_luma_start,
  output logic signed [6:0] part_chroma_start,
  output logic [6:0]        part_right_pair,
  input  logic              part_done,
  output logic [6:0]        loaded_pair
);

  localparam int TABLE_DEPTH = 8;
  localparam int BANKS       = 3;

  // ==========================================================================
  // Front partition
  // ==========================================================================

  list_rect_t rect;

  assign rect = (LIST == 0) ? desc.rect0 : desc.rect1;


  typedef struct packed {
    logic               slot_match;
    logic [6:0]         mb_x;
    logic [6:0]         mb_y;
    logic [1:0]         width;
    logic [1:0]         height;
    logic               field;
    logic               parity;
    logic [6:0]         luma_column_min;
    logic [6:0]         luma_column_max;
    logic [6:0]         chroma_column_min;
    logic [6:0]         chroma_column_max;
    logic [10:0]        luma_row_min;
    logic [10:0]        luma_row_max;
    logic [9:0]         chroma_row_min;
    logic [9:0]         chroma_row_max;
    logic [6:0]         left_pair;
    logic [6:0]         right_pair;
    logic [7:0]         luma_segment;
    logic [1:0]         luma_span;
    logic [2:0]         luma_shift;
    logic [2:0]         luma_left;
    logic [2:0]         luma_right;
    logic [7:0]         chroma_segment;
    logic [1:0]         chroma_span;
    logic [2:0]         chroma_shift;
    logic [2:0]         chroma_left;
    logic [2:0]         chroma_right;
    logic signed [13:0] luma_start;
    logic signed [13:0] chroma_start;
  } front_t;

  logic   front_uses;
  front_t front_next;
  front_t front;

  partition_geometry u_geometry (
    .rect              (rect),
    .width             (desc.width),
    .height            (desc.height),
    .frame_w_mb        (frame_w_mb),
    .frame_h_mb        (frame_h_mb),
    .luma_column_min   (front_next.luma_column_min),
    .luma_column_max   (front_next.luma_column_max),
    .chroma_column_min (front_next.chroma_column_min),
    .chroma_column_max (front_next.chroma_column_max),
    .luma_row_min      (front_next.luma_row_min),
    .luma_row_max      (front_next.luma_row_max),
    .chroma_row_min    (front_next.chroma_row_min),
    .chroma_row_max    (front_next.chroma_row_max),
    .left_pair         (front_next.left_pair),
    .right_pair        (front_next.right_pair),
    .luma_segment      (front_next.luma_segment),
    .luma_span         (front_next.luma_span),
    .luma_shift        (front_next.luma_shift),
    .luma_left         (front_next.luma_left),
    .luma_right        (front_next.luma_right),
    .chroma_segment    (front_next.chroma_segment),
    .chroma_span       (front_next.chroma_span),
    .chroma_shift      (front_next.chroma_shift),
    .chroma_left       (front_next.chroma_left),
    .chroma_right      (front_next.chroma_right),
    .luma_start        (front_next.luma_start),
    .chroma_start      (front_next.chroma_start)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_uses <= 1'b0;
    end else if (desc_take) begin
      front_uses <= desc.lists[LIST];
    end
  end

  assign front_next.slot_match = (rect.slot == window_slot);
  assign front_next.mb_x       = desc.mb_x;
  assign front_next.mb_y       = desc.mb_y;
  assign front_next.width      = desc.width;
  assign front_next.height     = desc.height;
  assign front_next.field      = rect.field;
  assign front_next.parity     = rect.parity;

  gated_register #(
    .WIDTH ($bits(front_t))
  ) u_front (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (desc_take),
    .d       (front_next),
    .q       (front)
  );

  // ==========================================================================
  // Classification
  // ==========================================================================

  logic        window_valid;
  logic [6:0]  window_mb_y;
  logic [6:0]  demand;
  logic [6:0]  next_pair;
  logic [3:0]  table_count;

  logic        in_row;
  logic        in_window;
  logic        needs_restart;
  logic        table_full;
  logic [7:0]  demand_step;
  logic [6:0]  demand_now;
  logic [6:0]  reach;
  logic [7:0]  window_left;
  logic [7:0]  window_end;
  logic [11:0] row_last;
  logic [9:0]  chroma_row_first;
  logic [10:0] chroma_row_last;
  logic        rows_inside;
  logic        columns_kept;
  logic        columns_reached;
  logic        columns_held;
  logic        list_usable;
  logic        column_wait;

  assign in_row        = window_valid & (front.mb_y == window_mb_y);
  assign in_window     = front_uses & front.slot_match & in_row;
  assign needs_restart = front_uses & front.slot_match & ~in_row;
  assign table_full    = (table_count == 4'(TABLE_DEPTH));

  // Demand column, counting the partition in classification
  assign demand_step = {1'b0, front.mb_x} + 8'd4;
  assign demand_now  = (demand_step >= {1'b0, frame_w_mb}) ? (frame_w_mb - 7'd1) : demand_step[6:0];
  assign reach       = (demand_now > demand) ? demand_now : demand;

  assign window_left = {oldest_pair, 1'b0};
  assign window_end  = window_left + 8'd7;

  assign row_last         = {1'b0, window_row} + 12'd63;
  assign chroma_row_first = window_row[10:1];
  assign chroma_row_last  = {1'b0, window_row[10:1]} + 11'd31;

  assign rows_inside = (front.luma_row_min >= window_row)
                     & ({1'b0, front.luma_row_max} <= row_last)
                     & (front.chroma_row_min >= chroma_row_first)
                     & ({1'b0, front.chroma_row_max} <= chroma_row_last);

  assign columns_kept    = ({1'b0, front.luma_column_min} >= window_left)
                         & ({1'b0, front.chroma_column_min} >= window_left);
  assign columns_reached = (front.luma_column_max <= reach)
                         & (front.chroma_column_max <= reach);
  assign columns_held    = ({1'b0, front.luma_column_max} <= window_end)
                         & ({1'b0, front.chroma_column_max} <= window_end);

  // A usable list hits at once or after a wait. A wait on columns or on
  // table space reports hit and wait together, so that the loader still
  // classifies the partition as a miss at once when another list misses.
  assign list_usable = in_window & rows_inside & columns_kept & columns_reached;
  assign column_wait = list_usable & ~columns_held;

  assign list_hit  = ~front_uses | list_usable;
  assign list_wait = front_valid & front_uses & (needs_restart | (list_usable & (~columns_held | table_full)));
  assign part_push = classify & classify_hit & front_uses;

  // ==========================================================================
  // Window restart
  // ==========================================================================

  logic               restart_now;
  logic signed [11:0] restart_top;
  logic [10:0]        row_limit;
  logic [10:0]        restart_row;
  logic [6:0]         restart_pair;
  logic [6:0]         restart_column;

  assign restart_now    = front_valid & needs_restart & (table_count == 4'd0) & list_idle;
  assign restart_top    = $signed({1'b0, front.mb_y, 4'd0}) - 12'sd24;
  assign row_limit      = {frame_h_mb, 4'd0} - 11'd64;
  assign restart_column = (front.mb_x < 7'd3) ? 7'd0 : (front.mb_x - 7'd3);
  assign restart_pair   = {1'b0, restart_column[6:1]};

  always_comb begin
    if (restart_top < 0)
      restart_row = 11'd0;
    else if (restart_top[10:0] > row_limit)
      restart_row = row_limit;
    else
      restart_row = restart_top[10:0];
  end

  // ==========================================================================
  // Advance decision
  // ==========================================================================

  logic [6:0]             table_left [TABLE_DEPTH];
  logic [TABLE_DEPTH-1:0] table_valid;
  logic [TABLE_DEPTH-1:0] table_on_oldest;
  logic [TABLE_DEPTH-1:0] table_on_oldest_next;
  logic [6:0]             oldest_step;
  logic                   front_on_oldest;
  logic                   front_on_step;
  logic                   front_holds;
  logic                   overwrite_ok;

  assign oldest_step = oldest_pair + 7'd1;

  // Partition in classification
  assign front_on_oldest = (front.left_pair <= oldest_pair);
  assign front_on_step   = (front.left_pair <= oldest_step);
  assign front_holds     = front_valid & in_window & front_on_oldest;

  // Whole oldest pair free
  assign overwrite_ok = ~(|(table_valid & table_on_oldest) | front_holds);

  // ==========================================================================
  // Bank grants
  // ==========================================================================

  logic [6:0]       bank_pair [BANKS];
  logic [6:0]       bank_beats [BANKS];
  logic [6:0]       overwrite_pair;
  logic [BANKS-1:0] needs_advance;
  logic [BANKS-1:0] read_idle;
  logic             advance;

  // Read and write addresses both come from registers, so only the grant
  // selects between them at each bank.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      needs_advance[b] = (bank_pair[b] == overwrite_pair);
      read_idle[b]     = ~read_en[b];
      write_grant[b]   = write_valid[b] & read_idle[b] & (~needs_advance[b] | overwrite_ok);
      bank_en[b]       = read_en[b] | write_grant[b];
      bank_we[b]       = write_grant[b];
      bank_addr[b]     = write_grant[b] ? write_addr[b] : read_addr[b];
    end
  end

  assign advance = |(write_grant & needs_advance);

  // Pair write progress, clocked by restarts and loader writes
  logic progress_clock;

  clock_gate u_progress_gate (
    .clk     (clk),
    .enable  (restart_now | (|write_grant)),
    .scan_en (scan_en),
    .gclk    (progress_clock)
  );

  always_ff @(posedge progress_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        bank_pair[b]  <= 7'd0;
        bank_beats[b] <= 7'd0;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (restart_now) begin
          bank_pair[b]  <= restart_pair;
          bank_beats[b] <= 7'd0;
        end else if (write_grant[b]) begin
          bank_beats[b] <= bank_beats[b] + 7'd1;
          if (bank_beats[b] == 7'd127) begin
            bank_pair[b] <= bank_pair[b] + 7'd1;
          end
        end
      end
    end
  end

  function automatic logic [6:0] minimum(input logic [6:0] first, input logic [6:0] second);
    return (second < first) ? second : first;
  endfunction

  logic [6:0] luma_loaded;

  assign luma_loaded = minimum(bank_pair[0], bank_pair[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded_pair <= 7'd0;
    end else if (restart_now) begin
      loaded_pair <= restart_pair;
    end else begin
      loaded_pair <= minimum(luma_loaded, bank_pair[2]);
    end
  end

  // ==========================================================================
  // Window state
  // ==========================================================================

  // The pair beyond the window is kept beside the oldest pair, so that the
  // grants start from a compare of registers.
  logic restart_clock;

  clock_gate u_restart_gate (
    .clk     (clk),
    .enable  (restart_now),
    .scan_en (scan_en),
    .gclk    (restart_clock)
  );

  always_ff @(posedge restart_clock or negedge rst_n) begin
    if (!rst_n) begin
      window_mb_y <= 7'd0;
      window_row  <= 11'd0;
    end else begin
      window_mb_y <= front.mb_y;
      window_row  <= restart_row;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid   <= 1'b0;
      oldest_pair    <= 7'd0;
      overwrite_pair <= 7'd4;
      demand         <= 7'd0;
      next_pair      <= 7'd0;
      restart        <= 1'b0;
    end else begin
      restart <= restart_now;
      if (restart_now) begin
        window_valid   <= 1'b1;
        oldest_pair    <= restart_pair;
        overwrite_pair <= restart_pair + 7'd4;
        demand         <= demand_now;
        next_pair      <= restart_pair;
      end else begin
        if (advance) begin
          oldest_pair    <= oldest_step;
          overwrite_pair <= overwrite_pair + 7'd1;
        end
        if (pair_requested) begin
          next_pair <= next_pair + 7'd1;
        end
        if (front_valid & in_window) begin
          demand <= reach;
        end
      end
      if (window_flush) begin
        window_valid <= 1'b0;
      end
    end
  end

  // Loads go on for partitions in flight while a restart waits for them
  assign load_allowed = window_valid
                      & ~(front_valid & needs_restart & (table_count == 4'd0))
                      & (next_pair <= overwrite_pair)
                      & ({next_pair, 1'b0} <= {1'b0, demand});

  // ==========================================================================
  // In-flight table
  // ==========================================================================

  logic [2:0] table_head;
  logic [2:0] table_tail;

  // Each entry's compare with the oldest pair is kept in a register, taken
  // against the next pair in the cycle of a release. A free entry follows
  // the partition in classification, so a push needs no compare and the
  // register does not wait for the classification.
  always_comb begin
    for (int i = 0; i < TABLE_DEPTH; i++) begin
      if (table_valid[i])
        table_on_oldest_next[i] = advance ? (table_left[i] <= oldest_step) : table_on_oldest[i];
      else
        table_on_oldest_next[i] = advance ? front_on_step : front_on_oldest;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_on_oldest <= '0;
    end else begin
      table_on_oldest <= table_on_oldest_next;
    end
  end

  // Occupancy, clocked by pushes and completions
  logic table_clock;

  clock_gate u_table_gate (
    .clk     (clk),
    .enable  (part_push | part_done),
    .scan_en (scan_en),
    .gclk    (table_clock)
  );

  always_ff @(posedge table_clock or negedge rst_n) begin
    if (!rst_n) begin
      table_valid <= '0;
      table_head  <= 3'd0;
      table_tail  <= 3'd0;
      table_count <= 4'd0;
    end else begin
      if (part_push) begin
        table_valid[table_tail] <= 1'b1;
        table_tail              <= table_tail + 3'd1;
      end
      if (part_done) begin
        table_valid[table_head] <= 1'b0;
        table_head              <= table_head + 3'd1;
      end
      table_count <= table_count + 4'(part_push) - 4'(part_done);
    end
  end

  // Left edges, clocked by pushes
  logic push_clock;

  clock_gate u_push_gate (
    .clk     (clk),
    .enable  (part_push),
    .scan_en (scan_en),
    .gclk    (push_clock)
  );

  always_ff @(posedge push_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < TABLE_DEPTH; i++) begin
        table_left[i] <= 7'd0;
      end
    end else begin
      table_left[table_tail] <= front.left_pair;
    end
  end

  // ==========================================================================
  // Read engine feed
  // ==========================================================================

  logic signed [14:0] luma_offset;
  logic signed [14:0] chroma_offset;

  assign luma_offset   = 15'(front.luma_start) - $signed({4'd0, window_row});
  assign chroma_offset = 15'(front.chroma_start) - $signed({5'd0, window_row[10:1]});

  // Saturate far rows, which clamp to one edge row either way
  always_comb begin
    if (luma_offset < -15'sd64)
      part_luma_start = -8'sd64;
    else if (luma_offset > 15'sd64)
      part_luma_start = 8'sd64;
    else
      part_luma_start = 8'(luma_offset);
    if (chroma_offset < -15'sd32)
      part_chroma_start = -7'sd32;
    else if (chroma_offset > 15'sd32)
      part_chroma_start = 7'sd32;
    else
      part_chroma_start = 7'(chroma_offset);
  end

  assign part_width          = front.width;
  assign part_height         = front.height;
  assign part_field          = front.field;
  assign part_parity         = front.parity;
  assign part_luma_segment   = front.luma_segment;
  assign part_luma_span      = front.luma_span;
  assign part_luma_shift     = front.luma_shift;
  assign part_luma_left      = front.luma_left;
  assign part_luma_right     = front.luma_right;
  assign part_chroma_segment = front.chroma_segment;
  assign part_chroma_span    = front.chroma_span;
  assign part_chroma_shift   = front.chroma_shift;
  assign part_chroma_left    = front.chroma_left;
  assign part_chroma_right   = front.chroma_right;
  assign part_right_pair     = front.right_pair;

  // ==========================================================================
  // Direct form of the decision
  // ==========================================================================

  // The minimum over nine and the grant built on it are kept for the check
  // below alone. Both forms must decide alike in every cycle.
  logic [6:0]       edge_left [TABLE_DEPTH+1];
  logic [6:0]       level_one [4];
  logic [6:0]       level_two [2];
  logic [6:0]       level_three;
  logic [6:0]       left_minimum;
  logic             overwrite_direct;
  logic [BANKS-1:0] grant_direct;

  always_comb begin
    for (int i = 0; i < TABLE_DEPTH; i++) begin
      edge_left[i] = table_valid[i] ? table_left[i] : 7'h7f;
    end
    edge_left[TABLE_DEPTH] = (front_valid & in_window) ? front.left_pair : 7'h7f;
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      level_one[i] = minimum(edge_left[2*i], edge_left[2*i+1]);
    end
    level_two[0] = minimum(level_one[0], level_one[1]);
    level_two[1] = minimum(level_one[2], level_one[3]);
    level_three  = minimum(level_two[0], level_two[1]);
    left_minimum = minimum(level_three, edge_left[TABLE_DEPTH]);
  end

  assign overwrite_direct = (left_minimum > oldest_pair);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      grant_direct[b] = write_valid[b] & ~read_en[b] & ((bank_pair[b] != oldest_pair + 7'd4) | overwrite_direct);
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic [1:0] read_slot [BANKS];
  logic [6:0] read_pair [BANKS];

  assign read_slot[0] = read_addr[0][2:1];
  assign read_slot[1] = read_addr[1][2:1];
  assign read_slot[2] = read_addr[2][3:2];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_pair[b] = oldest_pair + {5'd0, 2'(read_slot[b] - oldest_pair[1:0])};
    end
  end

  // No read of a slot that another pair's load is rewriting
  for (genvar b = 0; b < BANKS; b++) begin : g_read_check
    assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
      read_en[b] |-> (read_pair[b] < bank_pair[b]));
  end

  assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    part_push |-> !table_full);

  // Release and grants equal to the direct form
  assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    (overwrite_ok == overwrite_direct) && (write_grant == grant_direct));

  assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    overwrite_pair == oldest_pair + 7'd4);

  // A restart finds the table empty and grants no write, so the kept
  // compares need no term for the restart pair
  assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    restart_now |-> (table_valid == '0) && !advance);

  // A partition waiting for columns lies right of the oldest pair
  assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    (front_valid & column_wait) |-> (front.left_pair > oldest_pair));

endmodule
