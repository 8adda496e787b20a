// ============================================================================
// pixel_output.sv : command-order merge of window and fallback rows
// ============================================================================

module pixel_output
  import wf_pkg::*;
#(
  parameter int ORDER_DEPTH = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              test_mode,

  input  logic              order_valid,
  output logic              order_ready,
  input  order_t            order,

  input  logic [1:0]        row_valid,
  output logic [1:0]        row_ready,
  input  logic [1:0][127:0] row_data,
  input  logic [1:0]        row_err,
  input  beat_tag_t [1:0]   row_tag,

  input  logic              fb_valid,
  output logic              fb_ready,
  input  logic [255:0]      fb_data,
  input  logic [1:0]        fb_err,
  input  beat_tag_t         fb_tag,

  output logic              pix_valid,
  input  logic              pix_ready,
  output logic [255:0]      pix_data,
  output logic [19:0]       pix_tag,

  output logic              part_done
);

  localparam int POINTER_BITS = $clog2(ORDER_DEPTH);

  // ==========================================================================
  // Order queue
  // ==========================================================================

  // Partitions leave in the order of their indices, so the head's index is
  // counted here and only the source and lists are queued. The head entry
  // is kept in a register of its own, so that the ready outputs start from
  // registers only.
  typedef struct packed {
    logic       fallback;
    logic [1:0] lists;
  } source_t;

  source_t                 order_entry [ORDER_DEPTH];
  logic [POINTER_BITS-1:0] order_write;
  logic [POINTER_BITS-1:0] order_read;
  logic [POINTER_BITS:0]   order_count;
  logic [7:0]              head_index;
  logic                    order_take;
  logic                    order_pop;
  source_t                 head;
  logic                    head_valid;
  logic [POINTER_BITS-1:0] next_read;

  assign order_ready = (order_count != (POINTER_BITS+1)'(ORDER_DEPTH));
  assign order_take  = order_valid & order_ready;
  assign head_valid  = (order_count != '0);
  assign next_read   = order_pop ? order_read + 1'b1 : order_read;

  for (genvar slot = 0; slot < ORDER_DEPTH; slot++) begin : g_order
    gated_register #(
      .WIDTH ($bits(source_t))
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (order_take && order_write == POINTER_BITS'(slot)),
      .d       ({order.fallback, order.lists}),
      .q       (order_entry[slot])
    );
  end

  // Head and queue pointers
  logic order_clock;

  clock_gate u_order_gate (
    .clk     (clk),
    .enable  (order_take | order_pop),
    .scan_en (scan_en),
    .gclk    (order_clock)
  );

  always_ff @(posedge order_clock) begin
    if (order_take && order_write == next_read) begin
      head <= {order.fallback, order.lists};
    end else begin
      head <= order_entry[next_read];
    end
  end

  always_ff @(posedge order_clock or negedge rst_n) begin
    if (!rst_n) begin
      order_write <= '0;
      order_read  <= '0;
      order_count <= '0;
      head_index  <= '0;
    end else begin
      if (order_take) begin
        order_write <= order_write + 1'b1;
      end
      if (order_pop) begin
        order_read <= order_read + 1'b1;
        head_index <= head_index + 8'd1;
      end
      order_count <= order_count + (POINTER_BITS+1)'(order_take) - (POINTER_BITS+1)'(order_pop);
    end
  end

  // ==========================================================================
  // Merge
  // ==========================================================================

  logic         space;
  logic         window_ready;
  logic         take_window;
  logic         take_fallback;
  logic         take;
  logic [255:0] beat_data;
  logic [19:0]  beat_tag;
  beat_tag_t    source_tag;
  logic [1:0]   source_error;
  logic         source_list;
  logic [1:0]   tag_lists;

  // A bi-predicted window beat is taken only when both lists offer one
  assign window_ready  = (~head.lists[0] | row_valid[0]) & (~head.lists[1] | row_valid[1]);
  assign take_window   = head_valid & ~head.fallback & window_ready & space;
  assign take_fallback = head_valid & head.fallback & fb_valid & space;
  assign take          = take_window | take_fallback;

  assign row_ready[0] = head_valid & ~head.fallback & head.lists[0] & window_ready & space;
  assign row_ready[1] = head_valid & ~head.fallback & head.lists[1] & window_ready & space;
  assign fb_ready     = head_valid & head.fallback & space;

  // The head register has no reset and loads from the queue's storage, so
  // its lists are masked while it is empty to keep the tag known after reset.
  assign tag_lists    = head.lists & {2{head_valid}};
  assign source_list  = ~head.lists[0];
  assign source_tag   = head.fallback ? fb_tag : row_tag[source_list];
  assign source_error = (head.fallback ? fb_err : row_err) & tag_lists;
  assign order_pop    = take & source_tag.last;

  always_comb begin
    if (head.fallback) begin
      beat_data = fb_data;
    end else begin
      beat_data[127:0]   = head.lists[0] ? row_data[0] : '0;
      beat_data[255:128] = head.lists[1] ? row_data[1] : '0;
    end
  end

  assign beat_tag = {source_error,
                     source_tag.last,
                     source_tag.beat,
                     source_tag.row,
                     source_tag.chroma,
                     tag_lists,
                     head_index};

  // ==========================================================================
  // Output skid buffer
  // ==========================================================================

  logic         skid_valid;
  logic [255:0] skid_data;
  logic [19:0]  skid_tag;
  logic [255:0] next_data;
  logic [19:0]  next_tag;
  logic         output_free;
  logic         output_load;
  logic         output_clock;
  logic         skid_load;

  // The skid register loads only while it is empty, when the output
  // register's input is the merged beat, so both share that input.
  assign space       = ~skid_valid;
  assign output_free = ~pix_valid | pix_ready;
  assign skid_load   = ~output_free & take;

  // The output registers load only a beat that is offered next. While the
  // output is free and no beat comes, pix_valid falls and the data hold.
  assign output_load = output_free & (skid_valid | take);
  assign next_data   = skid_valid ? skid_data : beat_data;
  assign next_tag    = skid_valid ? skid_tag : beat_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid  <= 1'b0;
      skid_valid <= 1'b0;
      part_done  <= 1'b0;
    end else begin
      if (output_free) begin
        pix_valid  <= skid_valid | take;
        skid_valid <= 1'b0;
      end else if (take) begin
        skid_valid <= 1'b1;
      end
      part_done <= pix_valid & pix_ready & pix_tag[17];
    end
  end

  // Gated output and skid registers
  clock_gate u_output_gate (
    .clk     (clk),
    .enable  (output_load),
    .scan_en (scan_en),
    .gclk    (output_clock)
  );

  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      pix_tag <= '0;
    end else begin
      pix_tag <= next_tag;
    end
  end

  gated_register #(
    .WIDTH (256)
  ) u_pix_data (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (output_load),
    .d       (next_data),
    .q       (pix_data)
  );

  gated_register #(
    .WIDTH (276)
  ) u_skid (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (skid_load),
    .d       ({next_tag, next_data}),
    .q       ({skid_tag, skid_data})
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_order_index : assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    order_take |-> order.index == 8'(head_index + 8'(order_count)));

  a_pair_tags_equal : assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    take_window && head.lists == 2'b11 |-> row_tag[0] == row_tag[1]);

  a_fallback_half_zero : assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    take_fallback |-> (head.lists[0] || fb_data[127:0] == '0)
                   && (head.lists[1] || fb_data[255:128] == '0));

  a_head_entry : assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    head_valid |-> head == order_entry[order_read]);

  a_order_lists : assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    head_valid |-> head.lists != 2'b00);

  a_pix_held : assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode)
    pix_valid && !pix_ready |=> pix_valid && $stable(pix_data) && $stable(pix_tag));

endmodule
