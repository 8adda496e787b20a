diff --git a/tb/window_fetch_tb.sv b/tb/window_fetch_tb.sv
--- a/tb/window_fetch_tb.sv
+++ b/tb/window_fetch_tb.sv
@@ -2786,6 +2786,687 @@
   endtask
 
   // ==========================================================================
+  // Lag registers of the ECO revision
+  // ==========================================================================
+
+  // The registers of the lag and the bank ports' signals around them are read
+  // by hierarchical reference only with OBSERVE_LAG defined. The same runs
+  // also run on netlists and, for the pacing comparison, on the base RTL,
+  // neither of which has these names.
+`ifdef OBSERVE_LAG
+  localparam bit LAG_VIEW = 1'b1;
+`else
+  localparam bit LAG_VIEW = 1'b0;
+`endif
+
+  logic       view_window_valid [2];
+  logic [6:0] view_demand       [2];
+  logic [6:0] view_loaded_pair  [2];
+  logic [1:0] view_lag_phase    [2];
+  logic       view_read_hold    [2];
+  logic [6:0] view_oldest_pair  [2];
+  logic [6:0] view_bank_pair    [2][3];
+  logic [2:0] view_read_en      [2];
+  logic [2:0] view_write_valid  [2];
+  logic [2:0] view_write_grant  [2];
+
+`ifdef OBSERVE_LAG
+  assign view_window_valid[0] = dut.u_advance_l0.window_valid;
+  assign view_demand[0]       = dut.u_advance_l0.demand;
+  assign view_loaded_pair[0]  = dut.u_advance_l0.loaded_pair;
+  assign view_lag_phase[0]    = dut.u_advance_l0.lag_phase;
+  assign view_read_hold[0]    = dut.u_advance_l0.read_hold;
+  assign view_oldest_pair[0]  = dut.u_advance_l0.oldest_pair;
+  assign view_bank_pair[0][0] = dut.u_advance_l0.bank_pair[0];
+  assign view_bank_pair[0][1] = dut.u_advance_l0.bank_pair[1];
+  assign view_bank_pair[0][2] = dut.u_advance_l0.bank_pair[2];
+  assign view_read_en[0]      = dut.u_advance_l0.read_en;
+  assign view_write_valid[0]  = dut.u_advance_l0.write_valid;
+  assign view_write_grant[0]  = dut.u_advance_l0.write_grant;
+  assign view_window_valid[1] = dut.u_advance_l1.window_valid;
+  assign view_demand[1]       = dut.u_advance_l1.demand;
+  assign view_loaded_pair[1]  = dut.u_advance_l1.loaded_pair;
+  assign view_lag_phase[1]    = dut.u_advance_l1.lag_phase;
+  assign view_read_hold[1]    = dut.u_advance_l1.read_hold;
+  assign view_oldest_pair[1]  = dut.u_advance_l1.oldest_pair;
+  assign view_bank_pair[1][0] = dut.u_advance_l1.bank_pair[0];
+  assign view_bank_pair[1][1] = dut.u_advance_l1.bank_pair[1];
+  assign view_bank_pair[1][2] = dut.u_advance_l1.bank_pair[2];
+  assign view_read_en[1]      = dut.u_advance_l1.read_en;
+  assign view_write_valid[1]  = dut.u_advance_l1.write_valid;
+  assign view_write_grant[1]  = dut.u_advance_l1.write_grant;
+`else
+  assign view_window_valid = '{1'b0, 1'b0};
+  assign view_demand       = '{7'd0, 7'd0};
+  assign view_loaded_pair  = '{7'd0, 7'd0};
+  assign view_lag_phase    = '{2'd0, 2'd0};
+  assign view_read_hold    = '{1'b0, 1'b0};
+  assign view_oldest_pair  = '{7'd0, 7'd0};
+  assign view_bank_pair    = '{'{7'd0, 7'd0, 7'd0}, '{7'd0, 7'd0, 7'd0}};
+  assign view_read_en      = '{3'd0, 3'd0};
+  assign view_write_valid  = '{3'd0, 3'd0};
+  assign view_write_grant  = '{3'd0, 3'd0};
+`endif
+
+  // ==========================================================================
+  // Lag observer
+  // ==========================================================================
+
+  localparam int LAG_LOG_CYCLES = 64;
+
+  typedef struct {
+    longint cycle;
+    int     columns_before;
+    int     columns;
+    int     first_hold;
+    int     hold_columns;
+    int     phases_passed;
+  } lag_start_t;
+
+  // Last sample of each list, taken at the falling edge of core_clk
+  bit         last_lag         [2] = '{1'b0, 1'b0};
+  logic [1:0] last_phase       [2] = '{2'd0, 2'd0};
+  bit         last_valid       [2] = '{1'b0, 1'b0};
+  int         last_columns     [2] = '{0, 0};
+  bit         last_waiting     [2] = '{1'b0, 1'b0};
+  bit         last_hold        [2] = '{1'b0, 1'b0};
+  int         lag_run          [2] = '{-1, -1};
+  int         since_hold       [2] = '{4, 4};
+  bit         core_reset_seen  = 1'b0;
+
+  // Run statistics and event logs
+  longint     lag_cycles       [2] = '{0, 0};
+  longint     hold_cycles      [2] = '{0, 0};
+  longint     short_cycles     [2] = '{0, 0};
+  longint     fabric_lag       [2] = '{0, 0};
+  longint     total_lag        [2] = '{0, 0};
+  longint     total_holds      [2] = '{0, 0};
+  bit         holds_banned     = 1'b0;
+  lag_start_t lag_starts       [2][$];
+  int         flush_phases     [$];
+  logic [1:0] phase_log        [2][LAG_LOG_CYCLES];
+  bit         lag_log          [2][LAG_LOG_CYCLES];
+  bit         hold_log         [2][LAG_LOG_CYCLES];
+
+  function automatic int lag_columns(int list);
+    return int'(view_demand[list]) - 2 * int'(view_loaded_pair[list]) + 1;
+  endfunction
+
+  function automatic bit lag_now(int list);
+    return view_window_valid[list] && lag_columns(list) >= 2;
+  endfunction
+
+  // Banks whose write buffer holds a beat of a pair inside the window, that
+  // is, whose pair counter is not the pair beyond the window
+  function automatic logic [2:0] beats_in_window(int list);
+    logic [2:0] kept;
+    for (int bank = 0; bank < 3; bank++)
+      kept[bank] = view_bank_pair[list][bank] != 7'(view_oldest_pair[list] + 7'd4);
+    return view_write_valid[list] & kept;
+  endfunction
+
+  // The phase counter follows the lag condition of the cycle before, and the
+  // hold follows the lag, the phase and a read keeping an in-window beat of
+  // its own bank waiting in the cycle before. A configuration packet shows
+  // as window_valid falling outside a core reset, since nothing else clears
+  // it, and ends the lag one cycle later with no term of its own.
+  function automatic void observe_lag(int list);
+    bit         lag;
+    bit         flushed;
+    bit         waiting;
+    bit         hold_due;
+    logic [1:0] expected;
+    logic [2:0] left_waiting;
+    int         slot;
+
+    lag      = lag_now(list);
+    flushed  = last_valid[list] && !view_window_valid[list] && !core_reset_seen;
+    waiting  = |(beats_in_window(list) & view_read_en[list]);
+    expected = last_lag[list] ? last_phase[list] + 2'd1 : 2'd0;
+    hold_due = last_lag[list] && last_phase[list] == 2'd2 && last_waiting[list];
+    slot     = int'(core_edges % LAG_LOG_CYCLES);
+
+    if (!core_rst_n || core_reset_seen) begin
+      if (view_lag_phase[list] !== 2'd0 || view_read_hold[list] !== 1'b0)
+        check_failed($sformatf("list %0d: lag_phase %0d, read_hold %0b in a core reset", list,
+                               view_lag_phase[list], view_read_hold[list]));
+    end else begin
+      if (view_lag_phase[list] !== expected)
+        check_failed($sformatf("list %0d: lag_phase %0d, expected %0d (lag %0b and phase %0d the cycle before)",
+                               list, view_lag_phase[list], expected, last_lag[list], last_phase[list]));
+      if (view_read_hold[list] !== hold_due)
+        check_failed($sformatf("list %0d: read_hold %0b, expected %0b (lag %0b, phase %0d and a read keeping an in-window beat waiting %0b the cycle before)",
+                               list, view_read_hold[list], hold_due, last_lag[list], last_phase[list],
+                               last_waiting[list]));
+      if (view_read_hold[list] === 1'b1) begin
+        if (since_hold[list] < 4)
+          check_failed($sformatf("list %0d: holds %0d cycles apart", list, since_hold[list]));
+        if (holds_banned)
+          check_failed($sformatf("list %0d: read held with the lag at %0d columns", list, lag_columns(list)));
+        if (flushed)
+          check_failed($sformatf("list %0d: read held as a configuration packet is applied", list));
+      end
+
+      // The cycle after a hold has no read, and every in-window beat is written
+      left_waiting = beats_in_window(list) & ~view_write_grant[list];
+      if (last_hold[list] && view_read_en[list] !== 3'b000)
+        check_failed($sformatf("list %0d: read_en %03b in the cycle after a hold", list, view_read_en[list]));
+      if (last_hold[list] && left_waiting !== 3'b000)
+        check_failed($sformatf("list %0d: in-window beats left waiting on banks %03b in the cycle after a hold",
+                               list, left_waiting));
+    end
+
+    if (flushed)
+      flush_phases.push_back(last_lag[list] ? int'(last_phase[list]) : -1);
+
+    if (lag_run[list] >= 0 && last_phase[list] == 2'd2 && lag_starts[list].size() > 0
+        && lag_starts[list][$].first_hold < 0) begin
+      if (view_read_hold[list] === 1'b1) begin
+        lag_starts[list][$].first_hold   = lag_run[list] + 1;
+        lag_starts[list][$].hold_columns = last_columns[list];
+      end else begin
+        lag_starts[list][$].phases_passed++;
+      end
+    end
+
+    if (view_read_hold[list] === 1'b1) begin
+      hold_cycles[list]++;
+      total_holds[list]++;
+      since_hold[list] = 1;
+    end else if (since_hold[list] < 4) begin
+      since_hold[list]++;
+    end
+
+    if (lag && !last_lag[list]) begin
+      lag_run[list] = 0;
+      lag_starts[list].push_back('{cycle: core_cycle, columns_before: last_valid[list] ? last_columns[list] : 0,
+                                   columns: lag_columns(list), first_hold: -1, hold_columns: -1,
+                                   phases_passed: 0});
+    end else if (lag) begin
+      lag_run[list]++;
+    end else begin
+      lag_run[list] = -1;
+    end
+
+    if (lag) begin
+      lag_cycles[list]++;
+      total_lag[list]++;
+      if (!fabric_rst_n)
+        fabric_lag[list]++;
+    end
+    if (view_window_valid[list] && lag_columns(list) == 1)
+      short_cycles[list]++;
+
+    phase_log[list][slot] = view_lag_phase[list];
+    lag_log[list][slot]   = lag;
+    hold_log[list][slot]  = view_read_hold[list];
+    last_lag[list]        = lag;
+    last_phase[list]      = view_lag_phase[list];
+    last_valid[list]      = view_window_valid[list];
+    last_columns[list]    = lag_columns(list);
+    last_waiting[list]    = waiting;
+    last_hold[list]       = view_read_hold[list] === 1'b1;
+  endfunction
+
+  always @(negedge core_rst_n)
+    core_reset_seen = 1'b1;
+
+  always @(negedge core_clk)
+    if (LAG_VIEW) begin
+      for (int list = 0; list < 2; list++)
+        observe_lag(list);
+      core_reset_seen = !core_rst_n;
+    end
+
+  function automatic void clear_lag_log();
+    for (int list = 0; list < 2; list++) begin
+      lag_cycles[list]   = 0;
+      hold_cycles[list]  = 0;
+      short_cycles[list] = 0;
+      fabric_lag[list]   = 0;
+      lag_starts[list].delete();
+    end
+    flush_phases.delete();
+    holds_banned = 1'b0;
+  endfunction
+
+  function automatic void report_lag(string label);
+    if (LAG_VIEW)
+      $display("INFO %s: lag on %0d and %0d cycles, read held in %0d and %0d, lag of one column in %0d and %0d (lists 0 and 1)",
+               label, lag_cycles[0], lag_cycles[1], hold_cycles[0], hold_cycles[1], short_cycles[0], short_cycles[1]);
+    else
+      $display("INFO %s: lag registers not observed, results judged at the ports only", label);
+  endfunction
+
+  final
+    if (LAG_VIEW)
+      $display("INFO lag over the whole simulation: %0d and %0d cycles, read held in %0d and %0d (lists 0 and 1)",
+               total_lag[0], total_lag[1], total_holds[0], total_holds[1]);
+
+  // Waits for the phase counter of a list to show a phase in a cycle of an
+  // unbroken lag, or a fixed number of cycles where it cannot be seen
+  task automatic wait_lag_phase(int list, int phase, int fixed_cycles, output bit reached);
+    reached = 1'b0;
+    if (!LAG_VIEW) begin
+      core_cycles(fixed_cycles);
+      return;
+    end
+    for (int wait_cycles = 0; wait_cycles < 4000 && !reached; wait_cycles++) begin
+      @(negedge core_clk);
+      #0.1;
+      reached = lag_now(list) && int'(view_lag_phase[list]) == phase;
+    end
+  endtask
+
+  // ==========================================================================
+  // High-motion traffic
+  // ==========================================================================
+
+  int motion_mb = 0;
+
+  function automatic void send_motion_macroblock(int mb_x, int mb_y);
+    int mode;
+    mode = stimulus_random.range(0, 4);
+    for (int i = 0; i < partition_count(mode); i++)
+      send_partition(motion_partition(mode, i, mb_x, mb_y));
+  endfunction
+
+  // Keeps about 48 words of high-motion B macroblocks queued along rows 30
+  // to 39, from macroblock 4 of each row
+  function automatic void keep_motion_traffic();
+    while (command_words.size() < 48) begin
+      send_motion_macroblock(4 + motion_mb % 112, 30 + (motion_mb / 112) % 10);
+      motion_mb++;
+    end
+  endfunction
+
+  // ==========================================================================
+  // Run: lag at and one column short of the threshold
+  // ==========================================================================
+
+  // Bi-predicted 16x16 partitions at one macroblock whose columns lie
+  // between first_column and first_column + 5. Their rows keep both lists'
+  // luma banks reading in almost every cycle, so the loader's beats wait in
+  // the write buffers.
+  function automatic void send_column_reads(int mb_x, int mb_y, int first_column, int count);
+    partition_t part;
+    int         left_px0;
+    int         left_px1;
+
+    for (int n = 0; n < count; n++) begin
+      left_px0 = 16 * first_column + stimulus_random.range(0, 16 * 6 - 21);
+      left_px1 = 16 * first_column + stimulus_random.range(0, 16 * 6 - 21);
+      part     = placed_partition(mb_x, mb_y, 0, 2, left_px0, left_px1);
+      part.bi  = 1'b1;
+      send_partition(part);
+    end
+  endfunction
+
+  function automatic void check_short_lag(string phase, longint short_before [2]);
+    for (int list = 0; list < 2; list++)
+      if (LAG_VIEW && short_cycles[list] - short_before[list] < 300)
+        check_failed($sformatf("%s: list %0d lagged by one column in only %0d cycles", phase, list,
+                               short_cycles[list] - short_before[list]));
+  endfunction
+
+  // Cycles that the lag stays one column short after the reads have left
+  localparam int SHORT_LAG_TAIL = 600;
+
+  task automatic run_eco_lag_threshold();
+    partition_t part;
+    longint     short_before [2];
+    longint     lag_before [2];
+    longint     holds_before [2];
+    int         starts_before [2];
+    bit         found;
+
+    run_limit_ns    = 1.0e6;
+    command_gap_pct = 0;
+    pix_stall_pct   = 0;
+    clear_lag_log();
+
+    power_up();
+    send_standard_config(2048, 0);
+
+    // Both windows start at macroblock 11 of row 36 on pairs 4 to 7, and
+    // load every column up to the demand column 15. The partition that
+    // starts them lies left of the windows and is fetched from DRAM, so
+    // that no read meets the lag of the start and both revisions stay
+    // equal, cycle for cycle, up to the threshold.
+    part    = with_vectors(partition_at(11, 36, 0, 0, 2, 2), -800, 0, -800, 0);
+    part.bi = 1'b1;
+    send_partition(part);
+    wait_drained();
+    wait_loads_done(3000);
+    for (int list = 0; list < 2; list++)
+      if (LAG_VIEW && (!view_window_valid[list] || lag_columns(list) != 0))
+        check_failed($sformatf("list %0d: lag of %0d columns with the window loaded, expected 0", list,
+                               lag_columns(list)));
+
+    // Demand column 16 over pair 8, which is being written: one column short
+    short_before = short_cycles;
+    lag_before   = lag_cycles;
+    holds_before = hold_cycles;
+    holds_banned = 1'b1;
+    send_column_reads(12, 36, 10, 24);
+    wait_drained();
+    core_cycles(SHORT_LAG_TAIL);
+    holds_banned = 1'b0;
+    check_short_lag("one column short", short_before);
+    if (LAG_VIEW && (lag_cycles != lag_before || hold_cycles != holds_before))
+      check_failed("the lag condition held one column short of the threshold");
+    $display("INFO eco_lag_threshold: the lag stays one column short until core cycle %0d", core_cycle);
+
+    // Demand column 18 over pair 9, then 19 while pair 9 is still being
+    // written: the lag reaches two columns with the banks reading. The first
+    // hold waits for a cycle of phase 2 in which a read keeps an in-window
+    // beat of its own bank waiting, so the run asks for a hold at two
+    // columns and not for a given cycle.
+    short_before  = short_cycles;
+    starts_before = '{lag_starts[0].size(), lag_starts[1].size()};
+    send_column_reads(14, 36, 12, 16);
+    send_column_reads(15, 36, 12, 12);
+    wait_drained();
+    check_short_lag("at the threshold", short_before);
+
+    for (int list = 0; list < 2; list++) begin
+      found = 1'b0;
+      for (int n = starts_before[list]; n < lag_starts[list].size(); n++) begin
+        $display("INFO eco_lag_threshold: list %0d lag from core cycle %0d, %0d columns after %0d, first hold in its cycle %0d at %0d columns, after %0d cycles of phase 2 without a hold",
+                 list, lag_starts[list][n].cycle, lag_starts[list][n].columns, lag_starts[list][n].columns_before,
+                 lag_starts[list][n].first_hold, lag_starts[list][n].hold_columns,
+                 lag_starts[list][n].phases_passed);
+        if (n == starts_before[list]) begin
+          found = 1'b1;
+          if (lag_starts[list][n].columns_before != 1 || lag_starts[list][n].columns != 2)
+            check_failed($sformatf("list %0d: lag began at %0d columns after %0d, expected 2 after 1", list,
+                                   lag_starts[list][n].columns, lag_starts[list][n].columns_before));
+          if (lag_starts[list][n].first_hold < 0)
+            check_failed($sformatf("list %0d: no hold in the lag at the threshold", list));
+          else if (lag_starts[list][n].hold_columns != 2)
+            check_failed($sformatf("list %0d: first hold at a lag of %0d columns, expected 2", list,
+                                   lag_starts[list][n].hold_columns));
+        end
+      end
+      if (LAG_VIEW && !found)
+        check_failed($sformatf("threshold not reached: list %0d never lagged by two columns", list));
+    end
+    report_lag("eco_lag_threshold");
+    finish_run();
+  endtask
+
+  // ==========================================================================
+  // Run: each reset alone with the phase counter mid-count
+  // ==========================================================================
+
+  localparam int ECO_CORE_RESETS   = 3;
+  localparam int ECO_FABRIC_RESETS = 2;
+
+  task automatic run_eco_resets();
+    partition_t part;
+    bit         reached;
+    int         list;
+    int         phase;
+    int         mid_count_core;
+    int         mid_count_fabric;
+    longint     lag_in_reset;
+    int         starts_before [2];
+
+    run_limit_ns = 2.0e6;
+    clear_lag_log();
+    motion_mb        = 0;
+    mid_count_core   = 0;
+    mid_count_fabric = 0;
+
+    power_up();
+    send_standard_config(2048, 0);
+
+    // Core resets, each falling 2.1 ns after a core_clk edge with the phase
+    // counter at 1, 2 and 3
+    for (int k = 0; k < ECO_CORE_RESETS; k++) begin
+      list = k % 2;
+      keep_motion_traffic();
+      wait_beats(beats_checked + 40);
+      core_cycles(stimulus_random.range(150, 300));
+      keep_motion_traffic();
+      wait_lag_phase(list, k % 3, 3 + k, reached);
+      starts_before = '{lag_starts[0].size(), lag_starts[1].size()};
+      @(posedge core_clk);
+      #2.1;
+      phase = int'(view_lag_phase[list]);
+      if (LAG_VIEW && lag_now(list) && phase != 0)
+        mid_count_core++;
+      $display("INFO eco_resets: core reset %0d with list %0d at phase %0d, lag %0d columns, %0d beats out",
+               k, list, phase, lag_columns(list), beats_checked);
+      core_reset_now();
+      #0.5;
+      for (int other = 0; other < 2; other++)
+        if (LAG_VIEW && (view_lag_phase[other] !== 2'd0 || view_read_hold[other] !== 1'b0))
+          check_failed($sformatf("list %0d: lag_phase %0d, read_hold %0b as core_rst_n falls", other,
+                                 view_lag_phase[other], view_read_hold[other]));
+
+      // Offered from the first cycle after the reset: a partition that
+      // starts both windows of the reset configuration with a lag, then the
+      // run's configuration and traffic
+      part       = partition_at(40, 30, 0, 0, 2, 2);
+      part.bi    = 1'b1;
+      part.slot0 = 4'd0;
+      part.slot1 = 4'd0;
+      send_partition(part);
+      send_standard_config(2048, 0);
+      keep_motion_traffic();
+      core_cycles(6);
+      release_core_reset();
+      wait_partitions(2, $sformatf("core reset %0d", k));
+      for (int other = 0; other < 2; other++)
+        if (LAG_VIEW && lag_starts[other].size() == starts_before[other])
+          check_failed($sformatf("core reset %0d: list %0d started no lag after the reset", k, other));
+    end
+
+    // Fabric resets, each falling 1.9 ns after a fabric_clk edge with the
+    // phase counter between 1 and 3, held for six fabric_clk periods while
+    // commands and pixel beats go on
+    for (int k = 0; k < ECO_FABRIC_RESETS; k++) begin
+      list = k % 2;
+      keep_motion_traffic();
+      core_cycles(stimulus_random.range(150, 300));
+      keep_motion_traffic();
+      wait_lag_phase(list, 1 + k % 2, 3 + k, reached);
+      lag_in_reset = fabric_lag[list];
+      @(posedge fabric_clk);
+      #1.9;
+      phase = int'(view_lag_phase[list]);
+      if (LAG_VIEW && lag_now(list) && phase != 0)
+        mid_count_fabric++;
+      $display("INFO eco_resets: fabric reset %0d with list %0d at phase %0d, lag %0d columns, %0d bursts outstanding",
+               k, list, phase, lag_columns(list), slave.outstanding());
+      fabric_rst_n = 1'b0;
+      keep_motion_traffic();
+      fabric_cycles(6);
+      release_fabric_reset();
+      if (LAG_VIEW && fabric_lag[list] == lag_in_reset)
+        check_failed($sformatf("fabric reset %0d: list %0d did not lag during the reset", k, list));
+      wait_partitions(2, $sformatf("fabric reset %0d", k));
+      check_reissue($sformatf("eco_resets %0d", k));
+    end
+
+    $display("INFO eco_resets: %0d of %0d core resets and %0d of %0d fabric resets with the counter mid-count",
+             mid_count_core, ECO_CORE_RESETS, mid_count_fabric, ECO_FABRIC_RESETS);
+    if (LAG_VIEW && (mid_count_core < ECO_CORE_RESETS || mid_count_fabric < ECO_FABRIC_RESETS))
+      check_failed("eco_resets not reached: a reset fell with the phase counter at 0 or without a lag");
+    report_lag("eco_resets");
+    drop_owed_traffic();
+    finish_run();
+  endtask
+
+  // ==========================================================================
+  // Run: configuration packets with the phase counter mid-count
+  // ==========================================================================
+
+  localparam int ECO_PACKETS = 2;
+
+  task automatic run_eco_barrier();
+    partition_t part;
+    int         mb_x;
+    int         mid_count;
+    int         lagging;
+
+    run_limit_ns = 2.0e6;
+    clear_lag_log();
+
+    power_up();
+    send_standard_config(2048, 0);
+
+    // Each round ends with a hit three macroblocks further on, which moves
+    // the demand column ahead of the loader just before the packet stops
+    // new line requests. Each packet moves list 0's or list 1's planes, so
+    // that a later partition that read the old window would fail the
+    // scoreboard.
+    mb_x = 4;
+    for (int k = 0; k < ECO_PACKETS; k++) begin
+      for (int n = 0; n < 2 + k % 3; n++) begin
+        send_motion_macroblock(mb_x, 30 + k % 2);
+        mb_x++;
+      end
+      part    = with_vectors(partition_at(mb_x + 2, 30 + k % 2, 0, 0, 2, 2), -192, 0, -192, 0);
+      part.bi = 1'b1;
+      send_partition(part);
+      if (k % 2 == 0)
+        send_bases(WINDOW_SLOT0, luma_base_of(WINDOW_SLOT0, 32 * (k + 1)), chroma_base_of(WINDOW_SLOT0, 32 * (k + 1)));
+      else
+        send_bases(WINDOW_SLOT1, luma_base_of(WINDOW_SLOT1, 32 * (k + 1)), chroma_base_of(WINDOW_SLOT1, 32 * (k + 1)));
+      send_motion_macroblock(mb_x, 30 + k % 2);
+      mb_x += 4;
+      wait_drained();
+      core_cycles(stimulus_random.range(0, 40));
+    end
+
+    mid_count = 0;
+    lagging   = 0;
+    foreach (flush_phases[i]) begin
+      if (LAG_VIEW)
+        $display("INFO eco_barrier: window flush %0d with the phase counter at %0d", i, flush_phases[i]);
+      if (flush_phases[i] >= 0)
+        lagging++;
+      if (flush_phases[i] > 0)
+        mid_count++;
+    end
+    if (LAG_VIEW)
+      $display("INFO eco_barrier: %0d window flushes, %0d with the lag, %0d of them with the counter mid-count",
+               flush_phases.size(), lagging, mid_count);
+    if (LAG_VIEW && mid_count == 0)
+      check_failed("eco_barrier not reached: no packet applied with the phase counter mid-count");
+    report_lag("eco_barrier");
+    finish_run();
+  endtask
+
+  // ==========================================================================
+  // Run: window-hit latency at each phase of the lag
+  // ==========================================================================
+
+  // A hit whose command is taken in a cycle of each phase, so that a hold
+  // falls on each of its stages in turn
+  task automatic probe_lag_latency(partition_t part, int list, int phase, output int landed, output bit held);
+    longint start;
+    int     slot;
+    bit     reached;
+
+    while (command_words.size() > 0 || cmd_valid || expected_beats.size() > 0 || pix_valid)
+      core_cycles(1);
+    wait_lag_phase(list, (phase + 3) % 4, 1 + phase, reached);
+
+    latency_cycles      = -1;
+    latency_arm_pending = 1'b1;
+    send_partition(part);
+    while (latency_arm_pending || latency_armed)
+      core_cycles(1);
+
+    start  = latency_start_edge;
+    slot   = int'((start - 1) % LAG_LOG_CYCLES);
+    landed = lag_log[list][slot] ? int'(phase_log[list][slot]) : -1;
+    held   = 1'b0;
+    for (longint edge_number = start; edge_number < start + latency_cycles; edge_number++)
+      if (hold_log[list][int'(edge_number % LAG_LOG_CYCLES)])
+        held = 1'b1;
+    if (latency_cycles > worst_latency)
+      worst_latency = latency_cycles;
+  endtask
+
+  task automatic run_eco_latency_phases();
+    partition_t part;
+    int         landed;
+    bit         held;
+    int         covered [2][4];
+    int         held_count;
+
+    run_limit_ns    = 1.0e6;
+    command_gap_pct = 0;
+    pix_stall_pct   = 0;
+    clear_lag_log();
+
+    power_up();
+    send_standard_config(2048, 0);
+
+    // Both windows start at macroblock 10 of row 20 and load pairs 4 to 7
+    for (int i = 0; i < 4; i++) begin
+      part    = macroblock_partition(MODE_8X8, i, 10, 20);
+      part.bi = 1'b1;
+      send_partition(part);
+    end
+    wait_drained();
+    wait_loads_done(3000);
+
+    covered     = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}};
+    held_count  = 0;
+    worst_latency = -1;
+    for (int round = 0; round < 2; round++) begin
+      // A hit at macroblock 13 + 2 * round moves the demand column three
+      // columns on, so both loaders lag while the probes run
+      part    = partition_at(13 + 2 * round, 20, 0, 0, 2, 2);
+      part.bi = 1'b1;
+      send_partition(part);
+
+      // Probes on columns 10 to 15, which stay loaded
+      for (int list = 0; list < 2; list++)
+        for (int phase = 0; phase < 4; phase++) begin
+          part      = placed_partition(11 + 2 * round, 20, stimulus_random.range(0, 3), 0,
+                                       16 * (10 + 2 * round) + stimulus_random.range(0, 60),
+                                       16 * (10 + 2 * round) + stimulus_random.range(0, 60));
+          part.list = list == 1;
+          probe_lag_latency(part, list, phase, landed, held);
+          if (LAG_VIEW)
+            $display("INFO eco_latency_phases: list %0d hit taken at phase %0d, %0s, first beat after %0d cycles",
+                     list, landed, held ? "held" : "not held", latency_cycles);
+          else
+            $display("INFO eco_latency_phases: list %0d hit, first beat after %0d cycles", list, latency_cycles);
+          if (landed >= 0)
+            covered[list][landed]++;
+          if (held)
+            held_count++;
+          if (latency_cycles > MAX_HIT_LATENCY)
+            check_failed($sformatf("window-hit latency %0d core cycles with the lag at phase %0d, above %0d",
+                                   latency_cycles, landed, MAX_HIT_LATENCY));
+        end
+      wait_drained();
+      wait_loads_done(2000);
+    end
+
+    $display("FIGURE lag_hit_latency_cycles %0d", worst_latency);
+    if (LAG_VIEW) begin
+      $display("INFO eco_latency_phases: %0d probes met a hold", held_count);
+      for (int list = 0; list < 2; list++)
+        for (int phase = 0; phase < 4; phase++)
+          if (covered[list][phase] == 0)
+            check_failed($sformatf("eco_latency_phases not reached: no list %0d hit taken at phase %0d of a lag",
+                                   list, phase));
+      if (held_count == 0)
+        check_failed("eco_latency_phases not reached: no probe met a hold");
+    end
+    report_lag("eco_latency_phases");
+    finish_run();
+  endtask
+
+  // ==========================================================================
   // Run selection
   // ==========================================================================
 
@@ -2877,6 +3558,10 @@
       "fallback_align":   run_fallback_align();
       "window_hits":      run_window_hits();
       "high_motion":      run_high_motion();
+      "eco_lag_threshold": run_eco_lag_threshold();
+      "eco_resets":       run_eco_resets();
+      "eco_barrier":      run_eco_barrier();
+      "eco_latency_phases": run_eco_latency_phases();
       default:            finish_failed($sformatf("unknown run %s", test_name));
     endcase
   endtask
