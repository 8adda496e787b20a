// ============================================================================
// list_loader.sv : line requests and bank write buffers of one list
// ============================================================================

module list_loader #(
  parameter int LUMA_DEPTH   = 2,
  parameter int CHROMA_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  // Configuration
  input  logic [15:0] stride,
  input  logic [31:0] luma_base,
  input  logic [31:0] chroma_base,
  input  logic        barrier_hold,

  // Window
  input  logic        restart,
  input  logic [10:0] window_row,
  input  logic [6:0]  oldest_pair,
  input  logic        load_allowed,
  output logic        pair_requested,
  output logic        line_idle,
  output logic        list_idle,

  // Requests
  output logic        rq_valid,
  input  logic        rq_ready,
  output logic [31:0] rq_addr,
  output logic [1:0]  rq_len,

  // Beats
  input  logic        bt_valid,
  output logic        bt_ready,
  input  logic [63:0] bt_data,
  input  logic        bt_err,

  // Write buffers
  output logic [2:0]  write_valid,
  output logic [8:0]  write_addr [3],
  output logic [63:0] write_data [3],
  input  logic [2:0]  write_grant,

  // Error flags
  output logic        flag_valid,
  output logic        flag_chroma,
  output logic [5:0]  flag_row,
  output logic [1:0]  flag_slot,
  output logic        flag_error
);

  localparam int LAST_GROUP = 31;

  // ==========================================================================
  // Window start offset
  // ==========================================================================

  // Addresses are kept in 32-byte lines, since bases and stride are
  // multiples of 32. The window's first chroma row offset, wy0 / 2 * stride,
  // is built by shift and add over the eight bits of wy0 / 8 while the
  // window restarts.
  typedef enum logic [1:0] {
    START_IDLE,
    START_MULTIPLY,
    START_ADDRESS,
    START_READY
  } start_state_t;

  start_state_t start_state;
  logic [7:0]   multiplier;
  logic [2:0]   multiply_step;
  logic [10:0]  stride_lines;
  logic [18:0]  product;
  logic [18:0]  product_next;
  logic         product_load;
  logic         address_ready;

  assign stride_lines  = stride[15:5];
  assign address_ready = (start_state == START_READY);
  assign product_load  = restart | (start_state == START_MULTIPLY);
  assign product_next  = restart ? 19'd0 : ({product[17:0], 1'b0} + (multiplier[7] ? 19'(stride_lines) : 19'd0));

  logic multiply_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_state <= START_IDLE;
    end else begin
      case (start_state)
        START_MULTIPLY: begin
          if (multiply_step == 3'd7) begin
            start_state <= START_ADDRESS;
          end
        end
        START_ADDRESS: begin
          start_state <= START_READY;
        end
        default: begin
        end
      endcase
      if (restart) begin
        start_state <= START_MULTIPLY;
      end
    end
  end

  // Multiplier shift, clocked with the product
  clock_gate u_multiply_gate (
    .clk     (clk),
    .enable  (product_load),
    .scan_en (scan_en),
    .gclk    (multiply_clock)
  );

  always_ff @(posedge multiply_clock or negedge rst_n) begin
    if (!rst_n) begin
      multiplier    <= 8'd0;
      multiply_step <= 3'd0;
    end else if (restart) begin
      multiplier    <= window_row[10:3];
      multiply_step <= 3'd0;
    end else begin
      multiplier    <= {multiplier[6:0], 1'b0};
      multiply_step <= multiply_step + 3'd1;
    end
  end

  gated_register #(
    .WIDTH (19)
  ) u_product (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (product_load),
    .d       (product_next),
    .q       (product)
  );

  // ==========================================================================
  // Line requests
  // ==========================================================================

  logic [6:0]  request_pair;
  logic [4:0]  request_group;
  logic [1:0]  request_kind;
  logic        request_take;
  logic        request_last;
  logic        request_chroma;

  logic [21:0] row_offset;
  logic [21:0] row_offset_next;
  logic        row_offset_load;
  logic [22:0] line_offset;
  logic [26:0] line_base;
  logic [26:0] line_next;
  logic [26:0] rq_line;

  // Two luma lines, then one chroma line, so all three banks fill evenly
  assign request_take   = address_ready & ~restart & load_allowed & ~barrier_hold & (~rq_valid | rq_ready);
  assign request_chroma = (request_kind == 2'd2);
  assign request_last   = (request_group == 5'(LAST_GROUP)) & request_chroma;

  assign pair_requested = request_take & request_last;
  assign rq_len         = 2'd3;
  assign rq_addr        = {rq_line, 5'd0};

  // Luma rows 2g and 2g+1 lie at twice the chroma row offset of group g
  assign line_offset = request_chroma ? {1'b0, row_offset}
                                      : ({row_offset, 1'b0} + (request_kind[0] ? 23'(stride_lines) : 23'd0));
  assign line_base   = request_chroma ? chroma_base[31:5] : luma_base[31:5];
  assign line_next   = line_base + 27'(line_offset) + 27'(request_pair);

  assign row_offset_load = (start_state == START_ADDRESS) | (request_take & request_chroma);
  assign row_offset_next = ((start_state == START_ADDRESS) | request_last)
                         ? {1'b0, product, 2'b00}
                         : (row_offset + 22'(stride_lines));

  logic request_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rq_valid <= 1'b0;
    end else if (request_take) begin
      rq_valid <= 1'b1;
    end else if (rq_ready & ~restart & (start_state != START_ADDRESS)) begin
      rq_valid <= 1'b0;
    end
  end

  // Request position
  clock_gate u_position_gate (
    .clk     (clk),
    .enable  (restart | (start_state == START_ADDRESS) | request_take),
    .scan_en (scan_en),
    .gclk    (request_clock)
  );

  always_ff @(posedge request_clock or negedge rst_n) begin
    if (!rst_n) begin
      request_pair  <= 7'd0;
      request_group <= 5'd0;
      request_kind  <= 2'd0;
    end else if (restart) begin
      request_pair  <= oldest_pair;
    end else if (start_state == START_ADDRESS) begin
      request_group <= 5'd0;
      request_kind  <= 2'd0;
    end else begin
      if (request_chroma) begin
        request_kind  <= 2'd0;
        request_group <= request_group + 5'd1;
      end else begin
        request_kind <= request_kind + 2'd1;
      end
      if (request_last) begin
        request_pair <= request_pair + 7'd1;
      end
    end
  end

  gated_register #(
    .WIDTH (22)
  ) u_row_offset (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (row_offset_load),
    .d       (row_offset_next),
    .q       (row_offset)
  );

  gated_register #(
    .WIDTH (27)
  ) u_request (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (request_take),
    .d       (line_next),
    .q       (rq_line)
  );

  // ==========================================================================
  // Beat drain
  // ==========================================================================

  logic [6:0] drain_pair;
  logic [4:0] drain_group;
  logic [1:0] drain_kind;
  logic [1:0] drain_beat;
  logic       drain_chroma;
  logic [1:0] drain_bank;
  logic [8:0] drain_addr;
  logic       drain_take;
  logic       drain_line_end;
  logic       drain_held;
  logic [6:0] overwrite_pair;
  logic       error_sum;
  logic [6:0] outstanding;

  logic [2:0] buffer_full;
  logic [2:0] buffer_empty;
  logic [2:0] buffer_push;

  assign drain_chroma = (drain_kind == 2'd2);
  assign drain_bank   = drain_chroma ? 2'd2 : {1'b0, drain_beat[0]};

  // Beats 0 to 3: column 2p then 2p+1, even and odd bank or chroma halves
  assign drain_addr = drain_chroma
                    ? {drain_group, drain_pair[1:0], drain_beat[1], drain_beat[0]}
                    : {drain_group, drain_kind[0], drain_pair[1:0], drain_beat[1]};

  // The last beat of a line of the pair beyond the window waits until the
  // oldest pair is released, because its error flag goes into the slot that
  // partitions in flight may still read.
  assign drain_held     = (drain_beat == 2'd3) & (drain_pair == overwrite_pair);
  assign overwrite_pair = oldest_pair + 7'd4;
  assign bt_ready       = ~buffer_full[drain_bank] & ~drain_held;
  assign drain_take     = bt_valid & bt_ready;
  assign drain_line_end = drain_take & (drain_beat == 2'd3);

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      buffer_push[b] = drain_take & (drain_bank == 2'(b));
    end
  end

  logic drain_clock;

  clock_gate u_drain_gate (
    .clk     (clk),
    .enable  (restart | drain_take),
    .scan_en (scan_en),
    .gclk    (drain_clock)
  );

  always_ff @(posedge drain_clock or negedge rst_n) begin
    if (!rst_n) begin
      drain_pair  <= 7'd0;
      drain_group <= 5'd0;
      drain_kind  <= 2'd0;
      drain_beat  <= 2'd0;
      error_sum   <= 1'b0;
    end else if (restart) begin
      drain_pair  <= oldest_pair;
      drain_group <= 5'd0;
      drain_kind  <= 2'd0;
      drain_beat  <= 2'd0;
      error_sum   <= 1'b0;
    end else begin
      drain_beat <= drain_beat + 2'd1;
      error_sum  <= drain_line_end ? 1'b0 : (error_sum | bt_err);
      if (drain_line_end) begin
        if (drain_kind == 2'd2) begin
          drain_kind  <= 2'd0;
          drain_group <= drain_group + 5'd1;
          if (drain_group == 5'(LAST_GROUP)) begin
            drain_pair <= drain_pair + 7'd1;
          end
        end else begin
          drain_kind <= drain_kind + 2'd1;
        end
      end
    end
  end

  // Line error flags
  logic flag_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_valid <= 1'b0;
    end else begin
      flag_valid <= drain_line_end;
    end
  end

  clock_gate u_flag_gate (
    .clk     (clk),
    .enable  (drain_line_end),
    .scan_en (scan_en),
    .gclk    (flag_clock)
  );

  always_ff @(posedge flag_clock or negedge rst_n) begin
    if (!rst_n) begin
      flag_chroma <= 1'b0;
      flag_row    <= 6'd0;
      flag_slot   <= 2'd0;
      flag_error  <= 1'b0;
    end else begin
      flag_chroma <= drain_chroma;
      flag_row    <= drain_chroma ? {1'b0, drain_group} : {drain_group, drain_kind[0]};
      flag_slot   <= drain_pair[1:0];
      flag_error  <= error_sum | bt_err;
    end
  end

  // Lines requested and not yet drained
  logic line_request;
  logic outstanding_clock;

  assign line_request = rq_valid & rq_ready;

  clock_gate u_outstanding_gate (
    .clk     (clk),
    .enable  (line_request | drain_line_end),
    .scan_en (scan_en),
    .gclk    (outstanding_clock)
  );

  always_ff @(posedge outstanding_clock or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 7'd0;
    end else begin
      outstanding <= outstanding + 7'(line_request) - 7'(drain_line_end);
    end
  end

  assign line_idle = (outstanding == 7'd0) & ~rq_valid;
  assign list_idle = line_idle & (&buffer_empty);

  // ==========================================================================
  // Write buffers
  // ==========================================================================

  logic [72:0] head [3];

  for (genvar b = 0; b < 3; b++) begin : g_buffer
    write_buffer #(
      .DEPTH (b == 2 ? CHROMA_DEPTH : LUMA_DEPTH),
      .WIDTH (73)
    ) u_buffer (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .push       (buffer_push[b]),
      .push_data  ({drain_addr, bt_data}),
      .full       (buffer_full[b]),
      .empty      (buffer_empty[b]),
      .head_valid (write_valid[b]),
      .head_data  (head[b]),
      .pop        (write_grant[b])
    );

    assign write_addr[b] = head[b][72:64];
    assign write_data[b] = head[b][63:0];
  end

endmodule
