// ============================================================================
// reset_rules.sv : clock and reset rules of the crossing resets
// ============================================================================

module reset_rules
  import window_fetch_tb_pkg::*;
(
  input logic core_clk,
  input logic fabric_clk,
  input logic core_rst_n,
  input logic fabric_rst_n,
  input logic test_mode,
  input logic clock_hold
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  OTHER_CYCLES = 4;
  localparam int  OWN_CYCLES   = 3;
  localparam real PERIOD_RATIO = 2.0;

  // ==========================================================================
  // Clock periods
  // ==========================================================================

  realtime core_rise_ns     = -1.0;
  realtime fabric_rise_ns   = -1.0;
  realtime core_period_ns   = 0.0;
  realtime fabric_period_ns = 0.0;
  longint  core_rises       = 0;
  longint  fabric_rises     = 0;
  bit      ratio_reported   = 1'b0;

  // Scan capture stops the clocks and pulses one at a time, which only test
  // mode allows. The ratio check pauses from the start of each such hold
  // until each clock has run one whole period after its end. A clock held
  // outside test mode is judged.
  longint  core_rises_at_hold   = 0;
  longint  fabric_rises_at_hold = 0;

  always @(clock_hold)
    if (test_mode) begin
      core_rises_at_hold   = core_rises;
      fabric_rises_at_hold = fabric_rises;
    end

  // Each period must stay below twice the other's, checked at every edge
  // with the last period of each clock
  function automatic void check_ratio();
    if (test_mode && clock_hold)
      return;
    if (core_rises - core_rises_at_hold < 2 || fabric_rises - fabric_rises_at_hold < 2)
      return;
    if (core_period_ns > 0.0 && fabric_period_ns > 0.0 && !ratio_reported &&
        (core_period_ns >= PERIOD_RATIO * fabric_period_ns || fabric_period_ns >= PERIOD_RATIO * core_period_ns)) begin
      ratio_reported = 1'b1;
      check_failed($sformatf("clock periods %0.3f ns (core_clk) and %0.3f ns (fabric_clk) differ by a factor of two or more",
                             core_period_ns, fabric_period_ns));
    end
  endfunction

  always @(posedge core_clk) begin
    if (core_rise_ns >= 0.0)
      core_period_ns = $realtime - core_rise_ns;
    core_rise_ns = $realtime;
    core_rises++;
    check_ratio();
  end

  always @(posedge fabric_clk) begin
    if (fabric_rise_ns >= 0.0)
      fabric_period_ns = $realtime - fabric_rise_ns;
    fabric_rise_ns = $realtime;
    fabric_rises++;
    check_ratio();
  end

  // ==========================================================================
  // Resets of one domain alone
  // ==========================================================================

  // A reset counts as alone when the other reset was high from its fall to
  // its release. Both resets of the power-up fall together and are not
  // judged here.
  realtime core_fall_ns            = 0.0;
  realtime fabric_fall_ns          = 0.0;
  realtime core_release_ns         = -1.0;
  realtime fabric_release_ns       = -1.0;
  longint  core_rises_at_core      = 0;
  longint  fabric_rises_at_core    = 0;
  longint  core_rises_at_fabric    = 0;
  longint  fabric_rises_at_fabric  = 0;

  function automatic void check_reset(string name, string own_clock, string other_clock, realtime fall_ns,
                                      realtime own_period_ns, realtime other_period_ns, longint own_rises,
                                      longint other_rises);
    realtime length_ns;
    length_ns = $realtime - fall_ns;
    if (length_ns < OTHER_CYCLES * other_period_ns)
      check_failed($sformatf("%s alone low for %0.3f ns, less than %0d %s periods (%0.3f ns)", name, length_ns,
                             OTHER_CYCLES, other_clock, OTHER_CYCLES * other_period_ns));
    if (length_ns < OWN_CYCLES * own_period_ns)
      check_failed($sformatf("%s alone low for %0.3f ns, less than %0d %s periods (%0.3f ns)", name, length_ns,
                             OWN_CYCLES, own_clock, OWN_CYCLES * own_period_ns));
    if (other_rises < OTHER_CYCLES)
      check_failed($sformatf("%s alone low for %0.3f ns with %0d rising edges of %s, fewer than %0d", name, length_ns,
                             other_rises, other_clock, OTHER_CYCLES));
    if (own_rises < OWN_CYCLES)
      check_failed($sformatf("%s alone low for %0.3f ns with %0d rising edges of %s, fewer than %0d", name, length_ns,
                             own_rises, own_clock, OWN_CYCLES));
  endfunction

  always @(negedge core_rst_n) begin
    core_fall_ns         = $realtime;
    core_rises_at_core   = core_rises;
    fabric_rises_at_core = fabric_rises;
  end

  always @(negedge fabric_rst_n) begin
    fabric_fall_ns         = $realtime;
    core_rises_at_fabric   = core_rises;
    fabric_rises_at_fabric = fabric_rises;
  end

  always @(posedge core_rst_n) begin
    if (fabric_rst_n && fabric_release_ns <= core_fall_ns) begin
      check_reset("core_rst_n", "core_clk", "fabric_clk", core_fall_ns, core_period_ns, fabric_period_ns,
                  core_rises - core_rises_at_core, fabric_rises - fabric_rises_at_core);
    end
    core_release_ns = $realtime;
  end

  always @(posedge fabric_rst_n) begin
    if (core_rst_n && core_release_ns <= fabric_fall_ns) begin
      check_reset("fabric_rst_n", "fabric_clk", "core_clk", fabric_fall_ns, fabric_period_ns, core_period_ns,
                  fabric_rises - fabric_rises_at_fabric, core_rises - core_rises_at_fabric);
    end
    fabric_release_ns = $realtime;
  end

endmodule
