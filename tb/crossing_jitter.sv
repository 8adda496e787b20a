// ============================================================================
// crossing_jitter.sv : metastable first stages of the return buffer
// ============================================================================

package crossing_jitter_pkg;

  import window_fetch_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Settings and coin
  // ==========================================================================

  bit           started   = 1'b0;
  realtime      window_ns = 1.0;
  random_stream coin_source;

  int changes_in_window [string];
  int old_values_taken  [string];

  function automatic void start();
    int seed;
    int window_ps;
    if (started)
      return;
    started   = 1'b1;
    seed      = 1;
    window_ps = 1000;
    void'($value$plusargs("jitter_seed=%d", seed));
    void'($value$plusargs("jitter_window_ps=%d", window_ps));
    window_ns   = window_ps / 1000.0;
    coin_source = new(64'h3C6E_F372_FE94_F82B ^ 64'(seed));
    $display("INFO crossing jitter: window %0d ps, seed %0d", window_ps, seed);
  endfunction

  // Counts a change in the window, and whether the stage keeps the old value
  function automatic bit keep_old(string stage);
    bit old;
    old = coin_source.range(0, 1) == 1;
    if (!changes_in_window.exists(stage)) begin
      changes_in_window[stage] = 0;
      old_values_taken[stage]  = 0;
    end
    changes_in_window[stage]++;
    if (old)
      old_values_taken[stage]++;
    return old;
  endfunction

  function automatic void report(string stage);
    if (!changes_in_window.exists(stage)) begin
      changes_in_window[stage] = 0;
      old_values_taken[stage]  = 0;
    end
    $display("JITTER %s: %0d changes in the window, %0d kept the old value", stage, changes_in_window[stage],
             old_values_taken[stage]);
  endfunction

endpackage

// ============================================================================
// First stage of sync_bit
// ============================================================================

module sync_bit_jitter
  import crossing_jitter_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic d
);

  timeunit 1ns;
  timeprecision 1ps;

  realtime changed_ns = -1.0e9;
  logic    latest;
  logic    previous;
  logic    held;
  bit      forced     = 1'b0;
  string   stage;

  initial begin
    start();
    stage = $sformatf("%m");
  end

  // Value of d before its last change, taken once per time step so that
  // zero-delay glitches do not count
  always @(d) begin
    if (changed_ns != $realtime)
      previous = latest;
    latest     = d;
    changed_ns = $realtime;
  end

  // The stage's reset ends a hold
  always @(negedge rst_n) begin
    if (forced) begin
      release sync_bit.meta;
      forced = 1'b0;
    end
  end

  // Where d changed less than the window before the edge, the stage may keep
  // the old value. It is forced one picosecond after the edge, once the flop
  // has loaded, and released at the next edge before the flop loads again, so
  // the second stage still takes the stage's value from before each edge.
  always @(posedge clk) begin
    if (forced) begin
      release sync_bit.meta;
      forced = 1'b0;
    end
    if (rst_n && $realtime - changed_ns < window_ns && keep_old(stage)) begin
      held = previous;
      #0.001;
      if (rst_n) begin
        force sync_bit.meta = held;
        forced = 1'b1;
      end
    end
  end

  final report(stage);

endmodule

// ============================================================================
// First stage of reset_hold
// ============================================================================

module reset_hold_jitter
  import crossing_jitter_pkg::*;
#(
  parameter int STAGES = 3
) (
  input logic clk,
  input logic d
);

  timeunit 1ns;
  timeprecision 1ps;

  realtime           changed_ns = -1.0e9;
  logic              latest;
  logic              previous;
  logic              old_bit;
  logic [STAGES-1:0] held;
  bit                forced     = 1'b0;
  string             stage;

  initial begin
    start();
    stage = $sformatf("%m");
  end

  always @(d) begin
    if (changed_ns != $realtime)
      previous = latest;
    latest     = d;
    changed_ns = $realtime;
  end

  // The stages form one vector, so the whole vector is forced with the
  // later stages as they were just loaded
  always @(posedge clk) begin
    if (forced) begin
      release reset_hold.seen_q;
      forced = 1'b0;
    end
    if ($realtime - changed_ns < window_ns && keep_old(stage)) begin
      old_bit = previous;
      #0.001;
      held = {reset_hold.seen_q[STAGES-1:1], old_bit};
      force reset_hold.seen_q = held;
      forced = 1'b1;
    end
  end

  final report(stage);

endmodule

bind sync_bit sync_bit_jitter u_jitter (.clk(clk), .rst_n(rst_n), .d(d));
bind reset_hold reset_hold_jitter #(.STAGES(STAGES)) u_jitter (.clk(clk), .d(rst_n));
