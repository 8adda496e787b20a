// ============================================================================
// flag_stability.sv : burst error flags stable around every core read
// ============================================================================

// The core reads the error flags without a synchronizer. A flag must change
// before the core edge two edges ahead of the one that samples it, once its
// burst's count has passed both stages, and not again in the sampling cycle.
module flag_stability
  import window_fetch_tb_pkg::*;
(
  input logic             core_clk,
  input logic             cross_rst_n,
  input logic             read_enable,
  input logic [1:0]       read_ring,
  input logic [4:0]       read_index,
  input logic [2:0][31:0] burst_error
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RINGS = 3;
  localparam int FLAGS = 32;

  realtime          changed_ns [RINGS][FLAGS];
  realtime          sampled_ns [RINGS][FLAGS];
  realtime          edge_ns    [3] = '{-1.0e9, -1.0e9, -1.0e9};
  logic [2:0][31:0] flags_seen;
  longint           reads_checked  = 0;
  realtime          least_before   = 1.0e9;
  realtime          least_after    = 1.0e9;

  initial begin
    foreach (changed_ns[r, i]) begin
      changed_ns[r][i] = -1.0e9;
      sampled_ns[r][i] = -1.0e9;
    end
  end

  // Changes, taken once per time step
  always @(burst_error) begin
    for (int r = 0; r < RINGS; r++) begin
      for (int i = 0; i < FLAGS; i++) begin
        if (burst_error[r][i] !== flags_seen[r][i]) begin
          if (sampled_ns[r][i] > 0.0 && sampled_ns[r][i] >= edge_ns[0])
            check_failed($sformatf("error flag %0d of ring %0d changed in the core cycle of its read at %0.3f ns",
                                   i, r, sampled_ns[r][i]));
          if (sampled_ns[r][i] > 0.0 && $realtime - sampled_ns[r][i] < least_after)
            least_after = $realtime - sampled_ns[r][i];
          changed_ns[r][i] = $realtime;
        end
      end
    end
    flags_seen = burst_error;
  end

  // Reads, with the values from before the edge
  always @(posedge core_clk) begin
    if (cross_rst_n && read_enable && read_ring < 2'(RINGS)) begin
      if (changed_ns[read_ring][read_index] >= edge_ns[1])
        check_failed($sformatf("error flag %0d of ring %0d read at %0.3f ns, changed at %0.3f ns, after the core edge at %0.3f ns",
                               read_index, read_ring, $realtime, changed_ns[read_ring][read_index], edge_ns[1]));
      if (changed_ns[read_ring][read_index] > 0.0 && $realtime - changed_ns[read_ring][read_index] < least_before)
        least_before = $realtime - changed_ns[read_ring][read_index];
      sampled_ns[read_ring][read_index] = $realtime;
      reads_checked++;
    end
    edge_ns = '{$realtime, edge_ns[0], edge_ns[1]};
  end

  final begin
    if (least_after < 1.0e9)
      $display("INFO flag stability: %0d reads checked, least %0.3f ns from a change to its read, least %0.3f ns from a read to the next change",
               reads_checked, least_before, least_after);
    else
      $display("INFO flag stability: %0d reads checked, least %0.3f ns from a change to its read, no change after a read",
               reads_checked, least_before);
  end

endmodule

bind return_buffer flag_stability u_flag_stability (
  .core_clk    (core_clk),
  .cross_rst_n (core_cross_rst_n),
  .read_enable (read_enable),
  .read_ring   (read_ring),
  .read_index  (read_bursts_q[read_ring] & 5'(ERROR_FLAGS[read_ring] - 1)),
  .burst_error (burst_error)
);
