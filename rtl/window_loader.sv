// ============================================================================
// window_loader.sv : partition intake, order and misses, window line loads
// ============================================================================

module window_loader
  import wf_pkg::*;
#(
  parameter int LUMA_DEPTH   = 2,
  parameter int CHROMA_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  // Configuration
  input  logic [15:0] stride,
  input  logic [31:0] window_luma_base [2],
  input  logic [31:0] window_chroma_base [2],
  input  logic        barrier_hold,
  output logic        loader_idle,

  // Descriptors
  input  logic        desc_valid,
  output logic        desc_ready,
  input  part_desc_t  desc,

  // Classification
  output logic        desc_take,
  output logic        front_valid,
  output logic        classify,
  output logic        classify_hit,
  input  logic [1:0]  list_hit,
  input  logic [1:0]  list_wait,

  // Order and misses
  output logic        order_valid,
  input  logic        order_ready,
  output order_t      order,
  output logic        miss_valid,
  input  logic        miss_ready,
  output part_desc_t  miss_desc,

  // Windows
  input  logic [1:0]  restart,
  input  logic [10:0] window_row [2],
  input  logic [6:0]  oldest_pair [2],
  input  logic [1:0]  load_allowed,
  output logic [1:0]  pair_requested,
  output logic [1:0]  list_idle,

  // Requests
  output logic [1:0]  rq_valid,
  input  logic [1:0]  rq_ready,
  output logic [31:0] rq_addr [2],
  output logic [1:0]  rq_len [2],

  // Beats
  input  logic [1:0]  bt_valid,
  output logic [1:0]  bt_ready,
  input  logic [63:0] bt_data [2],
  input  logic [1:0]  bt_err,

  // Write buffers
  output logic [2:0]  write_valid [2],
  output logic [8:0]  write_addr [2][3],
  output logic [63:0] bank_wdata [2][3],
  input  logic [2:0]  write_grant [2],

  // Error flags
  output logic [1:0]  flag_valid,
  output logic [1:0]  flag_chroma,
  output logic [5:0]  flag_row [2],
  output logic [1:0]  flag_slot [2],
  output logic [1:0]  flag_error
);

  // ==========================================================================
  // Front stage
  // ==========================================================================

  part_desc_t front;
  logic       order_space;
  logic       hold;
  logic       hit_wait;
  logic       list_miss;

  // A list that waits and reports no hit holds the partition. One that
  // waits to hit holds it only while no other list misses.
  assign hold      = |(list_wait & ~list_hit);
  assign hit_wait  = |(list_wait & list_hit);
  assign list_miss = |(~list_wait & ~list_hit);

  // The front register also presents a miss, so it takes no descriptor
  // while a miss waits.
  assign desc_ready   = ~front_valid & ~miss_valid;
  assign desc_take    = desc_valid & desc_ready;
  assign classify_hit = &list_hit;
  assign order_space  = ~order_valid | order_ready;
  assign classify     = front_valid & ~hold & (~hit_wait | list_miss) & order_space;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_valid <= 1'b0;
    end else if (desc_take) begin
      front_valid <= 1'b1;
    end else if (classify) begin
      front_valid <= 1'b0;
    end
  end

  gated_register #(
    .WIDTH ($bits(part_desc_t))
  ) u_front (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (desc_take),
    .d       (desc),
    .q       (front)
  );

  assign miss_desc = front;

  // ==========================================================================
  // Order and misses
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_valid <= 1'b0;
      miss_valid  <= 1'b0;
    end else begin
      if (classify) begin
        order_valid <= 1'b1;
      end else if (order_ready) begin
        order_valid <= 1'b0;
      end
      if (classify & ~classify_hit) begin
        miss_valid <= 1'b1;
      end else if (miss_ready) begin
        miss_valid <= 1'b0;
      end
    end
  end

  order_t next_order;

  assign next_order.fallback = ~classify_hit;
  assign next_order.index    = front.index;
  assign next_order.lists    = front.lists;
  assign next_order.width    = front.width;
  assign next_order.height   = front.height;

  gated_register #(
    .WIDTH ($bits(order_t))
  ) u_order (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (classify),
    .d       (next_order),
    .q       (order)
  );

  // ==========================================================================
  // Line loads
  // ==========================================================================

  logic [1:0] line_idle;

  for (genvar l = 0; l < 2; l++) begin : g_list
    list_loader #(
      .LUMA_DEPTH   (LUMA_DEPTH),
      .CHROMA_DEPTH (CHROMA_DEPTH)
    ) u_list_loader (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .test_mode      (test_mode),
      .stride         (stride),
      .luma_base      (window_luma_base[l]),
      .chroma_base    (window_chroma_base[l]),
      .barrier_hold   (barrier_hold),
      .restart        (restart[l]),
      .window_row     (window_row[l]),
      .oldest_pair    (oldest_pair[l]),
      .load_allowed   (load_allowed[l]),
      .pair_requested (pair_requested[l]),
      .line_idle      (line_idle[l]),
      .list_idle      (list_idle[l]),
      .rq_valid       (rq_valid[l]),
      .rq_ready       (rq_ready[l]),
      .rq_addr        (rq_addr[l]),
      .rq_len         (rq_len[l]),
      .bt_valid       (bt_valid[l]),
      .bt_ready       (bt_ready[l]),
      .bt_data        (bt_data[l]),
      .bt_err         (bt_err[l]),
      .write_valid    (write_valid[l]),
      .write_addr     (write_addr[l]),
      .write_data     (bank_wdata[l]),
      .write_grant    (write_grant[l]),
      .flag_valid     (flag_valid[l]),
      .flag_chroma    (flag_chroma[l]),
      .flag_row       (flag_row[l]),
      .flag_slot      (flag_slot[l]),
      .flag_error     (flag_error[l])
    );
  end

  assign loader_idle = &line_idle;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // A waiting miss keeps the front register, so classification never meets one
  assert property (@(posedge clk) disable iff (!rst_n || scan_en || test_mode) !(front_valid & miss_valid));

endmodule
