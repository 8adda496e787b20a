// ============================================================================
// cmd_intake.sv : command skid buffer and word decode
// ============================================================================

module cmd_intake
  import wf_pkg::*;
#(
  parameter int REF_SLOTS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [63:0] cmd_data,

  output logic        word_valid,
  input  logic        word_ready,
  output logic [63:0] word_data
);

  // ==========================================================================
  // Decode
  // ==========================================================================

  function automatic logic [3:0] slot_modulo(input logic [3:0] slot);
    if (REF_SLOTS < 16 && slot >= 4'(REF_SLOTS)) begin
      return slot - 4'(REF_SLOTS);
    end
    return slot;
  endfunction

  function automatic logic [1:0] size_code(input logic [1:0] code);
    return (code == 2'd3) ? 2'd2 : code;
  endfunction

  logic [63:0] decoded;
  logic [3:0]  config_register;

  assign config_register = cmd_data[62:59];

  // Partition commands get their slot reduced, shape codes limited, opposite
  // cleared on frame partitions and the reserved field cleared. Packets get
  // every slot field reduced.
  always_comb begin
    decoded = cmd_data;
    if (!cmd_data[63]) begin
      decoded[60:57] = slot_modulo(cmd_data[60:57]);
      decoded[36:35] = size_code(cmd_data[36:35]);
      decoded[34:33] = size_code(cmd_data[34:33]);
      decoded[32]    = cmd_data[32] & cmd_data[56];
      decoded[31:26] = '0;
    end else begin
      case (config_register)
        4'd2: begin
          decoded[3:0] = slot_modulo(cmd_data[3:0]);
          decoded[7:4] = slot_modulo(cmd_data[7:4]);
        end
        4'd3,
        4'd4: begin
          decoded[35:32] = slot_modulo(cmd_data[35:32]);
        end
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  logic        main_valid;
  logic [63:0] main_word;
  logic        skid_valid;
  logic [63:0] skid_word;
  logic        ready_q;
  logic        take;
  logic        main_free;
  logic        skid_valid_next;
  logic [63:0] next_word;

  assign take      = cmd_valid & ready_q;
  assign main_free = ~main_valid | word_ready;

  always_comb begin
    skid_valid_next = skid_valid;
    if (main_free) begin
      skid_valid_next = 1'b0;
    end else if (take) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid | take;
      end
      skid_valid <= skid_valid_next;
      ready_q    <= ~skid_valid_next;
    end
  end

  // A word is taken only while the skid register is empty, when the main
  // register's input is the decoded word, so both share that input.
  assign next_word = skid_valid ? skid_word : decoded;

  gated_register #(
    .WIDTH (64)
  ) u_main_word (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (main_free),
    .d       (next_word),
    .q       (main_word)
  );

  gated_register #(
    .WIDTH (64)
  ) u_skid_word (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (~main_free & take),
    .d       (next_word),
    .q       (skid_word)
  );

  assign cmd_ready  = ready_q;
  assign word_valid = main_valid;
  assign word_data  = main_word;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // A word is taken only while the skid register is free
  a_take_with_room : assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    take |-> !skid_valid);

  a_word_held : assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    word_valid && !word_ready |=> word_valid && $stable(word_data));

endmodule
