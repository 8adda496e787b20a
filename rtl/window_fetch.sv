// ============================================================================
// window_fetch.sv : reference window fetch unit, top level
// ============================================================================

module window_fetch
  import wf_pkg::*;
#(
  parameter int REF_SLOTS = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [63:0]  cmd_data,

  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [255:0] pix_data,
  output logic [19:0]  pix_tag,

  output logic [3:0]   m_axi_arid,
  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [3:0]   m_axi_rid,
  input  logic [63:0]  m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready
);

  // Scan insertion rewires the chains
  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_sync_n;
  logic fabric_rst_sync_n;

  reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  reset_sync u_fabric_reset_sync (
    .clk        (fabric_clk),
    .rst_n      (fabric_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (fabric_rst_sync_n)
  );

  // ==========================================================================
  // Nets between units
  // ==========================================================================

  logic              word_valid;
  logic              word_ready;
  logic [63:0]       word_data;

  logic              queue_en;
  logic              queue_we;
  logic [7:0]        queue_addr;
  logic [63:0]       queue_wdata;
  logic [63:0]       queue_rdata;

  logic              desc_valid;
  logic              desc_ready;
  part_desc_t        desc;
  logic              cfg_write;
  logic [63:0]       cfg_data;
  logic              window_flush;
  logic              window_settling;
  logic              barrier_hold;
  logic              loader_idle;
  logic              part_done;

  logic [6:0]        frame_w_mb;
  logic [6:0]        frame_h_mb;
  logic [15:0]       stride;
  logic [1:0][3:0]   window_slot;
  logic [1:0][31:0]  window_luma_base;
  logic [1:0][31:0]  window_chroma_base;
  logic [1:0][3:0]   lookup_slot;
  logic [1:0][31:0]  lookup_luma_base;
  logic [1:0][31:0]  lookup_chroma_base;

  logic              miss_valid;
  logic              miss_ready;
  part_desc_t        miss_desc;
  logic              order_valid;
  logic              order_ready;
  order_t            order;

  logic [1:0]        row_valid;
  logic [1:0]        row_ready;
  logic [1:0][127:0] row_data;
  logic [1:0]        row_err;
  beat_tag_t [1:0]   row_tag;

  logic              fb_valid;
  logic              fb_ready;
  logic [255:0]      fb_data;
  logic [1:0]        fb_err;
  beat_tag_t         fb_tag;

  logic [2:0]        rq_valid;
  logic [2:0]        rq_ready;
  logic [2:0][31:0]  rq_addr;
  logic [2:0][1:0]   rq_len;
  logic [2:0]        bt_valid;
  logic [2:0]        bt_ready;
  logic [2:0][63:0]  bt_data;
  logic [2:0]        bt_err;

  // ==========================================================================
  // Commands and configuration
  // ==========================================================================

  cmd_intake #(
    .REF_SLOTS (REF_SLOTS)
  ) u_cmd_intake (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_data   (cmd_data),
    .word_valid (word_valid),
    .word_ready (word_ready),
    .word_data  (word_data)
  );

  sram_1p_256x64 u_queue (
    .clk     (core_clk),
    .scan_en (scan_en),
    .en      (queue_en),
    .we      (queue_we),
    .addr    (queue_addr),
    .wdata   (queue_wdata),
    .rdata   (queue_rdata)
  );

  lookahead u_lookahead (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .word_valid      (word_valid),
    .word_ready      (word_ready),
    .word_data       (word_data),
    .queue_en        (queue_en),
    .queue_we        (queue_we),
    .queue_addr      (queue_addr),
    .queue_wdata     (queue_wdata),
    .queue_rdata     (queue_rdata),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc            (desc),
    .cfg_write       (cfg_write),
    .cfg_data        (cfg_data),
    .window_flush    (window_flush),
    .barrier_hold    (barrier_hold),
    .window_settling (window_settling),
    .loader_idle     (loader_idle),
    .part_done       (part_done)
  );

  config_regs #(
    .REF_SLOTS (REF_SLOTS)
  ) u_config_regs (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .cfg_write          (cfg_write),
    .cfg_data           (cfg_data),
    .window_settling    (window_settling),
    .frame_w_mb         (frame_w_mb),
    .frame_h_mb         (frame_h_mb),
    .stride             (stride),
    .window_slot        (window_slot),
    .window_luma_base   (window_luma_base),
    .window_chroma_base (window_chroma_base),
    .lookup_slot        (lookup_slot),
    .lookup_luma_base   (lookup_luma_base),
    .lookup_chroma_base (lookup_chroma_base)
  );

  // ==========================================================================
  // Window units
  // ==========================================================================

  logic              desc_take;
  logic              front_valid;
  logic              classify;
  logic              classify_hit;
  logic [1:0]        list_hit;
  logic [1:0]        list_wait;
  logic [1:0]        restart;
  logic [10:0]       window_row [2];
  logic [6:0]        oldest_pair [2];
  logic [1:0]        load_allowed;
  logic [1:0]        pair_requested;
  logic [1:0]        list_idle;

  logic [31:0]       loader_luma_base [2];
  logic [31:0]       loader_chroma_base [2];
  logic [31:0]       loader_rq_addr [2];
  logic [1:0]        loader_rq_len [2];
  logic [63:0]       loader_bt_data [2];

  logic [2:0]        write_valid [2];
  logic [8:0]        write_addr [2][3];
  logic [2:0]        write_grant [2];
  logic [2:0]        read_en [2];
  logic [8:0]        read_addr [2][3];

  logic [1:0]        flag_valid;
  logic [1:0]        flag_chroma;
  logic [5:0]        flag_row [2];
  logic [1:0]        flag_slot [2];
  logic [1:0]        flag_error;

  logic [2:0]        bank_en [2];
  logic [2:0]        bank_we [2];
  logic [8:0]        bank_addr [2][3];
  logic [63:0]       bank_wdata [2][3];
  logic [63:0]       bank_rdata [2][3];

  // Unpacked copies for the window units
  for (genvar list = 0; list < 2; list++) begin : g_list_nets
    assign loader_luma_base[list]   = window_luma_base[list];
    assign loader_chroma_base[list] = window_chroma_base[list];
    assign rq_addr[list]            = loader_rq_addr[list];
    assign rq_len[list]             = loader_rq_len[list];
    assign loader_bt_data[list]     = bt_data[list];
  end

  window_loader u_window_loader (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .stride             (stride),
    .window_luma_base   (loader_luma_base),
    .window_chroma_base (loader_chroma_base),
    .barrier_hold       (barrier_hold),
    .loader_idle        (loader_idle),
    .desc_valid         (desc_valid),
    .desc_ready         (desc_ready),
    .desc               (desc),
    .desc_take          (desc_take),
    .front_valid        (front_valid),
    .classify           (classify),
    .classify_hit       (classify_hit),
    .list_hit           (list_hit),
    .list_wait          (list_wait),
    .order_valid        (order_valid),
    .order_ready        (order_ready),
    .order              (order),
    .miss_valid         (miss_valid),
    .miss_ready         (miss_ready),
    .miss_desc          (miss_desc),
    .restart            (restart),
    .window_row         (window_row),
    .oldest_pair        (oldest_pair),
    .load_allowed       (load_allowed),
    .pair_requested     (pair_requested),
    .list_idle          (list_idle),
    .rq_valid           (rq_valid[1:0]),
    .rq_ready           (rq_ready[1:0]),
    .rq_addr            (loader_rq_addr),
    .rq_len             (loader_rq_len),
    .bt_valid           (bt_valid[1:0]),
    .bt_ready           (bt_ready[1:0]),
    .bt_data            (loader_bt_data),
    .bt_err             (bt_err[1:0]),
    .write_valid        (write_valid),
    .write_addr         (write_addr),
    .bank_wdata         (bank_wdata),
    .write_grant        (write_grant),
    .flag_valid         (flag_valid),
    .flag_chroma        (flag_chroma),
    .flag_row           (flag_row),
    .flag_slot          (flag_slot),
    .flag_error         (flag_error)
  );

  // Partition hand-over from each advance controller to its aligner
  logic [1:0]        part_push;
  logic [1:0]        part_width [2];
  logic [1:0]        part_height [2];
  logic [1:0]        part_field;
  logic [1:0]        part_parity;
  logic [7:0]        part_luma_segment [2];
  logic [1:0]        part_luma_span [2];
  logic [2:0]        part_luma_shift [2];
  logic [2:0]        part_luma_left [2];
  logic [2:0]        part_luma_right [2];
  logic [7:0]        part_chroma_segment [2];
  logic [1:0]        part_chroma_span [2];
  logic [2:0]        part_chroma_shift [2];
  logic [2:0]        part_chroma_left [2];
  logic [2:0]        part_chroma_right [2];
  logic signed [7:0] part_luma_start [2];
  logic signed [6:0] part_chroma_start [2];
  logic [6:0]        part_right_pair [2];
  logic [1:0]        read_done;
  logic [6:0]        loaded_pair [2];

  advance_ctrl #(
    .LIST (0)
  ) u_advance_l0 (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .frame_w_mb          (frame_w_mb),
    .frame_h_mb          (frame_h_mb),
    .window_slot         (window_slot[0]),
    .window_flush        (window_flush),
    .desc                (desc),
    .desc_take           (desc_take),
    .front_valid         (front_valid),
    .classify            (classify),
    .classify_hit        (classify_hit),
    .list_hit            (list_hit[0]),
    .list_wait           (list_wait[0]),
    .list_idle           (list_idle[0]),
    .pair_requested      (pair_requested[0]),
    .restart             (restart[0]),
    .window_row          (window_row[0]),
    .oldest_pair         (oldest_pair[0]),
    .load_allowed        (load_allowed[0]),
    .write_valid         (write_valid[0]),
    .write_addr          (write_addr[0]),
    .write_grant         (write_grant[0]),
    .read_en             (read_en[0]),
    .read_addr           (read_addr[0]),
    .bank_en             (bank_en[0]),
    .bank_we             (bank_we[0]),
    .bank_addr           (bank_addr[0]),
    .part_push           (part_push[0]),
    .part_width          (part_width[0]),
    .part_height         (part_height[0]),
    .part_field          (part_field[0]),
    .part_parity         (part_parity[0]),
    .part_luma_segment   (part_luma_segment[0]),
    .part_luma_span      (part_luma_span[0]),
    .part_luma_shift     (part_luma_shift[0]),
    .part_luma_left      (part_luma_left[0]),
    .part_luma_right     (part_luma_right[0]),
    .part_chroma_segment (part_chroma_segment[0]),
    .part_chroma_span    (part_chroma_span[0]),
    .part_chroma_shift   (part_chroma_shift[0]),
    .part_chroma_left    (part_chroma_left[0]),
    .part_chroma_right   (part_chroma_right[0]),
    .part_luma_start     (part_luma_start[0]),
    .part_chroma_start   (part_chroma_start[0]),
    .part_right_pair     (part_right_pair[0]),
    .part_done           (read_done[0]),
    .loaded_pair         (loaded_pair[0])
  );

  advance_ctrl #(
    .LIST (1)
  ) u_advance_l1 (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .frame_w_mb          (frame_w_mb),
    .frame_h_mb          (frame_h_mb),
    .window_slot         (window_slot[1]),
    .window_flush        (window_flush),
    .desc                (desc),
    .desc_take           (desc_take),
    .front_valid         (front_valid),
    .classify            (classify),
    .classify_hit        (classify_hit),
    .list_hit            (list_hit[1]),
    .list_wait           (list_wait[1]),
    .list_idle           (list_idle[1]),
    .pair_requested      (pair_requested[1]),
    .restart             (restart[1]),
    .window_row          (window_row[1]),
    .oldest_pair         (oldest_pair[1]),
    .load_allowed        (load_allowed[1]),
    .write_valid         (write_valid[1]),
    .write_addr          (write_addr[1]),
    .write_grant         (write_grant[1]),
    .read_en             (read_en[1]),
    .read_addr           (read_addr[1]),
    .bank_en             (bank_en[1]),
    .bank_we             (bank_we[1]),
    .bank_addr           (bank_addr[1]),
    .part_push           (part_push[1]),
    .part_width          (part_width[1]),
    .part_height         (part_height[1]),
    .part_field          (part_field[1]),
    .part_parity         (part_parity[1]),
    .part_luma_segment   (part_luma_segment[1]),
    .part_luma_span      (part_luma_span[1]),
    .part_luma_shift     (part_luma_shift[1]),
    .part_luma_left      (part_luma_left[1]),
    .part_luma_right     (part_luma_right[1]),
    .part_chroma_segment (part_chroma_segment[1]),
    .part_chroma_span    (part_chroma_span[1]),
    .part_chroma_shift   (part_chroma_shift[1]),
    .part_chroma_left    (part_chroma_left[1]),
    .part_chroma_right   (part_chroma_right[1]),
    .part_luma_start     (part_luma_start[1]),
    .part_chroma_start   (part_chroma_start[1]),
    .part_right_pair     (part_right_pair[1]),
    .part_done           (read_done[1]),
    .loaded_pair         (loaded_pair[1])
  );

  read_align u_read_align_l0 (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .part_push           (part_push[0]),
    .part_width          (part_width[0]),
    .part_height         (part_height[0]),
    .part_field          (part_field[0]),
    .part_parity         (part_parity[0]),
    .part_luma_segment   (part_luma_segment[0]),
    .part_luma_span      (part_luma_span[0]),
    .part_luma_shift     (part_luma_shift[0]),
    .part_luma_left      (part_luma_left[0]),
    .part_luma_right     (part_luma_right[0]),
    .part_chroma_segment (part_chroma_segment[0]),
    .part_chroma_span    (part_chroma_span[0]),
    .part_chroma_shift   (part_chroma_shift[0]),
    .part_chroma_left    (part_chroma_left[0]),
    .part_chroma_right   (part_chroma_right[0]),
    .part_luma_start     (part_luma_start[0]),
    .part_chroma_start   (part_chroma_start[0]),
    .part_right_pair     (part_right_pair[0]),
    .part_done           (read_done[0]),
    .loaded_pair         (loaded_pair[0]),
    .read_en             (read_en[0]),
    .read_addr           (read_addr[0]),
    .bank_rdata          (bank_rdata[0]),
    .flag_valid          (flag_valid[0]),
    .flag_chroma         (flag_chroma[0]),
    .flag_row            (flag_row[0]),
    .flag_slot           (flag_slot[0]),
    .flag_error          (flag_error[0]),
    .row_valid           (row_valid[0]),
    .row_ready           (row_ready[0]),
    .row_data            (row_data[0]),
    .row_err             (row_err[0]),
    .row_tag             (row_tag[0])
  );

  read_align u_read_align_l1 (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .part_push           (part_push[1]),
    .part_width          (part_width[1]),
    .part_height         (part_height[1]),
    .part_field          (part_field[1]),
    .part_parity         (part_parity[1]),
    .part_luma_segment   (part_luma_segment[1]),
    .part_luma_span      (part_luma_span[1]),
    .part_luma_shift     (part_luma_shift[1]),
    .part_luma_left      (part_luma_left[1]),
    .part_luma_right     (part_luma_right[1]),
    .part_chroma_segment (part_chroma_segment[1]),
    .part_chroma_span    (part_chroma_span[1]),
    .part_chroma_shift   (part_chroma_shift[1]),
    .part_chroma_left    (part_chroma_left[1]),
    .part_chroma_right   (part_chroma_right[1]),
    .part_luma_start     (part_luma_start[1]),
    .part_chroma_start   (part_chroma_start[1]),
    .part_right_pair     (part_right_pair[1]),
    .part_done           (read_done[1]),
    .loaded_pair         (loaded_pair[1]),
    .read_en             (read_en[1]),
    .read_addr           (read_addr[1]),
    .bank_rdata          (bank_rdata[1]),
    .flag_valid          (flag_valid[1]),
    .flag_chroma         (flag_chroma[1]),
    .flag_row            (flag_row[1]),
    .flag_slot           (flag_slot[1]),
    .flag_error          (flag_error[1]),
    .row_valid           (row_valid[1]),
    .row_ready           (row_ready[1]),
    .row_data            (row_data[1]),
    .row_err             (row_err[1]),
    .row_tag             (row_tag[1])
  );

  // ==========================================================================
  // Window banks
  // ==========================================================================

  sram_1p_512x64 u_bank_l0_even (
    .clk     (core_clk),
    .scan_en (scan_en),
    .en      (bank_en[0][0]),
    .we      (bank_we[0][0]),
    .addr    (bank_addr[0][0]),
    .wdata   (bank_wdata[0][0]),
    .rdata   (bank_rdata[0][0])
  );

  sram_1p_512x64 u_bank_l0_odd (
    .clk     (core_clk),
    .scan_en (scan_en),
    .en      (bank_en[0][1]),
    .we      (bank_we[0][1]),
    .addr    (bank_addr[0][1]),
    .wdata   (bank_wdata[0][1]),
    .rdata   (bank_rdata[0][1])
  );

  sram_1p_512x64 u_bank_l0_chroma (
    .clk     (core_clk),
    .scan_en (scan_en),
    .en      (bank_en[0][2]),
    .we      (bank_we[0][2]),
    .addr    (bank_addr[0][2]),
    .wdata   (bank_wdata[0][2]),
    .rdata   (bank_rdata[0][2])
  );

  sram_1p_512x64 u_bank_l1_even (
    .clk     (core_clk),
    .scan_en (scan_en),
    .en      (bank_en[1][0]),
    .we      (bank_we[1][0]),
    .addr    (bank_addr[1][0]),
    .wdata   (bank_wdata[1][0]),
    .rdata   (bank_rdata[1][0])
  );

  sram_1p_512x64 u_bank_l1_odd (
    .clk     (core_clk),
    .scan_en (scan_en),
    .en      (bank_en[1][1]),
    .we      (bank_we[1][1]),
    .addr    (bank_addr[1][1]),
    .wdata   (bank_wdata[1][1]),
    .rdata   (bank_rdata[1][1])
  );

  sram_1p_512x64 u_bank_l1_chroma (
    .clk     (core_clk),
    .scan_en (scan_en),
    .en      (bank_en[1][2]),
    .we      (bank_we[1][2]),
    .addr    (bank_addr[1][2]),
    .wdata   (bank_wdata[1][2]),
    .rdata   (bank_rdata[1][2])
  );

  // ==========================================================================
  // Fallback and output
  // ==========================================================================

  fallback_fetch u_fallback_fetch (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .frame_w_mb         (frame_w_mb),
    .frame_h_mb         (frame_h_mb),
    .stride             (stride),
    .lookup_slot        (lookup_slot),
    .lookup_luma_base   (lookup_luma_base),
    .lookup_chroma_base (lookup_chroma_base),
    .miss_valid         (miss_valid),
    .miss_ready         (miss_ready),
    .miss_desc          (miss_desc),
    .rq_valid           (rq_valid[RING_FALLBACK]),
    .rq_ready           (rq_ready[RING_FALLBACK]),
    .rq_addr            (rq_addr[RING_FALLBACK]),
    .rq_len             (rq_len[RING_FALLBACK]),
    .bt_valid           (bt_valid[RING_FALLBACK]),
    .bt_ready           (bt_ready[RING_FALLBACK]),
    .bt_data            (bt_data[RING_FALLBACK]),
    .bt_err             (bt_err[RING_FALLBACK]),
    .fb_valid           (fb_valid),
    .fb_ready           (fb_ready),
    .fb_data            (fb_data),
    .fb_err             (fb_err),
    .fb_tag             (fb_tag)
  );

  pixel_output u_pixel_output (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .order_valid (order_valid),
    .order_ready (order_ready),
    .order       (order),
    .row_valid   (row_valid),
    .row_ready   (row_ready),
    .row_data    (row_data),
    .row_err     (row_err),
    .row_tag     (row_tag),
    .fb_valid    (fb_valid),
    .fb_ready    (fb_ready),
    .fb_data     (fb_data),
    .fb_err      (fb_err),
    .fb_tag      (fb_tag),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pix_data    (pix_data),
    .pix_tag     (pix_tag),
    .part_done   (part_done)
  );

  // ==========================================================================
  // Return buffer and AXI master
  // ==========================================================================

  return_buffer u_return_buffer (
    .core_clk          (core_clk),
    .fabric_clk        (fabric_clk),
    .core_rst_n        (core_rst_n),
    .fabric_rst_n      (fabric_rst_n),
    .core_rst_sync_n   (core_rst_sync_n),
    .fabric_rst_sync_n (fabric_rst_sync_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .rq_valid          (rq_valid),
    .rq_ready          (rq_ready),
    .rq_addr           (rq_addr),
    .rq_len            (rq_len),
    .bt_valid          (bt_valid),
    .bt_ready          (bt_ready),
    .bt_data           (bt_data),
    .bt_err            (bt_err),
    .m_axi_arid        (m_axi_arid),
    .m_axi_araddr      (m_axi_araddr),
    .m_axi_arlen       (m_axi_arlen),
    .m_axi_arsize      (m_axi_arsize),
    .m_axi_arburst     (m_axi_arburst),
    .m_axi_arcache     (m_axi_arcache),
    .m_axi_arprot      (m_axi_arprot),
    .m_axi_arvalid     (m_axi_arvalid),
    .m_axi_arready     (m_axi_arready),
    .m_axi_rid         (m_axi_rid),
    .m_axi_rdata       (m_axi_rdata),
    .m_axi_rresp       (m_axi_rresp),
    .m_axi_rlast       (m_axi_rlast),
    .m_axi_rvalid      (m_axi_rvalid),
    .m_axi_rready      (m_axi_rready)
  );

endmodule
