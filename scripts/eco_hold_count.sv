// ============================================================================
// eco_hold_count.sv : read holds of the ECO revision, counted
// ============================================================================

module eco_hold_list #(
  parameter int LIST = 0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       read_hold,
  input  logic       read_ready,
  input  logic [2:0] read_en,
  input  logic [2:0] bank_we
);

  int         holds;
  int         reads_delayed;
  int         freed_beats;
  int         freed_beats_after_read;
  int         freed_idle;
  logic       freed;
  logic [2:0] held_read_en;

  always @(posedge clk) begin
    if (rst_n) begin
      if (read_hold) begin
        holds++;
        if (read_ready) begin
          reads_delayed++;
        end
      end
      if (freed) begin
        freed_beats            += $countones(bank_we);
        freed_beats_after_read += $countones(bank_we & held_read_en);
        if (bank_we == '0) begin
          freed_idle++;
        end
      end
    end
    freed        <= rst_n & read_hold;
    held_read_en <= read_en;
  end

  final begin
    $display("HOLDS list %0d: %0d holds, %0d reads delayed, %0d beats written in the freed cycles, %0d of them on a bank read in the hold cycle, %0d freed cycles without a write",
             LIST, holds, reads_delayed, freed_beats, freed_beats_after_read, freed_idle);
  end

endmodule

module eco_hold_count;

  // Read engine ready to register a read, the hold aside
  `define READ_READY(engine) \
    (engine.head_valid & engine.head_loaded \
     & ~(engine.first_read & (engine.rows_in_flight >= engine.ROW_DEPTH)))

  eco_hold_list #(
    .LIST (0)
  ) u_list0 (
    .clk        (window_fetch_tb.dut.u_advance_l0.clk),
    .rst_n      (window_fetch_tb.dut.u_advance_l0.rst_n),
    .read_hold  (window_fetch_tb.dut.u_advance_l0.read_hold),
    .read_ready (`READ_READY(window_fetch_tb.dut.u_read_align_l0)),
    .read_en    (window_fetch_tb.dut.u_advance_l0.read_en),
    .bank_we    (window_fetch_tb.dut.u_advance_l0.bank_we)
  );

  eco_hold_list #(
    .LIST (1)
  ) u_list1 (
    .clk        (window_fetch_tb.dut.u_advance_l1.clk),
    .rst_n      (window_fetch_tb.dut.u_advance_l1.rst_n),
    .read_hold  (window_fetch_tb.dut.u_advance_l1.read_hold),
    .read_ready (`READ_READY(window_fetch_tb.dut.u_read_align_l1)),
    .read_en    (window_fetch_tb.dut.u_advance_l1.read_en),
    .bank_we    (window_fetch_tb.dut.u_advance_l1.bank_we)
  );

  `undef READ_READY

endmodule

bind window_fetch_tb eco_hold_count u_hold_count ();
