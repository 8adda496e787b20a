// ============================================================================
// aligner_early_byte.v : early row-store writes never reach an offered beat
// ============================================================================

// A copy of one row-store byte is written by every beat from the first one
// up to the beat whose run holds the byte, while the store itself is
// written by the owning beat alone. The copy must equal the store whenever
// the byte is part of a beat offered, so a row's first beat may write the
// byte early without changing any beat.
module aligner_early_byte #(
  parameter BYTE = 5
) (
  input clk
);

  wire                rst_n;
  wire                fb_valid;
  wire                emit_beat;
  wire [1:0]          emit_lists;
  wire                beat_take;
  wire                return_list;
  wire [1:0]          beat_count;
  wire signed [7:0]   window_low;
  wire [20*8+7:0]     row_bytes;
  wire [2*21*8-1:0]   row_store;
  reg                 started = 1'b0;
  reg  [7:0]          early0;
  reg  [7:0]          early1;
  wire [7:0]          stored0;
  wire [7:0]          stored1;
  wire                early_write;

  // Every input but the clock is free
  fallback_fetch u_fallback (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .fb_valid    (fb_valid),
    .emit_beat   (emit_beat),
    .emit_lists  (emit_lists),
    .beat_take   (beat_take),
    .return_list (return_list),
    .beat_count  (beat_count),
    .window_low  (window_low),
    .row_bytes   (row_bytes),
    .row_store   (row_store)
  );

  assign stored0     = row_store[8*BYTE +: 8];
  assign stored1     = row_store[8*(21+BYTE) +: 8];
  assign early_write = beat_take && (beat_count == 2'd0 || window_low <= BYTE);

  always @(posedge clk) begin
    started <= 1'b1;
    if (early_write && !return_list)
      early0 <= row_bytes[8*BYTE +: 8];
    if (early_write && return_list)
      early1 <= row_bytes[8*BYTE +: 8];
  end

  always @*
    if (!started) begin
      assume (!rst_n);
      assume (early0 == stored0);
      assume (early1 == stored1);
    end

  // Bytes 0 to 15 leave with a row's first beat
  always @*
    if (started && rst_n && fb_valid && !emit_beat) begin
      assert (!emit_lists[0] || early0 == stored0);
      assert (!emit_lists[1] || early1 == stored1);
    end

  // The copy does differ from the store
  always @*
    if (started && rst_n)
      cover (early0 != stored0);

endmodule
