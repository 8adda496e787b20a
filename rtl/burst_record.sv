// ============================================================================
// burst_record.sv : unconsumed bursts of one ring, for replay
// ============================================================================

module burst_record #(
  parameter int DEPTH      = 24,
  parameter bit WHOLE_LINE = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  // Accepted requests
  input  logic        push,
  input  logic [28:0] push_word,
  input  logic [1:0]  push_len,
  output logic        full,
  output logic        empty,

  // Beats read out of the ring
  input  logic        beat_read,
  output logic        head_last,

  // Replay after a fabric reset
  input  logic        replay_hold,
  input  logic        replay_step,
  output logic        replay_pending,
  output logic        replay_valid,
  output logic [28:0] replay_word,
  output logic [1:0]  replay_len
);

  // A whole line is 4 beats at a 32-byte boundary, so only its upper 27
  // address bits are kept. Other bursts keep word and length.
  localparam int ENTRY_WIDTH = WHOLE_LINE ? 27 : 31;
  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [ENTRY_WIDTH-1:0] entry_q [DEPTH];
  logic [INDEX_WIDTH-1:0] head_q;
  logic [INDEX_WIDTH-1:0] tail_q;
  logic [COUNT_WIDTH-1:0] count_q;
  logic [1:0]             head_done_q;
  logic [COUNT_WIDTH-1:0] pass_left_q;
  logic                   armed_q;
  logic                   first_q;

  logic [ENTRY_WIDTH-1:0] head_entry;
  logic [ENTRY_WIDTH-1:0] push_entry;
  logic [ENTRY_WIDTH-1:0] write_entry;
  logic [1:0]             head_len;
  logic                   rotate;
  logic                   write;
  logic                   pop;
  logic                   pass_active;
  logic [1:0]             replay_skip;

  function automatic logic [INDEX_WIDTH-1:0] advance(input logic [INDEX_WIDTH-1:0] index);
    return (index == INDEX_WIDTH'(DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  // Replay reads the head and writes it back at the tail, so the records
  // are read at one place only.
  if (WHOLE_LINE) begin : gen_line
    assign push_entry  = push_word[28:2];
    assign head_len    = 2'd3;
    assign replay_word = {head_entry, replay_skip};
  end else begin : gen_burst
    assign push_entry  = {push_word, push_len};
    assign head_len    = head_entry[1:0];

    // A burst never crosses 4 KB, so the skip never carries past bit 8.
    assign replay_word = {head_entry[30:11], head_entry[10:2] + 9'(replay_skip)};
  end

  assign write       = push | rotate;
  assign write_entry = rotate ? head_entry : push_entry;
  assign head_entry  = entry_q[head_q];

  for (genvar k = 0; k < DEPTH; k++) begin : gen_entry
    gated_register #(
      .WIDTH (ENTRY_WIDTH)
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (write & (tail_q == INDEX_WIDTH'(k))),
      .d       (write_entry),
      .q       (entry_q[k])
    );
  end

  // --------------------------------------------------------------------------
  // Head and tail
  // --------------------------------------------------------------------------

  assign full      = (count_q == COUNT_WIDTH'(DEPTH));
  assign empty     = (count_q == '0);
  assign head_last = (head_done_q == head_len);
  assign pop       = beat_read & head_last;

  logic record_clock;
  logic replay_clock;

  clock_gate u_record_gate (
    .clk     (clk),
    .enable  (push | rotate | beat_read),
    .scan_en (scan_en),
    .gclk    (record_clock)
  );

  always_ff @(posedge record_clock or negedge rst_n) begin
    if (!rst_n) begin
      head_q      <= '0;
      tail_q      <= '0;
      count_q     <= '0;
      head_done_q <= '0;
    end else begin
      if (write) begin
        tail_q <= advance(tail_q);
      end

      if (pop || rotate) begin
        head_q <= advance(head_q);
      end

      if (pop) begin
        head_done_q <= '0;
      end else if (beat_read) begin
        head_done_q <= head_done_q + 1'b1;
      end

      count_q <= count_q + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
    end
  end

  // --------------------------------------------------------------------------
  // Replay
  // --------------------------------------------------------------------------

  // A pass turns every record once round the FIFO, issuing each from the
  // head. A pass cut short by another fabric reset is first finished
  // without issuing, which restores the first order before the next pass.
  assign pass_active    = (pass_left_q != '0);
  assign rotate         = (pass_active & (replay_hold | armed_q)) | replay_step;
  assign replay_pending = armed_q | pass_active;
  assign replay_valid   = pass_active & ~armed_q & ~replay_hold;

  // Only the head burst has beats already used, so only it is shortened.
  assign replay_skip = first_q ? head_done_q : 2'd0;
  assign replay_len  = head_len - replay_skip;

  clock_gate u_replay_gate (
    .clk     (clk),
    .enable  (replay_hold | armed_q | replay_step),
    .scan_en (scan_en),
    .gclk    (replay_clock)
  );

  always_ff @(posedge replay_clock or negedge rst_n) begin
    if (!rst_n) begin
      pass_left_q <= '0;
      armed_q     <= 1'b0;
      first_q     <= 1'b0;
    end else if (replay_hold) begin
      armed_q <= 1'b1;
      if (pass_active) begin
        pass_left_q <= pass_left_q - 1'b1;
      end
    end else if (armed_q) begin
      if (pass_active) begin
        pass_left_q <= pass_left_q - 1'b1;
      end else begin
        pass_left_q <= count_q;
        armed_q     <= 1'b0;
        first_q     <= 1'b1;
      end
    end else if (replay_step) begin
      pass_left_q <= pass_left_q - 1'b1;
      first_q     <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode) push |-> !full && !replay_pending);
  assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode) beat_read |-> !empty && !replay_pending);
  assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode) replay_step |-> replay_valid);
  assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
                   push && WHOLE_LINE |-> push_word[1:0] == 2'b00 && push_len == 2'd3);

endmodule
