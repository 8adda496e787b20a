// ============================================================================
// partition_geometry.sv : clamped window geometry of one list's rectangle
// ============================================================================

module partition_geometry
  import wf_pkg::*;
(
  input  list_rect_t         rect,
  input  logic [1:0]         width,
  input  logic [1:0]         height,
  input  logic [6:0]         frame_w_mb,
  input  logic [6:0]         frame_h_mb,

  // Classification
  output logic [6:0]         luma_column_min,
  output logic [6:0]         luma_column_max,
  output logic [6:0]         chroma_column_min,
  output logic [6:0]         chroma_column_max,
  output logic [10:0]        luma_row_min,
  output logic [10:0]        luma_row_max,
  output logic [9:0]         chroma_row_min,
  output logic [9:0]         chroma_row_max,
  output logic [6:0]         left_pair,
  output logic [6:0]         right_pair,

  // Read engine
  output logic [7:0]         luma_segment,
  output logic [1:0]         luma_span,
  output logic [2:0]         luma_shift,
  output logic [2:0]         luma_left,
  output logic [2:0]         luma_right,
  output logic [7:0]         chroma_segment,
  output logic [1:0]         chroma_span,
  output logic [2:0]         chroma_shift,
  output logic [2:0]         chroma_left,
  output logic [2:0]         chroma_right,
  output logic signed [13:0] luma_start,
  output logic signed [13:0] chroma_start
);

  // ==========================================================================
  // Clamps and edge counts
  // ==========================================================================

  // Clamp to [0, blocks * 2^shift - 1]
  function automatic logic [10:0] clamp_edge(
    input logic signed [13:0] value,
    input logic [6:0]         blocks,
    input int                 shift
  );
    logic [13:0] upper;
    logic [13:0] limit;
    upper = 14'(value) >> shift;
    limit = (14'(blocks) << shift) - 14'd1;
    if (value < 0)
      return 11'd0;
    else if (upper >= 14'(blocks))
      return limit[10:0];
    else
      return value[10:0];
  endfunction

  // Leading virtual segments left of the picture, at most 4
  function automatic logic [2:0] left_count(input logic signed [10:0] first);
    if (first <= -11'sd4)
      return 3'd4;
    else if (first < 0)
      return 3'(-first);
    else
      return 3'd0;
  endfunction

  // First virtual segment right of the picture, at most 4
  function automatic logic [2:0] right_start(
    input logic signed [10:0] first,
    input logic [6:0]         blocks
  );
    logic signed [11:0] distance;
    distance = $signed({4'd0, blocks, 1'b0}) - 12'(first);
    if (distance <= 0)
      return 3'd0;
    else if (distance >= 12'sd4)
      return 3'd4;
    else
      return distance[2:0];
  endfunction

  // ==========================================================================
  // Partition size
  // ==========================================================================

  logic [1:0] width_code;
  logic [1:0] height_code;
  logic [4:0] luma_extent;
  logic [4:0] luma_row_extent;
  logic [3:0] chroma_extent;
  logic [3:0] chroma_row_extent;

  assign width_code        = (width == 2'd3) ? 2'd2 : width;
  assign height_code       = (height == 2'd3) ? 2'd2 : height;
  assign luma_extent       = (5'd4 << width_code) + 5'd4;
  assign luma_row_extent   = (5'd4 << height_code) + 5'd4;
  assign chroma_extent     = 4'd2 << width_code;
  assign chroma_row_extent = 4'd2 << height_code;

  // ==========================================================================
  // Luma columns
  // ==========================================================================

  logic signed [13:0] luma_x_first;
  logic signed [13:0] luma_x_last;
  logic [10:0]        luma_first;
  logic [10:0]        luma_last;
  logic signed [10:0] luma_virtual;
  logic [7:0]         luma_segment_last;

  assign luma_x_first      = 14'(rect.x0);
  assign luma_x_last       = luma_x_first + 14'(luma_extent);
  assign luma_first        = clamp_edge(luma_x_first, frame_w_mb, 4);
  assign luma_last         = clamp_edge(luma_x_last, frame_w_mb, 4);
  assign luma_column_min   = luma_first[10:4];
  assign luma_column_max   = luma_last[10:4];
  assign luma_segment      = luma_first[10:3];
  assign luma_segment_last = luma_last[10:3];
  assign luma_span         = 2'(luma_segment_last - luma_segment);
  assign luma_shift        = rect.x0[2:0];
  assign luma_virtual      = 11'(luma_x_first >>> 3);
  assign luma_left         = left_count(luma_virtual);
  assign luma_right        = right_start(luma_virtual, frame_w_mb);

  // ==========================================================================
  // Chroma columns
  // ==========================================================================

  logic signed [13:0] chroma_x_first;
  logic signed [13:0] chroma_x_last;
  logic [10:0]        chroma_first;
  logic [10:0]        chroma_last;
  logic signed [10:0] chroma_virtual;
  logic [7:0]         chroma_segment_last;

  assign chroma_x_first      = 14'(rect.cx0);
  assign chroma_x_last       = chroma_x_first + 14'(chroma_extent);
  assign chroma_first        = clamp_edge(chroma_x_first, frame_w_mb, 3);
  assign chroma_last         = clamp_edge(chroma_x_last, frame_w_mb, 3);
  assign chroma_column_min   = chroma_first[9:3];
  assign chroma_column_max   = chroma_last[9:3];
  assign chroma_segment      = chroma_first[9:2];
  assign chroma_segment_last = chroma_last[9:2];
  assign chroma_span         = 2'(chroma_segment_last - chroma_segment);
  assign chroma_shift        = {rect.cx0[1:0], 1'b0};
  assign chroma_virtual      = 11'(chroma_x_first >>> 2);
  assign chroma_left         = left_count(chroma_virtual);
  assign chroma_right        = right_start(chroma_virtual, frame_w_mb);

  // ==========================================================================
  // Rows
  // ==========================================================================

  logic signed [13:0] luma_y_first;
  logic signed [13:0] luma_y_last;
  logic signed [13:0] chroma_y_first;
  logic signed [13:0] chroma_y_last;
  logic [10:0]        frame_first;
  logic [10:0]        frame_last;
  logic [10:0]        field_first;
  logic [10:0]        field_last;
  logic [10:0]        chroma_frame_first;
  logic [10:0]        chroma_frame_last;
  logic [10:0]        chroma_field_first;
  logic [10:0]        chroma_field_last;

  assign luma_y_first       = 14'(rect.y0);
  assign luma_y_last        = luma_y_first + 14'(luma_row_extent);
  assign chroma_y_first     = 14'(rect.cy0);
  assign chroma_y_last      = chroma_y_first + 14'(chroma_row_extent);
  assign frame_first        = clamp_edge(luma_y_first, frame_h_mb, 4);
  assign frame_last         = clamp_edge(luma_y_last, frame_h_mb, 4);
  assign field_first        = clamp_edge(luma_y_first, frame_h_mb, 3);
  assign field_last         = clamp_edge(luma_y_last, frame_h_mb, 3);
  assign chroma_frame_first = clamp_edge(chroma_y_first, frame_h_mb, 3);
  assign chroma_frame_last  = clamp_edge(chroma_y_last, frame_h_mb, 3);
  assign chroma_field_first = clamp_edge(chroma_y_first, frame_h_mb, 2);
  assign chroma_field_last  = clamp_edge(chroma_y_last, frame_h_mb, 2);

  always_comb begin
    if (rect.field) begin
      luma_row_min   = {field_first[9:0], rect.parity};
      luma_row_max   = {field_last[9:0], rect.parity};
      chroma_row_min = {chroma_field_first[8:0], rect.parity};
      chroma_row_max = {chroma_field_last[8:0], rect.parity};
      luma_start     = (luma_y_first <<< 1) + 14'(rect.parity);
      chroma_start   = (chroma_y_first <<< 1) + 14'(rect.parity);
    end else begin
      luma_row_min   = frame_first;
      luma_row_max   = frame_last;
      chroma_row_min = chroma_frame_first[9:0];
      chroma_row_max = chroma_frame_last[9:0];
      luma_start     = luma_y_first;
      chroma_start   = chroma_y_first;
    end
  end

  // ==========================================================================
  // Pair reach
  // ==========================================================================

  logic [6:0] column_min;
  logic [6:0] column_max;

  assign column_min = (chroma_column_min < luma_column_min) ? chroma_column_min : luma_column_min;
  assign column_max = (chroma_column_max > luma_column_max) ? chroma_column_max : luma_column_max;
  assign left_pair  = {1'b0, column_min[6:1]};
  assign right_pair = {1'b0, column_max[6:1]};

endmodule
