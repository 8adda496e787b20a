// ============================================================================
// write_buffer.sv : loader beats waiting for a bank write port
// ============================================================================

module write_buffer #(
  parameter int DEPTH = 2,
  parameter int WIDTH = 73
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             test_mode,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,
  output logic             empty,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  localparam int POINTER = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [WIDTH-1:0]   entry [DEPTH];
  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [POINTER:0]   count;

  assign full       = (count == (POINTER+1)'(DEPTH));
  assign empty      = (count == '0);
  assign head_valid = ~empty;
  assign head_data  = entry[read_pointer];

  // Storage
  // Every entry of the loader shares its beat bus, which moves with each beat
  // of the list. An entry sees the bus only in the cycle it loads, so the bus
  // does not toggle the master latches of entries that stay shut.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic load;

    assign load = push & (write_pointer == POINTER'(i));

    gated_register #(
      .WIDTH (WIDTH)
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (load),
      .d       (push_data & {WIDTH{load}}),
      .q       (entry[i])
    );
  end

  // Pointers
  logic pointer_clock;

  clock_gate u_pointer_gate (
    .clk     (clk),
    .enable  (push | pop),
    .scan_en (scan_en),
    .gclk    (pointer_clock)
  );

  always_ff @(posedge pointer_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER+1)'(push) - (POINTER+1)'(pop);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode) push |-> !full);
  assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode) pop |-> head_valid);

endmodule
