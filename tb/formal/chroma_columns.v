// ============================================================================
// chroma_columns.v : a rectangle's chroma columns never start left of luma
// ============================================================================

// The lookahead computes both left edges from one command, so cx0 equals
// (x0 + 2) >>> 1 in every descriptor. Then the chroma rectangle's first
// column is never left of the luma rectangle's, whatever the picture width,
// and the chroma half of the classifier's left-edge compare is implied by
// the luma half.
module chroma_columns;

  wire [57:0]        rect;
  wire [1:0]         width;
  wire [1:0]         height;
  wire [6:0]         frame_w_mb;
  wire [6:0]         frame_h_mb;
  wire [6:0]         luma_column_min;
  wire [6:0]         chroma_column_min;
  wire signed [13:0] x0;
  wire signed [13:0] cx0;

  // Fields of list_rect_t: slot, field, parity, x0, y0, cx0, cy0
  assign x0  = $signed(rect[51:39]);
  assign cx0 = $signed(rect[25:13]);

  partition_geometry u_geometry (
    .rect              (rect),
    .width             (width),
    .height            (height),
    .frame_w_mb        (frame_w_mb),
    .frame_h_mb        (frame_h_mb),
    .luma_column_min   (luma_column_min),
    .chroma_column_min (chroma_column_min)
  );

  always @* begin
    assume (cx0 == (x0 + 14'sd2) >>> 1);
    assume (frame_w_mb != 7'd0);
    assert (chroma_column_min >= luma_column_min);
  end

endmodule
