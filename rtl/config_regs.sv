// ============================================================================
// config_regs.sv : frame, stride, window and base-address table
// ============================================================================

module config_regs
  import wf_pkg::*;
#(
  parameter int REF_SLOTS = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             test_mode,

  input  logic             cfg_write,
  input  logic [63:0]      cfg_data,
  output logic             window_settling,

  output logic [6:0]       frame_w_mb,
  output logic [6:0]       frame_h_mb,
  output logic [15:0]      stride,
  output logic [1:0][3:0]  window_slot,
  output logic [1:0][31:0] window_luma_base,
  output logic [1:0][31:0] window_chroma_base,

  input  logic [1:0][3:0]  lookup_slot,
  output logic [1:0][31:0] lookup_luma_base,
  output logic [1:0][31:0] lookup_chroma_base
);

  localparam logic [3:0] REG_FRAME       = 4'd0;
  localparam logic [3:0] REG_STRIDE      = 4'd1;
  localparam logic [3:0] REG_WINDOW      = 4'd2;
  localparam logic [3:0] REG_LUMA_BASE   = 4'd3;
  localparam logic [3:0] REG_CHROMA_BASE = 4'd4;

  logic [3:0] register_select;
  logic [3:0] table_slot;

  assign register_select = cfg_data[62:59];
  assign table_slot      = cfg_data[35:32];

  // ==========================================================================
  // Frame, stride and window
  // ==========================================================================

  // Stride and bases are multiples of 32, so their low five bits are not
  // stored. Every clock gate here is open during reset as well, so that the
  // reset values also load at clock edges, as in a simulation in which the
  // reset never falls.
  logic [10:0] stride_high;
  logic        frame_clk;
  logic        stride_clk;
  logic        window_clk;

  clock_gate u_frame_gate (
    .clk     (clk),
    .enable  (cfg_write && register_select == REG_FRAME || !rst_n),
    .scan_en (scan_en),
    .gclk    (frame_clk)
  );

  clock_gate u_stride_gate (
    .clk     (clk),
    .enable  (cfg_write && register_select == REG_STRIDE || !rst_n),
    .scan_en (scan_en),
    .gclk    (stride_clk)
  );

  clock_gate u_window_gate (
    .clk     (clk),
    .enable  (cfg_write && register_select == REG_WINDOW || !rst_n),
    .scan_en (scan_en),
    .gclk    (window_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_w_mb <= 7'd120;
      frame_h_mb <= 7'd68;
    end else begin
      frame_w_mb <= cfg_data[6:0];
      frame_h_mb <= cfg_data[14:8];
    end
  end

  always_ff @(posedge stride_clk or negedge rst_n) begin
    if (!rst_n) begin
      stride_high <= 11'd60;
    end else begin
      stride_high <= cfg_data[15:5];
    end
  end

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_slot <= '0;
    end else begin
      window_slot[0] <= cfg_data[3:0];
      window_slot[1] <= cfg_data[7:4];
    end
  end

  assign stride = {stride_high, 5'd0};

  // ==========================================================================
  // Base-address table
  // ==========================================================================

  logic [REF_SLOTS-1:0][26:0] luma_base;
  logic [REF_SLOTS-1:0][26:0] chroma_base;

  for (genvar slot = 0; slot < REF_SLOTS; slot++) begin : g_slot
    logic        luma_enable;
    logic        chroma_enable;
    logic        luma_clk;
    logic        chroma_clk;
    logic [26:0] luma_entry;
    logic [26:0] chroma_entry;

    assign luma_enable   = cfg_write && register_select == REG_LUMA_BASE   && table_slot == 4'(slot) || !rst_n;
    assign chroma_enable = cfg_write && register_select == REG_CHROMA_BASE && table_slot == 4'(slot) || !rst_n;

    clock_gate u_luma_gate (
      .clk     (clk),
      .enable  (luma_enable),
      .scan_en (scan_en),
      .gclk    (luma_clk)
    );

    clock_gate u_chroma_gate (
      .clk     (clk),
      .enable  (chroma_enable),
      .scan_en (scan_en),
      .gclk    (chroma_clk)
    );

    always_ff @(posedge luma_clk or negedge rst_n) begin
      if (!rst_n) begin
        luma_entry <= '0;
      end else begin
        luma_entry <= cfg_data[31:5];
      end
    end

    always_ff @(posedge chroma_clk or negedge rst_n) begin
      if (!rst_n) begin
        chroma_entry <= '0;
      end else begin
        chroma_entry <= cfg_data[31:5];
      end
    end

    assign luma_base[slot]   = luma_entry;
    assign chroma_base[slot] = chroma_entry;
  end

  // ==========================================================================
  // Lookup
  // ==========================================================================

  // A read is an AND-OR over the decoded slot, so that it is defined for
  // every slot value even where REF_SLOTS is below 16.
  function automatic logic [26:0] table_read(
    input logic [REF_SLOTS-1:0][26:0] entries,
    input logic [3:0]                 slot
  );
    logic [26:0] value;
    value = '0;
    for (int k = 0; k < REF_SLOTS; k++) begin
      value = value | (entries[k] & {27{slot == 4'(k)}});
    end
    return value;
  endfunction

  for (genvar list = 0; list < 2; list++) begin : g_lookup
    assign lookup_luma_base[list]   = {table_read(luma_base, lookup_slot[list]), 5'd0};
    assign lookup_chroma_base[list] = {table_read(chroma_base, lookup_slot[list]), 5'd0};
  end

  // ==========================================================================
  // Window bases
  // ==========================================================================

  // The bases of each list's window slot are copied from the table, list 0
  // and then list 1, in the two cycles after a window packet or a base
  // packet for a window slot, so the table is read at one point only. The
  // lookahead sends no partition while the copies settle. A packet written
  // during a copy starts the copies again.
  logic [1:0]  refresh;
  logic        refresh_start;
  logic        refresh_list;
  logic [3:0]  refresh_slot;
  logic [53:0] refresh_bases;

  assign refresh_start = cfg_write
                      && (register_select == REG_WINDOW
                          || (register_select == REG_LUMA_BASE || register_select == REG_CHROMA_BASE)
                             && (table_slot == window_slot[0] || table_slot == window_slot[1]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refresh <= '0;
    end else begin
      refresh[0] <= refresh_start;
      refresh[1] <= refresh[0];
    end
  end

  assign window_settling = |refresh;
  assign refresh_list    = refresh[1];
  assign refresh_slot    = window_slot[refresh_list];
  assign refresh_bases   = {table_read(chroma_base, refresh_slot), table_read(luma_base, refresh_slot)};

  for (genvar list = 0; list < 2; list++) begin : g_window
    logic        copy_clk;
    logic [53:0] copy;

    clock_gate u_copy_gate (
      .clk     (clk),
      .enable  (refresh[list] || !rst_n),
      .scan_en (scan_en),
      .gclk    (copy_clk)
    );

    always_ff @(posedge copy_clk or negedge rst_n) begin
      if (!rst_n) begin
        copy <= '0;
      end else begin
        copy <= refresh_bases;
      end
    end

    assign window_luma_base[list]   = {copy[26:0], 5'd0};
    assign window_chroma_base[list] = {copy[53:27], 5'd0};
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_table_size : assert property (@(posedge clk)
    REF_SLOTS >= 8 && REF_SLOTS <= 16);

  // Slots arrive already reduced modulo REF_SLOTS
  a_window_slot_range : assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    5'(window_slot[0]) < 5'(REF_SLOTS) && 5'(window_slot[1]) < 5'(REF_SLOTS));

  a_window_copies : assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    !window_settling |-> window_luma_base[0]   == {table_read(luma_base, window_slot[0]), 5'd0}
                      && window_chroma_base[0] == {table_read(chroma_base, window_slot[0]), 5'd0}
                      && window_luma_base[1]   == {table_read(luma_base, window_slot[1]), 5'd0}
                      && window_chroma_base[1] == {table_read(chroma_base, window_slot[1]), 5'd0});

endmodule
