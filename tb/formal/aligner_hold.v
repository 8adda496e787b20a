// ============================================================================
// aligner_hold.v : fallback aligner offers only first beats while held
// ============================================================================

module aligner_hold (
  input clk
);

  wire       rst_n;
  wire       bt_valid;
  wire       low_busy;
  wire [1:0] beat_count;
  reg        started = 1'b0;

  // Every input but the clock is free
  fallback_fetch u_fallback (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .bt_valid   (bt_valid),
    .low_busy   (low_busy),
    .beat_count (beat_count)
  );

  always @(posedge clk)
    started <= 1'b1;

  always @*
    if (!started)
      assume (!rst_n);

  // While bytes 0 to 15 of the pending row wait to leave, the beat offered
  // is always the first of its row, so writes_low is 1 through its first
  // term and its second term is never read
  always @*
    if (started && rst_n)
      assert (!low_busy || beat_count == 2'd0);

  always @*
    if (started && rst_n)
      cover (low_busy && bt_valid);

endmodule
