// ============================================================================
// window_fetch_tb.sv : self-checking top-level testbench of window_fetch
// ============================================================================

module window_fetch_tb;

  import window_fetch_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real CORE_PERIOD_NS       = 8.695;
  localparam real FABRIC_PERIOD_NS     = 7.518;
  localparam real PERIOD_TOLERANCE     = 0.01;

  localparam int  MAX_CYCLES_PER_MB    = 400;
  localparam int  MAX_HIT_LATENCY      = 12;
  localparam int  WORKLOAD_MACROBLOCKS = 360;
  localparam int  STRETCH_MACROBLOCKS  = 16;

  localparam int  TAIL_CYCLES          = 400;
  localparam int  STALL_LIMIT_CYCLES   = 20000;
  localparam int  READY_EDGES          = 4;

  localparam int  RESET_PHASES         = 32;
  localparam int  MIN_RESET_PHASES     = 24;
  localparam int  MIN_OUTSTANDING      = 8;

  // Window slots of the two lists and slots kept out of the windows. REF_SLOTS
  // may be anything from 8 to 16, so runs keep to slots below 8, except the
  // configuration run, which first learns the table size from the ports.
  localparam int  WINDOW_SLOT0         = 1;
  localparam int  WINDOW_SLOT1         = 2;
  localparam int  OTHER_SLOT0          = 5;
  localparam int  OTHER_SLOT1          = 6;

  localparam int  MODE_16X16           = 0;
  localparam int  MODE_16X8            = 1;
  localparam int  MODE_8X16            = 2;
  localparam int  MODE_8X8             = 3;
  localparam int  MODE_4X4             = 4;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  core_period_ns   = CORE_PERIOD_NS;
  real  fabric_period_ns = FABRIC_PERIOD_NS;
  logic core_clk         = 1'b0;
  logic fabric_clk       = 1'b0;
  logic core_rst_n       = 1'b1;
  logic fabric_rst_n     = 1'b1;

  // Scan capture holds a clock low and asks it for single pulses. A held
  // clock falls at its next half period and stays low, and each pulse rises
  // and falls on its own half-period grid. A clock never held keeps every
  // edge where the free-running clock has it.
  bit   core_hold        = 1'b0;
  bit   fabric_hold      = 1'b0;
  int   core_pulses      = 0;
  int   fabric_pulses    = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      if (!core_hold) begin
        core_clk = ~core_clk;
      end else if (core_clk) begin
        core_clk = 1'b0;
      end else if (core_pulses > 0) begin
        core_clk = 1'b1;
        core_pulses--;
      end
    end
  end

  initial begin
    forever begin
      #(fabric_period_ns / 2.0);
      if (!fabric_hold) begin
        fabric_clk = ~fabric_clk;
      end else if (fabric_clk) begin
        fabric_clk = 1'b0;
      end else if (fabric_pulses > 0) begin
        fabric_clk = 1'b1;
        fabric_pulses--;
      end
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         cmd_valid     = 1'b0;
  logic         cmd_ready;
  logic [63:0]  cmd_data      = '0;

  logic         pix_valid;
  logic         pix_ready     = 1'b0;
  logic [255:0] pix_data;
  logic [19:0]  pix_tag;

  logic [3:0]   m_axi_arid;
  logic [31:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [3:0]   m_axi_rid;
  logic [63:0]  m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;

  // scan_out goes unchecked: it is tied low in the RTL, but scan insertion
  // rewires it in the netlists that run this same bench
  logic         scan_en       = 1'b0;
  logic         test_mode     = 1'b0;
  logic [7:0]   scan_in       = '0;
  logic [7:0]   scan_out;

  // Ports are neither driven by the model nor judged while shifting
  bit           scan_shift    = 1'b0;

  reset_rules u_reset_rules (
    .core_clk,
    .fabric_clk,
    .core_rst_n,
    .fabric_rst_n,
    .test_mode,
    .clock_hold (core_hold || fabric_hold)
  );

  // The RTL's own REF_SLOTS unless the build defines BENCH_REF_SLOTS. The
  // default build overrides nothing, because netlists run the same bench.
`ifdef BENCH_REF_SLOTS
  window_fetch #(.REF_SLOTS(`BENCH_REF_SLOTS)) dut (
`else
  window_fetch dut (
`endif
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .pix_tag       (pix_tag),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready)
  );

  // During scan shift the port model is held in reset and sees neither
  // valid nor ready, so that it offers, accepts and judges nothing while the
  // block's AXI outputs shift with its registers
  axi_read_slave slave (
    .clk     (fabric_clk),
    .rst_n   (fabric_rst_n && !scan_shift),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .arcache (m_axi_arcache),
    .arprot  (m_axi_arprot),
    .arvalid (m_axi_arvalid && !scan_shift),
    .arready (m_axi_arready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready && !scan_shift)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string       test_name         = "workload";
  bit          trace_enabled     = 1'b0;
  int          seed              = 1;
  real         run_limit_ns      = 5.0e6;
  realtime     run_start_ns      = 0.0;
  bit          more_runs         = 1'b0;

  int          command_gap_pct   = 5;
  int          pix_stall_pct     = 10;
  bit          pix_hold_low      = 1'b0;

  random_stream stimulus_random  = new(64'd1);
  random_stream command_random   = new(64'd2);
  random_stream pix_random       = new(64'd3);

  // ==========================================================================
  // Reference model state
  // ==========================================================================

  frame_config_t model_config;
  logic [7:0]    next_index       = '0;
  int            partition_serial = 0;
  bit            held_valid       = 1'b0;
  logic [63:0]   held_word        = '0;

  // ==========================================================================
  // Counters and observations
  // ==========================================================================

  longint core_edges          = 0;
  longint core_cycle          = 0;
  longint fabric_edges        = 0;
  longint first_command_edge  = -1;
  longint last_progress_edge  = 0;
  longint partition_end_edge[int];

  int     commands_accepted   = 0;
  int     beats_checked       = 0;
  int     partitions_checked  = 0;
  int     error_rows_seen [2] = '{0, 0};
  bit     ready_seen          = 1'b0;
  int     partitions_sent     = 0;
  longint command_wait_cycles = 0;

  bit           pix_waiting   = 1'b0;
  logic [255:0] waiting_data  = '0;
  logic [19:0]  waiting_tag   = '0;
  bit           command_taken = 1'b0;

  // Latency probe
  bit     latency_arm_pending = 1'b0;
  bit     latency_armed       = 1'b0;
  longint latency_start_edge  = 0;
  int     latency_cycles      = -1;
  int     worst_latency       = -1;

  // Beat watch, for triggering on a given row of a given partition
  int     watch_serial        = -1;
  int     watch_row           = 0;
  bit     watch_hit           = 1'b0;

  // Fallback beats requested before a given partition's first beat
  int     probe_serial         = -1;
  int     probe_fallback_beats = -1;

  // Bursts outstanding in given address ranges when a given partition's
  // last beat is accepted
  int             end_probe_serial = -1;
  int             end_probe_count  = -1;
  address_range_t end_probe_ranges[$];

  // Slot count probe: one single-list partition in slot 15 whose expected
  // beats wait until its first burst shows which table entry it reads
  bit          slot_probe_armed   = 1'b0;
  bit          slot_probe_waiting = 1'b0;
  logic [63:0] slot_probe_word    = '0;
  logic [7:0]  slot_probe_index   = '0;
  int          slot_probe_serial  = 0;

  // Clock period measurement
  realtime core_edge_time [2];
  realtime fabric_edge_time [2];

  // ==========================================================================
  // Command acceptance and reference expansion
  // ==========================================================================

  function automatic void accept_command(logic [63:0] word);
    commands_accepted++;
    if (first_command_edge < 0)
      first_command_edge = core_edges;

    if (word[63]) begin
      model_config = apply_config(model_config, word);
      add_config_planes(model_config);
    end else if (word[62] && !word[61]) begin
      held_word  = word;
      held_valid = 1'b1;
    end else if (slot_probe_armed) begin
      slot_probe_word    = word;
      slot_probe_index   = next_index;
      slot_probe_serial  = partition_serial;
      slot_probe_armed   = 1'b0;
      slot_probe_waiting = 1'b1;
      next_index++;
      partition_serial++;
    end else begin
      expand_partition(model_config, word[62] ? held_word : word, word, next_index, partition_serial);
      held_valid = 1'b0;
      next_index++;
      partition_serial++;
    end
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  function automatic void check_beat();
    beat_t expected;

    if (trace_enabled)
      $display("TRACE %0d %05h %064h", core_cycle, pix_tag, pix_data);

    if (expected_beats.size() == 0) begin
      check_failed($sformatf("beat with no partition outstanding: %s", describe_tag(pix_tag)));
      return;
    end

    expected = expected_beats.pop_front();
    beats_checked++;

    if (pix_tag !== expected.tag || pix_data !== expected.data) begin
      string bytes_text;
      int    shown;
      bytes_text = "";
      shown      = 0;
      for (int k = 0; k < 32; k++)
        if (pix_data[8*k +: 8] !== expected.data[8*k +: 8] && shown < 6) begin
          bytes_text = {bytes_text, $sformatf(" byte %0d %02h/%02h", k, pix_data[8*k +: 8], expected.data[8*k +: 8])};
          shown++;
        end
      check_failed($sformatf("beat %0d of partition %0d mismatch\n  got      %s\n  expected %s\n  data got      %064h\n  data expected %064h\n  (got/expected)%s",
                             beats_checked - 1, expected.serial, describe_tag(pix_tag), describe_tag(expected.tag),
                             pix_data, expected.data, bytes_text));
    end

    for (int list = 0; list < 2; list++)
      if (expected.tag[18 + list] && expected.tag[16] == 1'b0)
        error_rows_seen[list]++;

    if (int'(expected.serial) == watch_serial && !expected.tag[10] && int'(expected.tag[15:11]) >= watch_row)
      watch_hit = 1'b1;
    if (int'(expected.serial) == probe_serial && probe_fallback_beats < 0)
      probe_fallback_beats = fallback_beats;

    if (expected.tag[17]) begin
      partitions_checked++;
      partition_end_edge[int'(expected.serial)] = core_edges;
      if (int'(expected.serial) == end_probe_serial) begin
        end_probe_count = 0;
        foreach (end_probe_ranges[i])
          end_probe_count += slave.outstanding_in(end_probe_ranges[i].low, end_probe_ranges[i].high);
      end
    end
  endfunction

  // ==========================================================================
  // Monitor, at the core clock's rising edge
  // ==========================================================================

  always @(posedge core_clk) begin
    core_edges++;
    if (core_edges == 20)
      core_edge_time[0] = $realtime;
    if (core_edges == 120)
      core_edge_time[1] = $realtime;

    if (scan_shift) begin
      pix_waiting = 1'b0;
    end else if (!core_rst_n) begin
      if (cmd_ready)
        check_failed("cmd_ready high during core reset");
      if (pix_valid)
        check_failed("pix_valid high during core reset");
      pix_waiting = 1'b0;
    end else begin
      core_cycle++;

      // Command port
      if (cmd_ready)
        ready_seen = 1'b1;
      if (cmd_valid && !cmd_ready)
        command_wait_cycles++;
      if (core_cycle == READY_EDGES + 1 && !ready_seen)
        check_failed($sformatf("cmd_ready still low %0d edges after core_rst_n rose", READY_EDGES));
      if (cmd_valid && cmd_ready) begin
        command_taken      = 1'b1;
        last_progress_edge = core_edges;
        accept_command(cmd_data);
        if (latency_arm_pending && !held_valid && command_words.size() == 0) begin
          latency_start_edge  = core_edges;
          latency_armed       = 1'b1;
          latency_arm_pending = 1'b0;
        end
      end

      // Pixel port
      if (pix_waiting && (!pix_valid || pix_data !== waiting_data || pix_tag !== waiting_tag))
        check_failed($sformatf("offered beat withdrawn or changed before pix_ready: %s", describe_tag(waiting_tag)));
      if (latency_armed && core_edges > latency_start_edge && pix_valid) begin
        latency_cycles = int'(core_edges - 1 - latency_start_edge);
        latency_armed  = 1'b0;
      end
      if (pix_valid && pix_ready) begin
        last_progress_edge = core_edges;
        check_beat();
      end
      pix_waiting  = pix_valid && !pix_ready;
      waiting_data = pix_data;
      waiting_tag  = pix_tag;
    end

    // Watchdogs
    if (expected_beats.size() == 0 && command_words.size() == 0 && !held_valid)
      last_progress_edge = core_edges;
    if (core_edges - last_progress_edge > STALL_LIMIT_CYCLES)
      finish_failed($sformatf("time-out: no command or beat accepted for %0d core cycles, %0d beats outstanding",
                              STALL_LIMIT_CYCLES, expected_beats.size()));
    if ($realtime - run_start_ns > run_limit_ns)
      finish_failed($sformatf("time-out: run limit of %0.0f ns reached", run_limit_ns));
  end

  always @(posedge fabric_clk) begin
    fabric_edges++;
    if (fabric_edges == 20)
      fabric_edge_time[0] = $realtime;
    if (fabric_edges == 120)
      fabric_edge_time[1] = $realtime;
    if (fabric_rst_n && m_axi_arvalid && m_axi_arready)
      note_request(m_axi_araddr, m_axi_arlen);
    if (fabric_rst_n && m_axi_arvalid && m_axi_arready && line_watch)
      watch_line(m_axi_araddr, m_axi_arlen);
    watch_core_reset_offers();
  end

  // ==========================================================================
  // Address observer
  // ==========================================================================

  // Window lines requested from each list's window slot, and beats of every
  // other burst, which are fallback rows
  int highest_line_pair [2] = '{-1, -1};
  int line_requests [2]     = '{0, 0};
  int fallback_beats        = 0;

  function automatic void note_request(logic [31:0] address, logic [7:0] length);
    logic [31:0] plane_bytes;
    logic [31:0] offset;
    logic [31:0] base;
    int          pair;

    if (slot_probe_waiting)
      learn_slot_count(address);

    plane_bytes = 32'(model_config.height_mb) * 32'd16 * 32'(model_config.stride);
    for (int list = 0; list < 2; list++)
      for (int chroma = 0; chroma < 2; chroma++) begin
        base = chroma ? model_config.chroma_base[model_config.window_slot[list]]
                      : model_config.luma_base[model_config.window_slot[list]];
        offset = address - base;
        if (address >= base && offset < (chroma ? plane_bytes / 2 : plane_bytes) &&
            length == 8'd3 && offset[4:0] == 5'd0 && model_config.stride != 0) begin
          pair = int'((offset % 32'(model_config.stride)) / 32);
          line_requests[list]++;
          if (pair > highest_line_pair[list])
            highest_line_pair[list] = pair;
          return;
        end
      end
    fallback_beats += int'(length) + 1;
  endfunction

  // Every slot s was given the planes of luma_base_of(s, 0), written from
  // slot 15 down to slot 0, so entry k of a table of N entries holds slot k's
  // planes. Slot 15 then reads entry 15 mod N.
  function automatic void learn_slot_count(logic [31:0] address);
    int entry;

    if (address < luma_base_of(0, 0) || address >= luma_base_of(16, 0))
      return;
    entry = int'((address - luma_base_of(0, 0)) >> 22);
    if (entry == 15) begin
      ref_slots = 16;
    end else if (entry < 8) begin
      ref_slots = 15 - entry;
    end else begin
      check_failed($sformatf("slot 15 read the planes of slot %0d, which no table of 8 to 16 entries gives", entry));
      ref_slots = 16;
    end
    $display("INFO slot 15 reads table entry %0d, so the table has %0d entries", entry, ref_slots);
    slot_probe_waiting = 1'b0;
    expand_partition(model_config, slot_probe_word, slot_probe_word, slot_probe_index, slot_probe_serial);
  endfunction

  function automatic void clear_requests();
    highest_line_pair = '{-1, -1};
    line_requests     = '{0, 0};
    fallback_beats    = 0;
  endfunction

  // ==========================================================================
  // Read data handshake
  // ==========================================================================

  // Space for every beat is reserved before its burst is issued, so rready
  // never falls outside fabric reset. Runs that reset the fabric domain leave
  // this off and rely on the slave's check, which allows for the release.
  bit rready_watch = 1'b0;

  assert property (@(posedge fabric_clk) disable iff (!rready_watch || !fabric_rst_n) m_axi_rready)
    else check_failed("m_axi_rready low outside fabric reset");

  // ==========================================================================
  // Output timing
  // ==========================================================================

  // Every output is driven from a register of its own domain, so it may
  // change only at that clock's rising edge, or while that domain's reset is
  // asserted. A change at any other moment comes from the other domain.
  bit      edge_watch     = 1'b0;
  realtime core_rise_ns   = -1.0;
  realtime fabric_rise_ns = -1.0;

  always @(posedge core_clk)
    core_rise_ns = $realtime;

  always @(posedge fabric_clk)
    fabric_rise_ns = $realtime;

  always @(cmd_ready or pix_valid or pix_data or pix_tag)
    if (edge_watch && core_rst_n && $realtime != core_rise_ns)
      check_failed($sformatf("core output changed %0.3f ns after a core_clk edge: cmd_ready %b pix_valid %b pix_tag %05h",
                             $realtime - core_rise_ns, cmd_ready, pix_valid, pix_tag));

  always @(m_axi_arvalid or m_axi_araddr or m_axi_arlen or m_axi_rready)
    if (edge_watch && fabric_rst_n && $realtime != fabric_rise_ns)
      check_failed($sformatf("AXI output changed %0.3f ns after a fabric_clk edge: arvalid %b araddr %h arlen %0d rready %b",
                             $realtime - fabric_rise_ns, m_axi_arvalid, m_axi_araddr, m_axi_arlen, m_axi_rready));

  // ==========================================================================
  // Addresses offered during a core reset
  // ==========================================================================

  // The fabric side may still offer queued requests at the first three
  // fabric_clk edges after core_rst_n falls, first seen here at up to the
  // fourth.
  localparam int PEER_RESET_EDGES = 4;

  int edges_in_core_reset = 0;
  bit offer_open          = 1'b0;

  function automatic void watch_core_reset_offers();
    if (core_rst_n)
      edges_in_core_reset = 0;
    else
      edges_in_core_reset++;
    if (fabric_rst_n && !core_rst_n && m_axi_arvalid && !offer_open && edges_in_core_reset > PEER_RESET_EDGES)
      check_failed($sformatf("new burst at %h offered %0d fabric edges into a core reset", m_axi_araddr,
                             edges_in_core_reset));
    offer_open = fabric_rst_n && m_axi_arvalid && !m_axi_arready;
  endfunction

  // ==========================================================================
  // Bursts other than whole window lines
  // ==========================================================================

  // Runs whose partitions all fit the window count every burst that is not
  // one 32-byte line. Bursts inside the listed partitions' rectangles are
  // allowed.
  bit          line_watch          = 1'b0;
  logic [63:0] line_watch_allowed[$];
  int          odd_bursts          = 0;
  int          odd_bursts_allowed  = 0;
  longint      first_odd_cycle     = -1;

  function automatic bit span_overlaps(logic [31:0] address, int beats, logic [31:0] low, logic [31:0] high);
    return 64'(address) + 64'(8 * beats) > 64'(low) && address <= high;
  endfunction

  // Whether a burst touches a byte of one partition word's luma or chroma
  // rectangle (interface section 3)
  function automatic bit burst_in_partition(frame_config_t config_value, logic [63:0] word, logic [31:0] address,
                                            int beats);
    int          width_px;
    int          height_px;
    int          picture_width;
    int          picture_height;
    int          mv_x;
    int          mv_y;
    int          x0;
    int          cx0;
    int          y;
    logic [31:0] line;
    logic [3:0]  slot;

    width_px       = size_of_code(word[36:35]);
    height_px      = size_of_code(word[34:33]);
    picture_width  = 16 * int'(config_value.width_mb);
    picture_height = 16 * int'(config_value.height_mb);
    mv_x           = int'($signed(word[25:12]));
    mv_y           = int'($signed(word[11:0]));
    slot           = table_slot(word[60:57]);
    x0             = 16 * int'(word[47:41]) + 4 * int'(word[40:39]) + (mv_x >>> 2) - 2;
    cx0            = 8 * int'(word[47:41]) + 2 * int'(word[40:39]) + (mv_x >>> 3);

    for (int row = 0; row < height_px + 5; row++) begin
      if (word[56])
        y = 2 * clamp(8 * int'(word[54:48]) + 4 * int'(word[38:37]) + (mv_y >>> 2) - 2 + row, 0,
                      picture_height / 2 - 1) + int'(word[55]);
      else
        y = clamp(16 * int'(word[54:48]) + 4 * int'(word[38:37]) + (mv_y >>> 2) - 2 + row, 0, picture_height - 1);
      line = config_value.luma_base[slot] + 32'(y) * 32'(config_value.stride);
      if (span_overlaps(address, beats, line + 32'(clamp(x0, 0, picture_width - 1)),
                        line + 32'(clamp(x0 + width_px + 4, 0, picture_width - 1))))
        return 1'b1;
    end

    for (int row = 0; row < height_px / 2 + 1; row++) begin
      if (word[56])
        y = 2 * clamp(chroma_top_row(word) + row, 0, picture_height / 4 - 1) + int'(word[55]);
      else
        y = clamp(chroma_top_row(word) + row, 0, picture_height / 2 - 1);
      line = config_value.chroma_base[slot] + 32'(y) * 32'(config_value.stride);
      if (span_overlaps(address, beats, line + 32'(2 * clamp(cx0, 0, picture_width / 2 - 1)),
                        line + 32'(2 * clamp(cx0 + width_px / 2, 0, picture_width / 2 - 1) + 1)))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Plane, row and column of an address, for messages
  function automatic string describe_address(logic [31:0] address);
    logic [31:0] plane_bytes;
    logic [31:0] offset;
    logic [31:0] base;

    plane_bytes = 32'(model_config.height_mb) * 32'd16 * 32'(model_config.stride);
    for (int slot = 0; slot < 16; slot++)
      for (int chroma = 0; chroma < 2; chroma++) begin
        base   = chroma ? model_config.chroma_base[slot] : model_config.luma_base[slot];
        offset = address - base;
        if (address >= base && offset < (chroma ? plane_bytes / 2 : plane_bytes) && model_config.stride != 0)
          return $sformatf("slot %0d %s row %0d byte %0d (column %0d)", slot, chroma ? "chroma" : "luma",
                           offset / 32'(model_config.stride), offset % 32'(model_config.stride),
                           (offset % 32'(model_config.stride)) / 16);
      end
    return "outside the configured planes";
  endfunction

  function automatic void watch_line(logic [31:0] address, logic [7:0] length);
    if (length == 8'd3 && address[4:0] == 5'd0)
      return;
    foreach (line_watch_allowed[i])
      if (burst_in_partition(model_config, line_watch_allowed[i], address, int'(length) + 1)) begin
        odd_bursts_allowed++;
        return;
      end
    odd_bursts++;
    if (first_odd_cycle < 0)
      first_odd_cycle = core_cycle;
    if (odd_bursts <= 4)
      $display("INFO burst of %0d beats at %h, %s, near core cycle %0d, %0d beats out", int'(length) + 1, address,
               describe_address(address), core_cycle, beats_checked);
  endfunction

  // ==========================================================================
  // Command driver and pixel back-pressure, at the falling edge
  // ==========================================================================

  logic [63:0] command_words[$];

  always @(negedge core_clk) begin
    if (scan_shift) begin
      cmd_valid = stimulus_random.percent(50);
      cmd_data  = stimulus_random.next();
      scan_in   = 8'(stimulus_random.next());
    end else if (!(cmd_valid && !command_taken)) begin
      if (command_words.size() > 0 && (!core_rst_n || !command_random.percent(command_gap_pct))) begin
        cmd_valid = 1'b1;
        cmd_data  = command_words.pop_front();
      end else begin
        cmd_valid = 1'b0;
        cmd_data  = command_random.next();
      end
    end
    command_taken = 1'b0;

    pix_ready = !pix_hold_low && !pix_random.percent(pix_stall_pct);
  end

  // ==========================================================================
  // Stimulus building
  // ==========================================================================

  function automatic void send_word(logic [63:0] word);
    command_words.push_back(word);
  endfunction

  function automatic void send_config(int register_number, logic [58:0] value);
    send_word(config_word(register_number, value));
  endfunction

  function automatic void send_frame(int width_mb, int height_mb);
    send_config(REG_FRAME, 59'(width_mb) | (59'(height_mb) << 8));
  endfunction

  function automatic void send_stride(int stride);
    send_config(REG_STRIDE, 59'(stride));
  endfunction

  function automatic void send_window(int slot0, int slot1);
    send_config(REG_WINDOW, 59'(slot0) | (59'(slot1) << 4));
  endfunction

  function automatic void send_bases(int slot, logic [31:0] luma, logic [31:0] chroma);
    send_config(REG_LUMA_BASE, (59'(slot) << 32) | 59'(luma));
    send_config(REG_CHROMA_BASE, (59'(slot) << 32) | 59'(chroma));
  endfunction

  function automatic void send_partition(partition_t part);
    partitions_sent++;
    if (part.bi) begin
      send_word(partition_word(part, 1'b0));
      send_word(partition_word(part, 1'b1));
    end else begin
      send_word(partition_word(part, part.list));
    end
  endfunction

  // Base of a slot's luma plane, chroma in the same 4 MB block. The offset
  // moves 4 KB boundaries into the middle of picture rows.
  function automatic logic [31:0] luma_base_of(int slot, int offset);
    return 32'h1000_0000 + 32'(slot) * 32'h0040_0000 + 32'(offset);
  endfunction

  function automatic logic [31:0] chroma_base_of(int slot, int offset);
    return luma_base_of(slot, offset) + 32'h0024_0000;
  endfunction

  function automatic void send_standard_config(int stride, int offset);
    send_frame(120, 68);
    send_stride(stride);
    for (int slot = 1; slot < 8; slot++)
      send_bases(slot, luma_base_of(slot, offset * slot), chroma_base_of(slot, offset * slot));
    send_window(WINDOW_SLOT0, WINDOW_SLOT1);
  endfunction

  function automatic partition_t partition_at(int mb_x, int mb_y, int blk_x, int blk_y, int width, int height);
    partition_t part;
    part        = '0;
    part.mb_x   = 7'(mb_x);
    part.mb_y   = 7'(mb_y);
    part.blk_x  = 2'(blk_x);
    part.blk_y  = 2'(blk_y);
    part.width  = 2'(width);
    part.height = 2'(height);
    part.slot0  = 4'(WINDOW_SLOT0);
    part.slot1  = 4'(WINDOW_SLOT1);
    return part;
  endfunction

  function automatic partition_t with_vectors(partition_t part, int mv_x0, int mv_y0, int mv_x1, int mv_y1);
    part.mv_x0 = 14'(mv_x0);
    part.mv_y0 = 12'(mv_y0);
    part.mv_x1 = 14'(mv_x1);
    part.mv_y1 = 12'(mv_y1);
    return part;
  endfunction

  function automatic int small_vector();
    return stimulus_random.range(-64, 63);
  endfunction

  // Random values are drawn one to a statement, because the order in which
  // the arguments of one call are evaluated is left to the C++ compiler.
  function automatic partition_t with_small_vectors(partition_t part);
    part.mv_x0 = 14'(small_vector());
    part.mv_y0 = 12'(small_vector());
    part.mv_x1 = 14'(small_vector());
    part.mv_y1 = 12'(small_vector());
    return part;
  endfunction

  function automatic int partition_count(int mode);
    case (mode)
      MODE_16X16: return 1;
      MODE_16X8:  return 2;
      MODE_8X16:  return 2;
      MODE_8X8:   return 4;
      default:    return 16;
    endcase
  endfunction

  // Partition i of a macroblock at (mb_x, mb_y), with zero vectors
  function automatic partition_t macroblock_partition(int mode, int i, int mb_x, int mb_y);
    case (mode)
      MODE_16X16: return partition_at(mb_x, mb_y, 0, 0, 2, 2);
      MODE_16X8:  return partition_at(mb_x, mb_y, 0, 2 * i, 2, 1);
      MODE_8X16:  return partition_at(mb_x, mb_y, 2 * i, 0, 1, 2);
      MODE_8X8:   return partition_at(mb_x, mb_y, 2 * (i % 2), 2 * (i / 2), 1, 1);
      default:    return partition_at(mb_x, mb_y, 2 * ((i / 4) % 2) + i % 2, 2 * (i / 8) + (i / 2) % 2, 0, 0);
    endcase
  endfunction

  // ==========================================================================
  // Reset sequences
  // ==========================================================================

  // Resets are asserted and released away from both clocks' edges
  task automatic assert_core_reset();
    @(posedge core_clk);
    #2.1;
    core_reset_now();
  endtask

  task automatic core_reset_now();
    core_rst_n = 1'b0;
    slave.note_core_reset();
    expected_beats.delete();
    command_words.delete();
    model_config    = reset_config();
    next_index      = '0;
    held_valid      = 1'b0;
    partitions_sent = partition_serial;
    cmd_valid       = 1'b0;
    command_taken   = 1'b0;
    latency_armed   = 1'b0;
  endtask

  task automatic release_core_reset();
    @(posedge core_clk);
    #2.1;
    core_rst_n = 1'b1;
    core_cycle = 0;
    ready_seen = 1'b0;
  endtask

  task automatic assert_fabric_reset();
    @(posedge fabric_clk);
    #1.9;
    fabric_rst_n = 1'b0;
  endtask

  task automatic release_fabric_reset();
    @(posedge fabric_clk);
    #1.9;
    fabric_rst_n = 1'b1;
  endtask

  // Both resets fall before the first clock edge, so that every register is
  // reset asynchronously before any output is judged
  task automatic power_up();
    #1;
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (6) @(posedge fabric_clk);
    release_fabric_reset();
    repeat (12) @(posedge core_clk);
    release_core_reset();
    edge_watch = 1'b1;
  endtask

  // ==========================================================================
  // Waiting and finishing
  // ==========================================================================

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  // Fabric cycles to wait between assert_fabric_reset and release_fabric_reset
  // for a drawn count: the count, raised where the reset, which lasts one
  // fabric period more than the wait, would be shorter than the interface
  // allows (4 core_clk and 3 fabric_clk periods) at the periods of this run
  function automatic int fabric_reset_wait(int drawn);
    int shortest;
    shortest = int'($ceil(shortest_reset_ns(fabric_period_ns, core_period_ns) / fabric_period_ns)) - 1;
    return drawn > shortest ? drawn : shortest;
  endfunction

  task automatic wait_drained();
    while (command_words.size() > 0 || cmd_valid || held_valid || expected_beats.size() > 0)
      @(posedge core_clk);
  endtask

  task automatic wait_beats(int count);
    while (beats_checked < count)
      @(posedge core_clk);
  endtask

  // Waits until the loaders have finished, with no address offered and no
  // burst outstanding for LOADS_DONE_CYCLES core cycles, or limit cycles in all
  localparam int LOADS_DONE_CYCLES = 100;

  task automatic wait_loads_done(int limit);
    int quiet;
    quiet = 0;
    for (int waited = 0; waited < limit && quiet < LOADS_DONE_CYCLES; waited++) begin
      core_cycles(1);
      quiet = (m_axi_arvalid || slave.outstanding() > 0) ? 0 : quiet + 1;
    end
  endtask

  // Ends a reset run. Once RECOVERY_BEATS more beats are out, more than the
  // return buffer holds, every beat that crossed near the last reset has
  // been checked, and a core reset drops the traffic still owed, whose beats
  // would only drain at the pace of the run's traffic.
  localparam int RECOVERY_BEATS = 300;

  task automatic drop_owed_traffic();
    wait_beats(beats_checked + RECOVERY_BEATS);
    $display("INFO %s: a core reset drops %0d beats owed and %0d command words not yet taken", test_name,
             expected_beats.size(), command_words.size());
    assert_core_reset();
    core_cycles(8);
    release_core_reset();
  endtask

  task automatic check_periods();
    real core_measured;
    real fabric_measured;
    core_measured   = (core_edge_time[1] - core_edge_time[0]) / 100.0;
    fabric_measured = (fabric_edge_time[1] - fabric_edge_time[0]) / 100.0;
    $display("INFO clock periods: core_clk %0.4f ns, fabric_clk %0.4f ns", core_measured, fabric_measured);
    if (core_measured < CORE_PERIOD_NS * (1.0 - PERIOD_TOLERANCE) || core_measured > CORE_PERIOD_NS * (1.0 + PERIOD_TOLERANCE))
      check_failed($sformatf("core_clk period %0.4f ns is not within 1%% of %0.3f ns", core_measured, CORE_PERIOD_NS));
    if (fabric_measured < FABRIC_PERIOD_NS * (1.0 - PERIOD_TOLERANCE) || fabric_measured > FABRIC_PERIOD_NS * (1.0 + PERIOD_TOLERANCE))
      check_failed($sformatf("fabric_clk period %0.4f ns is not within 1%% of %0.3f ns", fabric_measured, FABRIC_PERIOD_NS));
  endtask

  task automatic finish_run();
    int waited;

    wait_drained();
    core_cycles(TAIL_CYCLES);

    // Traffic must stop once every beat is out
    waited = 0;
    while ((slave.outstanding() > 0 || m_axi_arvalid) && waited < 4000) begin
      core_cycles(1);
      waited++;
    end
    if (slave.outstanding() > 0 || m_axi_arvalid)
      check_failed($sformatf("AXI traffic still going %0d cycles after the last beat: %0d bursts outstanding",
                             waited + TAIL_CYCLES, slave.outstanding()));
    if (expected_beats.size() > 0)
      check_failed($sformatf("%0d beats never arrived", expected_beats.size()));

    check_periods();
    $display("INFO %s: %0d commands, %0d partitions, %0d beats checked, %0d error rows on list 0, %0d on list 1",
             test_name, commands_accepted, partitions_checked, beats_checked, error_rows_seen[0], error_rows_seen[1]);
    $display("INFO AXI: %0d bursts (%0d row bursts), %0d beats, %0d error beats, %0d outstanding at most, %0d bursts ending on a 4 KB boundary",
             slave.burst_count, slave.row_burst_count, slave.beat_count, slave.error_beat_count, slave.max_outstanding,
             slave.page_end_count);
    if (error_count > 0) begin
      finish_failed($sformatf("%0d errors", error_count));
    end else if (more_runs) begin
      $display("INFO run %s passed", test_name);
    end else begin
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // ==========================================================================
  // Run: sustained workload
  // ==========================================================================

  // One partition of the workload, with the run's share of field and
  // fallback partitions
  function automatic partition_t workload_partition(bit b_row, int mb_x, int mb_y, int mode, int i);
    partition_t part;
    int         kind;

    part    = macroblock_partition(mode, i, mb_x, mb_y);
    part.bi = b_row;
    part    = with_small_vectors(part);

    if (stimulus_random.percent(5)) begin
      part.field  = 1'b1;
      part.parity = stimulus_random.range(0, 1) == 1;
      part.mv_y0  = 12'(stimulus_random.range(-16, 15));
      part.mv_y1  = 12'(stimulus_random.range(-16, 15));
    end

    if (stimulus_random.range(0, 999) < 30) begin
      kind = stimulus_random.range(0, 2);
      case (kind)
        0: part.slot0 = 4'(OTHER_SLOT0);
        1: begin
          if (b_row)
            part.slot1 = 4'(OTHER_SLOT1);
          else
            part.slot0 = 4'(OTHER_SLOT1);
        end
        default: begin
          part.mv_x0 = 14'(stimulus_random.range(0, 1) == 1 ? 1200 : -1200);
          part.mv_x1 = 14'(-1000);
        end
      endcase
    end
    return part;
  endfunction

  task automatic run_workload();
    int   modes [WORKLOAD_MACROBLOCKS];
    int   rest [$];
    int   stretch_first;
    int   serial;
    int   p_row_last;
    int   before_stretch;
    int   stretch_last;
    int   picked;
    real  cycles_per_mb;
    real  b_rows_per_mb;
    real  small_per_mb;

    run_limit_ns    = 4.5e6;
    command_gap_pct = 5;
    pix_stall_pct   = 10;

    // Modes: 72 of each over the run, sixteen 4x4 macroblocks in a row in
    // the second B row and the rest shuffled
    stretch_first = 240 + 50;
    for (int mode = 0; mode < 5; mode++)
      for (int n = 0; n < 72 - (mode == MODE_4X4 ? STRETCH_MACROBLOCKS : 0); n++)
        rest.push_back(mode);
    for (int mb = 0; mb < WORKLOAD_MACROBLOCKS; mb++) begin
      if (mb >= stretch_first && mb < stretch_first + STRETCH_MACROBLOCKS) begin
        modes[mb] = MODE_4X4;
      end else begin
        picked    = stimulus_random.range(0, rest.size() - 1);
        modes[mb] = rest[picked];
        rest.delete(picked);
      end
    end

    power_up();
    send_standard_config(1920, 0);

    serial         = 0;
    p_row_last     = 0;
    before_stretch = 0;
    stretch_last   = 0;
    for (int mb = 0; mb < WORKLOAD_MACROBLOCKS; mb++) begin
      bit b_row;
      b_row = mb >= 120;
      if (mb == stretch_first)
        before_stretch = serial - 1;
      for (int i = 0; i < partition_count(modes[mb]); i++) begin
        send_partition(workload_partition(b_row, mb % 120, 30 + mb / 120, modes[mb], i));
        serial++;
      end
      if (mb == 119)
        p_row_last = serial - 1;
      if (mb == stretch_first + STRETCH_MACROBLOCKS - 1)
        stretch_last = serial - 1;
    end
    $display("INFO workload: %0d partitions in %0d command words", serial, command_words.size());

    wait_drained();

    cycles_per_mb = real'(partition_end_edge[serial - 1] - first_command_edge) / WORKLOAD_MACROBLOCKS;
    b_rows_per_mb = real'(partition_end_edge[serial - 1] - partition_end_edge[p_row_last]) / 240.0;
    small_per_mb  = real'(partition_end_edge[stretch_last] - partition_end_edge[before_stretch]) / STRETCH_MACROBLOCKS;
    $display("FIGURE cycles_per_macroblock %0.1f", cycles_per_mb);
    $display("FIGURE b_rows_cycles_per_macroblock %0.1f", b_rows_per_mb);
    $display("FIGURE small_partitions_cycles_per_macroblock %0.1f", small_per_mb);
    if (cycles_per_mb > MAX_CYCLES_PER_MB)
      check_failed($sformatf("%0.1f core cycles a macroblock, above %0d", cycles_per_mb, MAX_CYCLES_PER_MB));

    finish_run();
  endtask

  // ==========================================================================
  // Run: window-hit latency
  // ==========================================================================

  task automatic measure_latency(partition_t part, string label);
    while (command_words.size() > 0 || cmd_valid || expected_beats.size() > 0 || pix_valid)
      core_cycles(1);
    core_cycles(400);

    latency_cycles      = -1;
    latency_arm_pending = 1'b1;
    send_partition(part);
    while (latency_arm_pending || latency_armed)
      core_cycles(1);
    $display("INFO hit latency of %s: %0d core cycles", label, latency_cycles);
    if (latency_cycles > worst_latency)
      worst_latency = latency_cycles;
  endtask

  task automatic run_latency();
    partition_t part;

    run_limit_ns    = 1.0e6;
    command_gap_pct = 0;
    pix_stall_pct   = 0;

    power_up();
    send_standard_config(2048, 0);

    // Start both windows at macroblock (10, 20) and let the loads finish
    for (int i = 0; i < 4; i++) begin
      part    = macroblock_partition(MODE_8X8, i, 10, 20);
      part.bi = 1'b1;
      send_partition(part);
    end
    wait_drained();
    wait_loads_done(3000);

    worst_latency = -1;
    part  = with_vectors(partition_at(10, 20, 1, 1, 0, 0), 4, -4, 0, 0);
    measure_latency(part, "a list 0 4x4 partition");
    part      = with_vectors(partition_at(10, 20, 2, 0, 1, 1), 0, 0, -8, 8);
    part.list = 1'b1;
    measure_latency(part, "a list 1 8x8 partition");
    part    = with_vectors(partition_at(10, 20, 0, 0, 2, 2), 8, 4, -4, 0);
    part.bi = 1'b1;
    measure_latency(part, "a bi-predicted 16x16 partition");

    $display("FIGURE hit_latency_cycles %0d", worst_latency);
    if (worst_latency > MAX_HIT_LATENCY)
      check_failed($sformatf("window-hit latency %0d core cycles, above %0d", worst_latency, MAX_HIT_LATENCY));
    finish_run();
  endtask

  // ==========================================================================
  // Traffic of a row of macroblocks
  // ==========================================================================

  // Random modes with small vectors, where fallback_pct of the partitions
  // use the other slots
  function automatic void send_row_traffic(int mb_y, int first_mb, int count, bit bi, int fallback_pct, int field_pct);
    for (int mb_x = first_mb; mb_x < first_mb + count; mb_x++)
      send_macroblock(stimulus_random.range(0, 4), mb_x, mb_y, bi, fallback_pct, field_pct);
  endfunction

  function automatic void send_macroblock(int mode, int mb_x, int mb_y, bit bi, int fallback_pct, int field_pct);
    partition_t part;

    for (int i = 0; i < partition_count(mode); i++) begin
      part    = macroblock_partition(mode, i, mb_x, mb_y);
      part.bi = bi;
      part    = with_small_vectors(part);
      if (stimulus_random.percent(field_pct)) begin
        part.field  = 1'b1;
        part.parity = stimulus_random.range(0, 1) == 1;
      end
      if (stimulus_random.percent(fallback_pct)) begin
        part.slot0 = 4'(OTHER_SLOT0);
        if (stimulus_random.range(0, 1) == 1)
          part.slot1 = 4'(OTHER_SLOT1);
      end
      send_partition(part);
    end
  endfunction

  // ==========================================================================
  // Run: core reset alone in mid-traffic
  // ==========================================================================

  task automatic run_core_reset();
    partition_t part;

    run_limit_ns = 2.0e6;

    power_up();
    send_frame(110, 60);
    send_stride(2048);
    for (int slot = 0; slot < 8; slot++)
      send_bases(slot, luma_base_of(slot, 64), chroma_base_of(slot, 64));
    send_window(3, 4);
    send_row_traffic(20, 0, 40, 1'b1, 5, 5);

    // Stop the address channel with bursts outstanding so that requests
    // queue up in the block, then reset the core domain. How full the
    // request FIFO is cannot be seen at the ports.
    wait_beats(300);
    for (int attempt = 0; attempt < 20; attempt++) begin
      for (int wait_cycles = 0; wait_cycles < 2000 && slave.outstanding() < 4; wait_cycles++)
        fabric_cycles(1);
      slave.hold_arready_low = 1'b1;
      fabric_cycles(24);
      if (m_axi_arvalid && slave.outstanding() > 0)
        break;
      slave.hold_arready_low = 1'b0;
      fabric_cycles(40);
    end
    $display("INFO core reset with %0d bursts outstanding, arvalid %0d, %0d beats out, %0d beats pending",
             slave.outstanding(), m_axi_arvalid, beats_checked, expected_beats.size());
    if (slave.outstanding() == 0 || !m_axi_arvalid)
      check_failed("core reset scenario not reached: no burst outstanding or no address waiting");
    assert_core_reset();

    // The first command after the reset uses the reset configuration. It
    // lies far right of the traffic before the reset and needs column 64,
    // so the window must advance with no partition classified before it.
    part       = placed_partition(60, 10, 0, 2, 1010, 0);
    part.slot0 = 4'd0;
    send_partition(part);
    part = with_vectors(partition_at(119, 67, 0, 0, 2, 2), 100, 100, 0, 0);
    part.slot0 = 4'd3;
    send_partition(part);
    send_standard_config(2048, 96);
    send_row_traffic(40, 20, 12, 1'b1, 5, 5);

    core_cycles(3);
    slave.hold_arready_low = 1'b0;
    core_cycles(7);
    release_core_reset();

    finish_run();
  endtask

  // ==========================================================================
  // Run: fabric reset alone in mid-traffic
  // ==========================================================================

  // Bursts cut off by a fabric reset must be issued again
  function automatic void check_reissue(string which);
    $display("INFO %s fabric reset cut off %0d bursts, first burst after it at fabric edge %0d",
             which, slave.outstanding_at_reset, slave.first_ar_after_reset);
    if (slave.outstanding_at_reset > 0 && slave.first_ar_after_reset < 0)
      check_failed($sformatf("no burst issued after the %s fabric reset", which));
  endfunction

  task automatic run_fabric_reset();
    partition_t part;
    int         fallback_serial;
    int         accepted_before;
    int         beats_before;
    int         cut_off;

    run_limit_ns = 2.0e6;

    power_up();
    send_standard_config(2048, 32);
    for (int mb_x = 10; mb_x < 15; mb_x++)
      send_macroblock(mb_x % 2 == 0 ? MODE_8X8 : MODE_16X8, mb_x, 25, 1'b1, 0, 0);

    // A bi-predicted 16x16 partition outside both windows
    fallback_serial = partitions_sent;
    part       = with_vectors(partition_at(15, 25, 0, 0, 2, 2), 20, -12, -16, 8);
    part.bi    = 1'b1;
    part.slot0 = 4'(OTHER_SLOT0);
    part.slot1 = 4'(OTHER_SLOT1);
    send_partition(part);
    for (int mb_x = 16; mb_x < 21; mb_x++)
      send_macroblock(mb_x % 2 == 0 ? MODE_8X16 : MODE_8X8, mb_x, 25, 1'b1, 0, 0);

    // Hold the output in the middle of the fallback partition's luma rows
    watch_serial = fallback_serial;
    watch_row    = 8;
    while (!watch_hit)
      core_cycles(1);
    pix_hold_low = 1'b1;
    core_cycles(20);

    accepted_before = commands_accepted;
    assert_fabric_reset();
    $display("INFO fabric reset with pix_ready held low, %0d beats out, %0d pending", beats_checked, expected_beats.size());
    send_macroblock(MODE_4X4, 21, 25, 1'b1, 0, 0);
    fabric_cycles(40);
    if (commands_accepted == accepted_before)
      check_failed("no command accepted while the fabric domain was in reset");
    release_fabric_reset();
    core_cycles(150);
    pix_hold_low = 1'b0;
    check_reissue("first");

    // A second fabric reset while output flows and bursts are out
    cut_off = slave.outstanding_at_reset;
    send_row_traffic(25, 23, 8, 1'b1, 10, 5);
    beats_before = beats_checked;
    wait_beats(beats_before + 150);
    for (int wait_cycles = 0; wait_cycles < 2000 && slave.outstanding() < 2; wait_cycles++)
      fabric_cycles(1);
    assert_fabric_reset();
    fabric_cycles(25);
    release_fabric_reset();
    core_cycles(100);
    check_reissue("second");
    if (cut_off + slave.outstanding_at_reset == 0)
      check_failed("fabric reset scenario not reached: no burst was in flight at either reset");

    // Resets with many bursts out and the rings full of unread beats, the
    // output stopped in the first round. After the release the address
    // channel stops, so that the bursts issued again back up, or a second
    // reset follows while they are being issued or are still out.
    slave.latency_min = 120;
    slave.latency_max = 260;
    for (int round = 0; round < 3; round++) begin
      send_row_traffic(26, 6 + 6 * round, 6, 1'b1, 40 + 30 * round, 5);
      pix_hold_low = round == 0;
      core_cycles(stimulus_random.range(300, 1200));
      assert_fabric_reset();
      fabric_cycles(fabric_reset_wait(stimulus_random.range(8, 40)));
      release_fabric_reset();
      case (round)
        0: begin
          slave.hold_arready_low = 1'b1;
          fabric_cycles(400);
          slave.hold_arready_low = 1'b0;
        end
        1: begin
          fabric_cycles(stimulus_random.range(2, 12));
          assert_fabric_reset();
          fabric_cycles(fabric_reset_wait(stimulus_random.range(4, 12)));
          release_fabric_reset();
        end
        default: begin
          fabric_cycles(stimulus_random.range(100, 200));
          assert_fabric_reset();
          fabric_cycles(fabric_reset_wait(stimulus_random.range(4, 12)));
          release_fabric_reset();
        end
      endcase
      core_cycles(40);
      pix_hold_low = 1'b0;
      check_reissue($sformatf("round %0d", round));
    end
    slave.latency_min = 60;
    slave.latency_max = 150;

    // Mostly fallback partitions, some with rows across a 4 KB boundary,
    // and resets at random moments, some in pairs and some with the output
    // stopped
    send_standard_config(1920, 32 * 23);
    for (int mb_x = 10; mb_x < 40; mb_x++) begin
      part       = with_small_vectors(partition_at(mb_x, 15, 0, 0, stimulus_random.range(0, 2),
                                                   stimulus_random.range(0, 2)));
      part.bi    = stimulus_random.range(0, 2) > 0;
      part.list  = stimulus_random.range(0, 1) == 1;
      part.slot0 = 4'(OTHER_SLOT0);
      part.slot1 = 4'(OTHER_SLOT1);
      if (mb_x % 3 == 0)
        part = straddling_partition(part, luma_base_of(OTHER_SLOT0, 32 * 23 * OTHER_SLOT0), 1920, 2 * (mb_x % 12));
      send_partition(part);
      if (mb_x % 2 == 0)
        send_macroblock(MODE_8X8, mb_x, 15, 1'b1, 30, 0);
    end
    for (int n = 0; n < 14; n++) begin
      core_cycles(stimulus_random.range(100, 700));
      pix_hold_low = stimulus_random.percent(40);
      core_cycles(stimulus_random.range(0, 200));
      assert_fabric_reset();
      fabric_cycles(fabric_reset_wait(stimulus_random.range(3, 30)));
      release_fabric_reset();
      if (stimulus_random.percent(30)) begin
        fabric_cycles(stimulus_random.range(2, 80));
        assert_fabric_reset();
        fabric_cycles(fabric_reset_wait(stimulus_random.range(3, 30)));
        release_fabric_reset();
      end
      core_cycles(stimulus_random.range(0, 100));
      pix_hold_low = 1'b0;
    end

    // Resets that land with at least eight bursts accepted by the slave and
    // not yet returned, with the output flowing and then stopped
    slave.latency_min = 120;
    slave.latency_max = 260;
    for (int round = 0; round < 3; round++) begin
      send_row_traffic(27, 10 + 8 * round, 4, 1'b1, 10, 5);
      wait_beats(beats_checked + 150);
      pix_hold_low = round == 2;
      for (int wait_cycles = 0; wait_cycles < 4000; wait_cycles++) begin
        @(posedge fabric_clk);
        #1.9;
        if (slave.outstanding() >= MIN_OUTSTANDING)
          break;
      end
      fabric_rst_n = 1'b0;
      fabric_cycles(stimulus_random.range(5, 20));
      $display("INFO fabric reset with %0d bursts outstanding at the slave, %0d beats out, %0d pending",
               slave.accepted_at_reset, beats_checked, expected_beats.size());
      if (slave.accepted_at_reset < MIN_OUTSTANDING)
        check_failed($sformatf("fabric reset landed with %0d bursts outstanding, fewer than %0d",
                               slave.accepted_at_reset, MIN_OUTSTANDING));
      release_fabric_reset();
      core_cycles(200);
      pix_hold_low = 1'b0;
      check_reissue($sformatf("outstanding round %0d", round));
    end
    slave.latency_min = 60;
    slave.latency_max = 150;

    drop_owed_traffic();
    finish_run();
  endtask

  // ==========================================================================
  // Run: AXI error responses and long stalls
  // ==========================================================================

  task automatic run_axi_errors();
    logic [31:0] luma0;
    logic [31:0] luma1;
    logic [31:0] chroma0;
    logic [31:0] other;
    int          stride;

    run_limit_ns = 3.0e6;
    stride       = 2048;
    bad_line_per_mil         = 30;
    slave.long_stall_per_mil = 2;
    slave.long_stall_cycles  = 300;

    luma0   = luma_base_of(WINDOW_SLOT0, 0);
    luma1   = luma_base_of(WINDOW_SLOT1, 0);
    chroma0 = chroma_base_of(WINDOW_SLOT0, 0);
    other   = luma_base_of(OTHER_SLOT0, 0);

    // A whole luma row of list 0, single lines of list 1, chroma lines of
    // list 0 and a block of the fallback slot
    bad_ranges.push_back('{low: luma0 + 32'((16 * 22 + 5) * stride), high: luma0 + 32'((16 * 22 + 6) * stride)});
    for (int column = 4; column < 16; column += 3)
      bad_ranges.push_back('{low: luma1 + 32'((16 * 22 + 10) * stride + 16 * column),
                             high: luma1 + 32'((16 * 22 + 10) * stride + 16 * column + 32)});
    bad_ranges.push_back('{low: chroma0 + 32'((8 * 22 + 3) * stride + 8 * 2 * 10), high: chroma0 + 32'((8 * 22 + 3) * stride + 8 * 2 * 10 + 96)});
    for (int row = 16 * 22 - 4; row < 16 * 22 + 20; row += 3)
      bad_ranges.push_back('{low: other + 32'(row * stride + 16 * 8), high: other + 32'(row * stride + 16 * 8 + 32)});

    power_up();
    send_standard_config(stride, 0);
    send_row_traffic(22, 4, 12, 1'b1, 15, 5);
    send_row_traffic(22, 0, 4, 1'b0, 20, 0);

    // Fallback rows and window lines interleaved, both with scattered errors
    send_row_traffic(23, 20, 6, 1'b1, 50, 5);

    wait_drained();
    if (error_rows_seen[0] == 0 || error_rows_seen[1] == 0)
      check_failed($sformatf("error scenario not reached: %0d error rows on list 0, %0d on list 1",
                             error_rows_seen[0], error_rows_seen[1]));
    finish_run();
  endtask

  // ==========================================================================
  // Run: configuration barriers
  // ==========================================================================

  // Rounds of random packets, each followed by partitions
  localparam int CONFIG_PHASES = 3;

  task automatic run_config_barrier();
    partition_t part;
    int         width_mb;
    int         height_mb;
    int         window_slots [2];
    int         count;
    int         strides [4] = '{1920, 2048, 2560, 4096};

    run_limit_ns    = 2.5e6;
    command_gap_pct = 0;

    power_up();

    // Reset configuration: every slot at address 0, stride 1920
    part = with_vectors(partition_at(30, 20, 0, 0, 2, 2), 12, -8, 0, 0);
    send_partition(part);
    part = with_vectors(partition_at(31, 20, 2, 2, 1, 1), 0, 0, -20, 4);
    part.bi    = 1'b1;
    part.slot0 = 4'd0;
    part.slot1 = 4'd3;
    send_partition(part);

    // Table size, then slots up to 15 with the modulo rule
    wait_drained();
    find_slot_count();

    width_mb     = 120;
    height_mb    = 68;
    window_slots = '{WINDOW_SLOT0, WINDOW_SLOT1};
    send_standard_config(1920, 0);
    for (int phase = 0; phase < CONFIG_PHASES; phase++) begin
      count = stimulus_random.range(1, 4);
      for (int n = 0; n < count; n++) begin
        int          kind;
        int          slot;
        int          list;
        logic [58:0] noise;
        kind  = stimulus_random.range(0, 6);
        slot  = stimulus_random.range(0, 15);
        list  = stimulus_random.range(0, 1);
        noise = 59'(stimulus_random.next());
        case (kind)
          0: begin
            width_mb  = stimulus_random.range(20, 120);
            height_mb = stimulus_random.range(4, 68);
            send_config(REG_FRAME, {noise[58:15], 7'(height_mb), noise[7], 7'(width_mb)});
          end
          1: send_config(REG_STRIDE, {noise[58:16], 16'(strides[stimulus_random.range(0, 3)])});
          2: begin
            window_slots[list] = slot;
            send_config(REG_WINDOW, {noise[58:8], 4'(window_slots[1]), 4'(window_slots[0])});
          end
          3: send_config(REG_LUMA_BASE, {noise[58:36], 4'(slot), luma_base_of(slot, 32 * stimulus_random.range(0, 200))});
          4: send_config(REG_CHROMA_BASE, {noise[58:36], 4'(slot), chroma_base_of(slot, 32 * stimulus_random.range(0, 200))});
          5: send_word({1'b1, 4'(stimulus_random.range(5, 15)), noise});
          default: begin
            slot = window_slots[list];
            send_bases(slot, luma_base_of(slot, 32 * (phase + 1)), chroma_base_of(slot, 32 * (phase + 1)));
          end
        endcase
      end

      // Partitions straight after the packets, mostly in the window slots at
      // one macroblock row, and one pushed past the picture's far corner
      count = stimulus_random.range(3, 9);
      for (int i = 0; i < count; i++) begin
        int mode;
        int mb_x;
        mode       = stimulus_random.range(0, 3);
        mb_x       = stimulus_random.range(0, width_mb - 1) / 4 + width_mb / 2;
        part       = macroblock_partition(mode, 0, mb_x, height_mb / 2);
        part.bi    = stimulus_random.range(0, 2) > 0;
        part.list  = stimulus_random.range(0, 1) == 1;
        part.slot0 = 4'(window_slots[0]);
        part.slot1 = 4'(window_slots[1]);
        if (stimulus_random.percent(25))
          part.slot0 = 4'(stimulus_random.range(0, 15));
        if (stimulus_random.percent(15))
          part.slot1 = 4'(stimulus_random.range(0, 15));
        part       = with_small_vectors(part);
        send_partition(part);
      end
      part    = with_vectors(partition_at(width_mb - 1, height_mb - 1, 3, 3, 0, 0), 200, 120, 0, 0);
      part.bi = 1'b1;
      send_partition(part);

      // Some packets wait for the output to finish, others follow at once
      if (phase % 3 == 2)
        wait_drained();
    end

    // Unlisted registers carrying every slot number and random addresses,
    // then one partition in each table entry, which must still read the
    // planes written before
    for (int register_number = 5; register_number < 16; register_number++) begin
      send_word({1'b1, 4'(register_number), 23'(stimulus_random.next()), 4'(register_number - 5),
                 32'(stimulus_random.next())});
      send_word({1'b1, 4'(register_number), 23'(stimulus_random.next()), 4'(register_number + 3),
                 32'(stimulus_random.next())});
    end
    for (int slot = 0; slot < 8; slot++) begin
      part       = with_small_vectors(partition_at(width_mb / 2, height_mb / 2, 0, 0, 0, 0));
      part.list  = slot % 2 == 1;
      part.slot0 = 4'(slot);
      part.slot1 = 4'(slot);
      send_partition(part);
    end

    finish_run();
  endtask

  task automatic find_slot_count();
    partition_t part;

    for (int slot = 15; slot >= 0; slot--)
      send_bases(slot, luma_base_of(slot, 0), chroma_base_of(slot, 0));
    part       = with_small_vectors(partition_at(50, 30, 0, 0, 1, 1));
    part.slot0 = 4'd15;
    slot_probe_armed = 1'b1;
    send_partition(part);
    while (slot_probe_armed || slot_probe_waiting)
      core_cycles(1);
    wait_drained();
  endtask

  // ==========================================================================
  // Run: field partitions and picture edges
  // ==========================================================================

  function automatic void send_edge_partition(int mb_x, int mb_y, int mv_x, int mv_y, int size_code);
    partition_t part;
    int         blk_x;
    int         blk_y;
    int         jitter_x;
    int         jitter_y;

    blk_x      = stimulus_random.range(0, 3);
    blk_y      = stimulus_random.range(0, 3);
    part       = partition_at(mb_x, mb_y, size_code == 2 ? 0 : blk_x & (size_code == 1 ? 2 : 3),
                              size_code == 2 ? 0 : blk_y & (size_code == 1 ? 2 : 3), size_code, size_code);
    part.bi    = stimulus_random.range(0, 1) == 1;
    part.list  = stimulus_random.range(0, 1) == 1;
    part.field = stimulus_random.range(0, 2) == 0;
    part.parity = stimulus_random.range(0, 1) == 1;
    jitter_x   = small_vector();
    jitter_y   = small_vector();
    part       = with_vectors(part, mv_x, mv_y, -mv_x / 2 + jitter_x, -mv_y / 2 + jitter_y);
    send_partition(part);
  endfunction

  task automatic run_field_edges();
    partition_t part;
    int         corners_x [3] = '{0, 60, 119};
    int         corners_y [3] = '{0, 34, 67};
    int         vectors_x [7] = '{0, -8192, 8191, -200, 200, -2400, 2400};
    int         vectors_y [7] = '{0, -2048, 2047, -120, 120, -700, 700};

    run_limit_ns = 2.5e6;

    power_up();
    send_standard_config(2048, 0);

    // Field partitions of both parities in the middle of the picture
    for (int i = 0; i < 16; i++) begin
      part        = macroblock_partition(i % 5, 0, 40 + i / 3, 30);
      part.field  = 1'b1;
      part.parity = i % 2;
      part.bi     = i % 3 != 0;
      part.list   = i % 4 == 0;
      part        = with_small_vectors(part);
      part.mv_y0  = 12'(stimulus_random.range(-24, 24));
      part.mv_y1  = 12'(stimulus_random.range(-24, 24));
      send_partition(part);
    end

    // Edges and corners, with vectors that reach past each edge
    foreach (corners_x[i])
      foreach (corners_y[j])
        for (int k = 0; k < 4; k++)
          send_edge_partition(corners_x[i], corners_y[j], vectors_x[(12 * i + 4 * j + k) % 7],
                              vectors_y[(12 * i + 4 * j + 2 * k) % 7], k % 3);

    // Size code 3 and reserved bits, which count as 16 and are ignored. The
    // frame partition's opposite bit is ignored too.
    part          = with_vectors(partition_at(119, 67, 0, 0, 3, 3), 40, 40, 0, 0);
    part.opposite = 1'b1;
    part.reserved = 6'h15;
    send_partition(part);
    part          = with_vectors(partition_at(0, 0, 0, 0, 3, 1), -40, -40, 0, 0);
    part.opposite = 1'b0;
    part.reserved = 6'h2A;
    part.field    = 1'b1;
    part.parity   = 1'b1;
    send_partition(part);

    // Fallback rows clamped at the left and right edges, at every byte
    // alignment, and rows wholly outside the picture on each side
    for (int k = 0; k < 8; k++) begin
      part        = placed_partition(k % 2 == 0 ? 0 : 119, k < 4 ? 0 : 67, 0, k % 3,
                                     k % 2 == 0 ? -300 - 5 * k : 2000 + 3 * k, k % 2 == 0 ? 1950 : -60);
      part.mv_y0  = 12'(k < 4 ? -400 - 4 * k : 400 + 4 * k);
      part.mv_y1  = 12'(k < 4 ? 300 : -300);
      part.slot0  = 4'(OTHER_SLOT0);
      part.slot1  = 4'(OTHER_SLOT1);
      part.bi     = k % 3 != 2;
      part.list   = k % 3 == 2;
      part.field  = k % 4 == 1;
      part.parity = k % 2 == 1;
      send_partition(part);
    end
    for (int k = 0; k < 16; k++) begin
      part        = placed_partition(k % 2 == 0 ? 0 : 119, 20 + k / 4, 0, k % 3, k % 2 == 0 ? k - 14 : 1900 + k,
                                     k % 2 == 0 ? k - 20 : 1896 + k);
      part.slot0  = 4'(OTHER_SLOT0);
      part.slot1  = 4'(OTHER_SLOT1);
      part.bi     = k % 4 == 3;
      part.list   = k % 4 == 1;
      part.field  = k % 5 == 0;
      part.parity = k % 3 == 0;
      send_partition(part);
    end

    // A small picture: 384 by 80 pixels
    send_frame(24, 5);
    send_stride(512);
    foreach (corners_x[i])
      for (int k = 0; k < 4; k++)
        send_edge_partition(i == 0 ? 0 : (i == 1 ? 12 : 23), (k + i) % 5, vectors_x[(4 * i + k) % 7],
                            vectors_y[(4 * i + k + 3) % 7], k % 3);

    finish_run();
  endtask

  // ==========================================================================
  // Run: pan with opposite vectors in the two lists
  // ==========================================================================

  // Two rounds of the nine pan widths
  localparam int PAN_MACROBLOCKS = 18;

  task automatic run_pan();
    partition_t part;
    int         modes [3] = '{MODE_16X16, MODE_8X8, MODE_16X8};
    int         pan_px;

    run_limit_ns = 2.5e6;

    power_up();
    send_standard_config(2048, 0);
    for (int mb_x = 0; mb_x < PAN_MACROBLOCKS; mb_x++) begin
      pan_px = 36 + (mb_x % 9);
      for (int i = 0; i < partition_count(modes[mb_x % 3]); i++) begin
        part       = macroblock_partition(modes[mb_x % 3], i, mb_x, 40);
        part.bi    = 1'b1;
        part       = with_small_vectors(part);
        part.mv_x0 = 14'(-4 * pan_px + int'($signed(part.mv_x0)) / 16);
        part.mv_x1 = 14'(4 * pan_px + int'($signed(part.mv_x1)) / 16);
        part.mv_y0 = 12'(int'($signed(part.mv_y0)) / 8);
        part.mv_y1 = 12'(int'($signed(part.mv_y1)) / 8);
        send_partition(part);
      end
    end
    wait_drained();

    // Row 44 starts both windows at pair 3. Two crossing hits read list 0's
    // oldest pair and list 1's newest, list 0 partitions on the oldest pair
    // fill its table behind them with the output stopped, and one more waits
    // in classification. A list 1 partition right of its window follows.
    clear_requests();
    pix_hold_low = 1'b1;
    send_placed(10, 44, 0, 2, 102, 198, 1'b1, 1'b0);
    send_placed(11, 44, 0, 2, 104, 196, 1'b1, 1'b0);
    for (int n = 0; n < 7; n++)
      send_placed(10 + n % 2, 44, 2 * (n % 2), n % 2, 96 + 5 * n, 0, 1'b0, 1'b0);
    send_placed(11, 44, 2, 1, 100, 0, 1'b0, 1'b0);
    send_placed(11, 44, 0, 2, 0, 228, 1'b0, 1'b1);
    core_cycles(3000);
    $display("INFO pan: with the output stopped, lines requested up to pair %0d on list 0 and %0d on list 1",
             highest_line_pair[0], highest_line_pair[1]);
    pix_hold_low = 1'b0;
    for (int mb_x = 12; mb_x < 16; mb_x++) begin
      part       = macroblock_partition(MODE_8X8, mb_x % 4, mb_x, 44);
      part.bi    = 1'b1;
      part       = with_small_vectors(part);
      part.mv_x0 = 14'(-4 * 40 + int'($signed(part.mv_x0)) / 16);
      part.mv_x1 = 14'(4 * 40 + int'($signed(part.mv_x1)) / 16);
      send_partition(part);
    end
    finish_run();
  endtask

  // ==========================================================================
  // Run: partitions on the oldest column pair as the window advances
  // ==========================================================================

  // A partition at macroblock mb_x whose left edge is at pixel left_px
  function automatic partition_t partition_with_left_edge(int mb_x, int mb_y, int left_px, int size_code, bit bi, bit list);
    partition_t part;
    int         blk_x;
    int         mv_x;
    blk_x     = size_code == 2 ? 0 : (size_code == 1 ? 2 * stimulus_random.range(0, 1) : stimulus_random.range(0, 3));
    part      = partition_at(mb_x, mb_y, blk_x, 0, size_code, size_code);
    part.bi   = bi;
    part.list = list;
    mv_x      = 4 * (left_px + 2 - 16 * mb_x - 4 * blk_x) + stimulus_random.range(0, 3);
    part      = with_small_vectors(part);
    part.mv_x0 = 14'(mv_x);
    part.mv_x1 = 14'(mv_x);
    return part;
  endfunction

  // Twelve releases of the oldest pair
  localparam int RACE_MACROBLOCKS = 24;

  task automatic run_release_race();
    partition_t part;
    int oldest_pair;
    int previous_pair;
    int column;
    int offset;
    int size;

    run_limit_ns    = 2.5e6;
    command_gap_pct = 30;

    power_up();
    send_standard_config(2048, 0);
    previous_pair = 0;
    for (int mb_x = 3; mb_x < 3 + RACE_MACROBLOCKS; mb_x++) begin
      // Oldest pair once the demand column, four right of mb_x, is loaded
      oldest_pair = (mb_x + 4) / 2 - 3;

      // Ordinary partitions that move the demand column on
      send_partition(partition_with_left_edge(mb_x, 20, 16 * mb_x, 1, 1'b1, 1'b0));

      // A burst with left edges on both columns of the oldest pair
      for (int n = 0; n < 6; n++) begin
        column = 2 * oldest_pair + n % 2;
        offset = stimulus_random.range(0, 15);
        size   = stimulus_random.range(0, 1);
        send_partition(partition_with_left_edge(mb_x, 20, 16 * column + offset, size, n % 3 == 0, n % 2 == 1));
      end

      // Left edges in the pair just released, or about to be
      if (previous_pair != oldest_pair)
        for (int n = 0; n < 2; n++)
          send_partition(partition_with_left_edge(mb_x, 20, 32 * previous_pair + 16 * n + 3, 0, 1'b1, 1'b0));
      previous_pair = oldest_pair;
    end
    wait_drained();

    // Row 24 starts list 0's window at pair 8 with the demand column at 24,
    // so the loader must release pair 8. With the output stopped, four
    // fallback partitions fill the fallback table and a miss left of pair 8
    // waits in classification while the loader waits to release.
    clear_requests();
    pix_hold_low = 1'b1;
    send_placed(20, 24, 0, 2, 318, 0, 1'b0, 1'b0);
    for (int n = 0; n < 4; n++) begin
      part       = with_small_vectors(partition_at(20, 24, 2 * (n % 2), 0, 1, 1));
      part.slot0 = 4'(OTHER_SLOT0);
      send_partition(part);
    end
    send_placed(20, 24, 0, 1, 230, 0, 1'b0, 1'b0);
    send_placed(21, 24, 0, 1, 340, 0, 1'b0, 1'b0);
    send_placed(22, 24, 0, 2, 360, 0, 1'b0, 1'b0);
    core_cycles(3000);
    $display("INFO release_race: with the output stopped, list 0 lines requested up to pair %0d", highest_line_pair[0]);
    pix_hold_low = 1'b0;
    finish_run();
  endtask

  // ==========================================================================
  // Run: bi-predicted partitions with both lists outside the windows
  // ==========================================================================

  // Moves list 0 of a partition to macroblock column 60, with a vector that
  // makes one luma row straddle a 4 KB boundary of the plane at base
  function automatic partition_t straddling_partition(partition_t part, logic [31:0] base, int stride, int first_dy);
    int          boundary_x;
    logic [31:0] row_start;
    for (int dy = first_dy; dy < 64; dy++) begin
      row_start  = base + 32'((16 * int'(part.mb_y) + dy) * stride);
      boundary_x = int'((32'h1000 - row_start[11:0]) & 32'hFFF);
      if (boundary_x > 64 && boundary_x < 16 * 120 - 64) begin
        part.mb_x  = 7'd60;
        part.mv_x0 = 14'(4 * (boundary_x - 10 + 2 - 16 * 60));
        part.mv_y0 = 12'(4 * (dy + 2));
        return part;
      end
    end
    return part;
  endfunction

  task automatic run_bi_fallback();
    partition_t part;
    int         straddles;

    run_limit_ns    = 2.5e6;
    command_gap_pct = 0;

    power_up();
    send_standard_config(1920, 32 * 23);
    straddles = 0;
    for (int mb_x = 10; mb_x < 22; mb_x++) begin
      // Window hit
      part    = with_small_vectors(partition_at(mb_x, 15, 0, 0, 2, 2));
      part.bi = 1'b1;
      send_partition(part);

      // Both lists in other slots, one straddling a 4 KB boundary
      part       = with_small_vectors(partition_at(mb_x, 15, 0, 0, 2, 2));
      part.bi    = 1'b1;
      part.slot0 = 4'(OTHER_SLOT0);
      part.slot1 = 4'(OTHER_SLOT1);
      part = straddling_partition(part, luma_base_of(OTHER_SLOT0, 32 * 23 * OTHER_SLOT0), 1920, 2 * (mb_x % 12));
      if (part.mb_x == 7'd60)
        straddles++;
      send_partition(part);

      // Both lists with vectors far outside their windows
      part    = with_vectors(partition_at(mb_x, 15, 0, 0, 2, 2), 1600, -300, -1600, 300);
      part.bi = 1'b1;
      send_partition(part);

      // Window hit, then list 1 alone outside its window
      part    = with_small_vectors(partition_at(mb_x, 15, 0, 0, 2, 2));
      part.bi = 1'b1;
      send_partition(part);
      part.slot1 = 4'(OTHER_SLOT1);
      send_partition(part);
    end
    if (straddles == 0)
      check_failed("no fallback row straddles a 4 KB boundary");
    finish_run();
  endtask

  // ==========================================================================
  // Run: corners found by the protocol models
  // ==========================================================================

  // A partition placed by the left pixel of each list's luma rectangle. Its
  // luma columns run from left_px / 16 to (left_px + width + 4) / 16, and its
  // chroma bytes lie inside them.
  function automatic partition_t placed_partition(int mb_x, int mb_y, int blk_x, int size_code,
                                                 int left_px0, int left_px1);
    partition_t part;
    int         fraction;
    part       = partition_at(mb_x, mb_y, blk_x, 0, size_code, size_code);
    fraction   = stimulus_random.range(0, 3);
    part.mv_x0 = 14'(4 * (left_px0 + 2 - 16 * mb_x - 4 * blk_x) + fraction);
    part.mv_x1 = 14'(4 * (left_px1 + 2 - 16 * mb_x - 4 * blk_x) + fraction);
    part.mv_y0 = 12'(stimulus_random.range(-12, 12));
    part.mv_y1 = 12'(stimulus_random.range(-12, 12));
    return part;
  endfunction

  function automatic void send_placed(int mb_x, int mb_y, int blk_x, int size_code, int left_px0, int left_px1,
                                      bit bi, bit list);
    partition_t part;
    part      = placed_partition(mb_x, mb_y, blk_x, size_code, left_px0, left_px1);
    part.bi   = bi;
    part.list = list;
    send_partition(part);
  endfunction

  function automatic void check_line_pair(string phase, int list, int pair);
    $display("INFO %s: list %0d requested %0d window lines, up to pair %0d", phase, list, line_requests[list],
             highest_line_pair[list]);
    if (highest_line_pair[list] < pair)
      check_failed($sformatf("%s: list %0d never requested pair %0d, which its demand column reaches", phase, list, pair));
  endfunction

  // The first partition of row 10 starts both windows at pair 9 with the
  // demand column at 25, and needs that column. Partitions three and six
  // macroblocks to the left follow at once, before the loader reaches pair
  // 12, and the barrier then waits for the first partition's last beat.
  task automatic column_step_back();
    clear_requests();
    send_placed(21, 10, 0, 2, 386, 386, 1'b1, 1'b0);
    send_placed(18, 10, 0, 1, 292, 296, 1'b1, 1'b0);
    send_placed(18, 10, 2, 1, 280, 282, 1'b0, 1'b0);
    send_placed(15, 10, 0, 2, 246, 250, 1'b0, 1'b1);
    send_window(WINDOW_SLOT0, WINDOW_SLOT1);
    wait_drained();
    check_line_pair("column_step_back", 0, 12);
    check_line_pair("column_step_back", 1, 12);

    // Windows started again after the barrier
    send_macroblock(MODE_8X8, 19, 10, 1'b1, 0, 0);
    send_macroblock(MODE_16X16, 20, 10, 1'b1, 0, 0);
    wait_drained();
  endtask

  task automatic row_change();
    // The last partition of row 12 raises the demand column to 38 with the
    // output held, and row 13 starts at column 0 behind it
    for (int mb_x = 30; mb_x < 34; mb_x++)
      send_macroblock(mb_x % 2 == 0 ? MODE_16X8 : MODE_8X8, mb_x, 12, 1'b1, 0, 0);
    wait_drained();
    pix_hold_low = 1'b1;
    send_placed(34, 12, 0, 2, 546, 550, 1'b1, 1'b0);
    send_macroblock(MODE_16X16, 0, 13, 1'b1, 0, 0);
    for (int mb_x = 1; mb_x < 4; mb_x++)
      send_macroblock(MODE_8X8, mb_x, 13, 1'b1, 0, 0);
    send_placed(4, 13, 0, 2, 100, 104, 1'b1, 1'b0);
    core_cycles(1500);
    pix_hold_low = 1'b0;
    wait_drained();

    // Row 14 ends at macroblock 4 on both lists, so the lines of pair 4 wait
    // for pair 0, which the first two partitions hold while the output is
    // stopped. Row 15 then starts with its left column in pair 0.
    clear_requests();
    pix_hold_low = 1'b1;
    send_placed(0, 14, 0, 2, -2, -2, 1'b1, 1'b0);
    send_placed(1, 14, 0, 2, 10, 10, 1'b1, 1'b0);
    for (int mb_x = 2; mb_x < 5; mb_x++)
      send_macroblock(MODE_8X16, mb_x, 14, 1'b1, 0, 0);
    send_placed(0, 15, 0, 2, 0, 0, 1'b1, 1'b0);
    send_macroblock(MODE_8X8, 1, 15, 1'b1, 0, 0);
    core_cycles(3000);
    $display("INFO row_change: row 14 ended with lines requested up to pair %0d on list 0 and %0d on list 1",
             highest_line_pair[0], highest_line_pair[1]);
    pix_hold_low = 1'b0;
    wait_drained();

    // The same for list 1 alone, with the address channel stopped while the
    // row's partitions drain and the loader still has lines of pair 4 to ask
    clear_requests();
    pix_hold_low = 1'b1;
    send_placed(0, 20, 0, 2, 0, -2, 1'b0, 1'b1);
    send_placed(1, 20, 0, 2, 0, 12, 1'b0, 1'b1);
    for (int mb_x = 2; mb_x < 5; mb_x++) begin
      send_placed(mb_x, 20, 0, 1, 0, 16 * mb_x + 3, 1'b0, 1'b1);
      send_placed(mb_x, 20, 2, 1, 0, 16 * mb_x + 9, 1'b0, 1'b1);
    end
    send_placed(0, 21, 0, 2, 0, 1, 1'b0, 1'b1);
    send_placed(3, 21, 0, 2, 0, 100, 1'b0, 1'b1);
    core_cycles(2000);
    slave.hold_arready_low = 1'b1;
    pix_hold_low           = 1'b0;
    fabric_cycles(600);
    slave.hold_arready_low = 1'b0;
    wait_drained();
  endtask

  task automatic wait_for_columns();
    // After the window of row 16 has settled on pairs 19 to 22, a partition
    // at macroblock 42 reaches column 46
    send_placed(40, 16, 0, 2, 632, 634, 1'b1, 1'b0);
    wait_drained();
    wait_loads_done(2500);
    clear_requests();
    send_placed(42, 16, 0, 2, 722, 724, 1'b1, 1'b0);
    wait_drained();
    check_line_pair("wait_for_columns", 0, 23);
    check_line_pair("wait_for_columns", 1, 23);

    // Again with the oldest pair held by a partition in flight
    clear_requests();
    pix_hold_low = 1'b1;
    send_placed(42, 16, 0, 1, 645, 645, 1'b0, 1'b0);
    send_placed(44, 16, 0, 2, 755, 755, 1'b0, 1'b0);
    core_cycles(1500);
    pix_hold_low = 1'b0;
    wait_drained();
    check_line_pair("wait_for_columns", 0, 24);

    // List 1 alone, then bi-predicted partitions where only list 1 and only
    // list 0 must wait
    clear_requests();
    send_placed(45, 16, 0, 2, 0, 771, 1'b0, 1'b1);
    send_placed(46, 16, 0, 2, 700, 790, 1'b1, 1'b0);
    send_placed(48, 16, 0, 2, 820, 760, 1'b1, 1'b0);
    wait_drained();
    check_line_pair("wait_for_columns", 0, 26);
    check_line_pair("wait_for_columns", 1, 26);
  endtask

  // A hit on the last pair of a new window, then bi-predicted fallback
  // partitions of about 200 beats each, which fill the fallback ring while
  // the output waits for the hit
  task automatic ring_pressure();
    partition_t part;

    clear_requests();
    probe_serial = partitions_sent;
    send_placed(61, 18, 0, 2, 1026, 1028, 1'b1, 1'b0);
    for (int n = 0; n < 3; n++) begin
      part       = with_small_vectors(partition_at(61, 18, 0, 0, 2, 2));
      part.bi    = 1'b1;
      part.slot0 = 4'(OTHER_SLOT0);
      part.slot1 = 4'(OTHER_SLOT1);
      send_partition(part);
    end
    send_macroblock(MODE_8X8, 62, 18, 1'b1, 0, 0);
    wait_drained();
    $display("INFO ring_pressure: %0d fallback beats requested before the hit's first beat, %0d in all",
             probe_fallback_beats, fallback_beats);
    if (probe_fallback_beats < 32 || fallback_beats <= 64)
      check_failed($sformatf("ring_pressure not reached: %0d fallback beats requested before the hit's first beat, %0d in all",
                             probe_fallback_beats, fallback_beats));
  endtask

  task automatic run_protocol_corners();
    run_limit_ns    = 1.0e6;
    command_gap_pct = 0;

    power_up();
    fabric_cycles(5);
    rready_watch = 1'b1;
    send_standard_config(2048, 0);

    column_step_back();
    row_change();
    wait_for_columns();
    ring_pressure();
    finish_run();
  endtask

  // ==========================================================================
  // Run: fallback rows at every alignment and edge cut
  // ==========================================================================

  // Each byte of a fallback row is written by one beat of its row alone, so
  // rows take every alignment within a beat, and every cut by the right
  // and left edges of the picture, for each width. The output is slowed so
  // that rows wait in the aligner while the next row's beats arrive.
  localparam int ALIGN_STALL_PCT = 35;

  task automatic run_fallback_align();
    partition_t part;
    int         picture_width;
    int         row_pixels;
    int         kept;
    int         mb_x;
    int         lefts [2];

    run_limit_ns    = 1.5e6;
    command_gap_pct = 0;
    pix_stall_pct   = ALIGN_STALL_PCT;
    picture_width   = 16 * 120;

    power_up();
    send_standard_config(2048, 0);

    for (int size_code = 0; size_code < 3; size_code++) begin
      row_pixels = (4 << size_code) + 5;
      for (int s = 0; s < 8; s++) begin
        kept = 1 + s * row_pixels / 8;
        for (int place = 0; place < 3; place++) begin
          // Inside the picture at alignments s and 7 - s, cut by the right
          // edge and by the left edge, and wholly outside on either side
          case (place)
            0:       lefts = '{336 + 48 * s + s, 1008 + 48 * s + 7 - s};
            1:       lefts = '{picture_width - kept, kept - row_pixels};
            default: lefts = '{picture_width + 3 * s, -row_pixels - 3 * s};
          endcase
          mb_x        = clamp(lefts[0] / 16, 0, 119);
          part        = placed_partition(mb_x, 30, 0, size_code, lefts[0], lefts[1]);
          part.height = 2'd0;
          part.bi     = s % 4 != 3;
          part.list   = s % 2 == 1;
          part.field  = place == 2;
          part.parity = s % 2 == 0;
          part.slot0  = 4'(OTHER_SLOT0);
          part.slot1  = 4'(OTHER_SLOT1);
          send_partition(part);
        end
      end
    end
    finish_run();
  endtask

  // ==========================================================================
  // Run: window hits at the bottom edge and at the start of a row
  // ==========================================================================

  function automatic void send_list_macroblock(int mode, int mb_x, int mb_y, bit list);
    partition_t part;

    for (int i = 0; i < partition_count(mode); i++) begin
      part      = macroblock_partition(mode, i, mb_x, mb_y);
      part.list = list;
      part      = with_small_vectors(part);
      send_partition(part);
    end
  endfunction

  function automatic void check_no_fallback(string phase);
    $display("INFO %s: %0d window lines on list 0, %0d on list 1, %0d fallback beats", phase, line_requests[0],
             line_requests[1], fallback_beats);
    if (fallback_beats > 0)
      check_failed($sformatf("%s: %0d beats fetched as fallback rows, but every partition is a window hit",
                             phase, fallback_beats));
  endfunction

  // A hit with its columns loaded meets the hit latency and is not fetched
  // from DRAM
  task automatic check_loaded_hit(partition_t part, string label);
    clear_requests();
    measure_latency(part, label);
    if (latency_cycles > MAX_HIT_LATENCY)
      check_failed($sformatf("%s: first beat %0d core cycles after the command, above %0d", label, latency_cycles,
                             MAX_HIT_LATENCY));
    wait_drained();
    check_no_fallback(label);
  endtask

  // Field partitions of the bottom macroblock row, whose last rows clamp to
  // the last row of their field, which is the window's last or next to last
  task automatic bottom_field_hits();
    partition_t part;

    for (int i = 0; i < 4; i++) begin
      part    = macroblock_partition(MODE_8X8, i, 10, 67);
      part.bi = 1'b1;
      send_partition(part);
    end
    wait_drained();
    wait_loads_done(3000);

    part        = with_vectors(partition_at(10, 67, 0, 0, 2, 2), 0, 0, 4, 8);
    part.list   = 1'b1;
    part.field  = 1'b1;
    check_loaded_hit(part, "list 1 top field 16x16 at the bottom edge");
    part        = with_vectors(partition_at(10, 67, 2, 2, 1, 1), 0, 0, -6, 12);
    part.list   = 1'b1;
    part.field  = 1'b1;
    part.parity = 1'b1;
    check_loaded_hit(part, "list 1 bottom field 8x8 at the bottom edge");
    part        = with_vectors(partition_at(10, 67, 0, 0, 2, 2), 5, 20, 0, 0);
    part.field  = 1'b1;
    part.parity = 1'b1;
    check_loaded_hit(part, "list 0 bottom field 16x16 at the bottom edge");
    part        = with_vectors(partition_at(10, 67, 0, 2, 2, 1), -3, 4, 7, -4);
    part.bi     = 1'b1;
    part.field  = 1'b1;
    check_loaded_hit(part, "bi-predicted top field 16x8 at the bottom edge");
  endtask

  // Each list's window moves to a new row at its first partition there,
  // which waits for the window's start and is then a hit
  task automatic row_start_hits();
    // Partitions at most 8 pixels wide, so that no fallback row could pass
    // for a window line of four beats
    int modes [3] = '{MODE_8X16, MODE_8X8, MODE_4X4};

    clear_requests();
    for (int mb_x = 20; mb_x < 26; mb_x++)
      send_list_macroblock(modes[mb_x % 3], mb_x, 30, 1'b1);
    for (int mb_x = 20; mb_x < 24; mb_x++)
      send_list_macroblock(modes[mb_x % 3], mb_x, 30, 1'b0);
    for (int mb_x = 0; mb_x < 4; mb_x++)
      send_list_macroblock(modes[mb_x % 3], mb_x, 31, 1'b1);
    for (int mb_x = 5; mb_x < 8; mb_x++)
      send_macroblock(modes[mb_x % 3], mb_x, 32, 1'b1, 0, 0);
    wait_drained();
    check_no_fallback("row_start_hits");
    if (line_requests[0] == 0 || line_requests[1] == 0)
      check_failed("row_start_hits not reached: no window line requested on one list");
  endtask

  // With the output stopped, eight hits of each list fill both in-flight
  // tables and the sixteen places of the output order, so the partitions
  // behind them wait in classification, and all leave in order once the
  // output runs
  task automatic order_queue_full();
    partition_t part;

    pix_hold_low = 1'b1;
    for (int list = 0; list < 2; list++)
      for (int i = 0; i < 8; i++) begin
        part      = macroblock_partition(MODE_4X4, i, 6, 32);
        part.list = list == 1;
        part      = with_small_vectors(part);
        send_partition(part);
      end
    for (int i = 0; i < 2; i++) begin
      part       = with_small_vectors(partition_at(6, 32, 0, 0, 0, 0));
      part.slot0 = 4'(OTHER_SLOT0);
      send_partition(part);
    end
    send_macroblock(MODE_8X8, 6, 32, 1'b1, 0, 0);
    core_cycles(1500);
    pix_hold_low = 1'b0;
    wait_drained();
  endtask

  task automatic run_window_hits();
    run_limit_ns    = 1.0e6;
    command_gap_pct = 0;
    pix_stall_pct   = 0;

    power_up();
    send_standard_config(2048, 0);

    bottom_field_hits();
    row_start_hits();
    order_queue_full();
    finish_run();
  endtask

  // ==========================================================================
  // Directed partitions
  // ==========================================================================

  // Partitions of one macroblock with vectors of up to 4 pixels
  function automatic void send_near_macroblock(int mode, int mb_x, int mb_y, bit bi, bit list);
    partition_t part;
    for (int i = 0; i < partition_count(mode); i++) begin
      part       = macroblock_partition(mode, i, mb_x, mb_y);
      part.bi    = bi;
      part.list  = list;
      part.mv_x0 = 14'(stimulus_random.range(-16, 15));
      part.mv_y0 = 12'(stimulus_random.range(-16, 15));
      part.mv_x1 = 14'(stimulus_random.range(-16, 15));
      part.mv_y1 = 12'(stimulus_random.range(-16, 15));
      send_partition(part);
    end
  endfunction

  // A square partition at the macroblock's corner with zero vectors
  function automatic partition_t still_partition(int mb_x, int mb_y, int size_code, bit bi, bit list);
    partition_t part;
    part      = partition_at(mb_x, mb_y, 0, 0, size_code, size_code);
    part.bi   = bi;
    part.list = list;
    return part;
  endfunction

  function automatic void send_still(int mb_x, int mb_y, int size_code, bit bi, bit list);
    send_partition(still_partition(mb_x, mb_y, size_code, bi, list));
  endfunction

  function automatic void send_luma_base(int slot, logic [31:0] luma);
    send_config(REG_LUMA_BASE, (59'(slot) << 32) | 59'(luma));
  endfunction

  function automatic void send_chroma_base(int slot, logic [31:0] chroma);
    send_config(REG_CHROMA_BASE, (59'(slot) << 32) | 59'(chroma));
  endfunction

  // Packets of an unlisted register behind a run's partitions keep the
  // queue full until its last partition is classified
  localparam int QUEUE_WORDS = 256;

  function automatic void send_queue_filler();
    for (int n = 0; n < QUEUE_WORDS; n++)
      send_config(9, 59'(n));
  endfunction

  function automatic void check_odd_bursts(string label);
    $display("INFO %s: %0d bursts other than whole lines after the first macroblock, %0d for the first", label,
             odd_bursts, odd_bursts_allowed);
    if (odd_bursts > 0)
      check_failed($sformatf("%0d bursts other than whole window lines after the first macroblock, the first near core cycle %0d",
                             odd_bursts, first_odd_cycle));
  endfunction

  function automatic real cycles_between(int first_serial, int last_serial);
    return real'(partition_end_edge[last_serial] - partition_end_edge[first_serial]) / real'(last_serial - first_serial);
  endfunction

  // ==========================================================================
  // Run: base address of a window slot moved within a macroblock row
  // ==========================================================================

  // The 4 MB that hold a slot's standard luma and chroma planes
  function automatic address_range_t slot_block(int slot);
    return '{low: luma_base_of(slot, 0), high: luma_base_of(slot + 1, 0)};
  endfunction

  // Base B of a slot is the standard base of slot + 8, which no window uses
  task automatic run_rebase_in_row();
    int last_serial;
    int lines_ahead;

    run_limit_ns    = 2.0e6;
    command_gap_pct = 0;

    power_up();
    send_standard_config(2048, 0);

    // List 0 alone from base A, all of it queued at once, then a pause in
    // which the loader completes its window up to column 47
    for (int mb_x = 24; mb_x < 44; mb_x++)
      send_near_macroblock(mb_x % 3 == 0 ? MODE_4X4 : MODE_8X8, mb_x, 20, 1'b0, 1'b0);
    wait_drained();
    wait_loads_done(1500);
    $display("INFO rebase_in_row: list 0 window filled, a command refused in %0d cycles", command_wait_cycles);

    // List 0's luma moved to base B, and at once partitions on columns 41
    // to 46, which the old window holds
    send_luma_base(WINDOW_SLOT0, luma_base_of(8 + WINDOW_SLOT0, 0));
    send_still(42, 20, 2, 1'b0, 1'b0);
    send_still(45, 20, 1, 1'b0, 1'b0);
    send_near_macroblock(MODE_8X8, 44, 20, 1'b0, 1'b0);
    send_near_macroblock(MODE_16X8, 45, 20, 1'b0, 1'b0);
    wait_drained();

    // Both lists with the queue full, and a last partition at macroblock 58
    // that moves the demand column to 62. The packets follow it at once,
    // while the loader still fetches pairs 30 and 31 from the old planes:
    // list 1's slot moves to base B and list 0's luma back to base A.
    slave.latency_min = 120;
    slave.latency_max = 260;
    for (int mb_x = 46; mb_x < 55; mb_x++)
      send_near_macroblock(MODE_4X4, mb_x, 20, 1'b1, 1'b0);
    last_serial = partitions_sent;
    send_still(58, 20, 2, 1'b1, 1'b0);
    end_probe_serial = last_serial;
    end_probe_ranges.push_back(slot_block(WINDOW_SLOT0));
    end_probe_ranges.push_back(slot_block(WINDOW_SLOT1));
    end_probe_ranges.push_back(slot_block(8 + WINDOW_SLOT0));
    send_bases(WINDOW_SLOT1, luma_base_of(8 + WINDOW_SLOT1, 0), chroma_base_of(8 + WINDOW_SLOT1, 0));
    send_luma_base(WINDOW_SLOT0, luma_base_of(WINDOW_SLOT0, 0));
    send_still(58, 20, 2, 1'b0, 1'b1);
    send_still(57, 20, 2, 1'b1, 1'b0);
    send_still(58, 20, 1, 1'b0, 1'b0);
    for (int mb_x = 60; mb_x < 64; mb_x++)
      send_near_macroblock(MODE_8X8, mb_x, 20, 1'b1, 1'b0);
    wait_drained();
    lines_ahead = end_probe_count;
    $display("INFO rebase_in_row: %0d bursts of the old planes outstanding when the last partition before the packets left",
             lines_ahead);
    if (lines_ahead <= 0)
      check_failed("rebase_in_row scenario not reached: no load of the old planes outstanding at the packets");
    slave.latency_min = 60;
    slave.latency_max = 150;

    // List 1 alone, its chroma moved back to base A behind a partition at
    // macroblock 72, with the address channel stopped from that partition's
    // first beat, so that the old window's requests back up in the block
    for (int mb_x = 64; mb_x < 70; mb_x++)
      send_near_macroblock(MODE_8X8, mb_x, 20, 1'b0, 1'b1);
    last_serial = partitions_sent;
    send_still(72, 20, 2, 1'b0, 1'b1);
    send_chroma_base(WINDOW_SLOT1, chroma_base_of(WINDOW_SLOT1, 0));
    send_still(72, 20, 2, 1'b0, 1'b1);
    send_still(71, 20, 2, 1'b1, 1'b0);
    send_still(73, 20, 0, 1'b0, 1'b0);
    for (int mb_x = 73; mb_x < 76; mb_x++)
      send_near_macroblock(MODE_16X8, mb_x, 20, 1'b1, 1'b0);
    watch_serial = last_serial;
    watch_row    = 0;
    watch_hit    = 1'b0;
    while (!watch_hit)
      core_cycles(1);
    slave.hold_arready_low = 1'b1;
    fabric_cycles(400);
    $display("INFO rebase_in_row: address channel stopped with %0d bursts outstanding and an address %0s",
             slave.outstanding(), m_axi_arvalid ? "waiting" : "not offered");
    slave.hold_arready_low = 1'b0;

    finish_run();
  endtask

  // ==========================================================================
  // Run: window hits across changes of macroblock row
  // ==========================================================================

  // With zero vectors every 16x16 partition fits its window, and every line
  // burst is 4 beats at a 32-byte-aligned address. A fallback row of such a
  // partition is 4 beats at an address 8 bytes past a multiple of 16, or
  // fewer beats, so each one shows in the count. The picture is 20
  // macroblocks wide, so that the rows change after fewer partitions.
  localparam int ROW_CHANGE_WIDTH = 20;
  localparam int ROW_CHANGE_FIRST = 15;
  localparam int ROW_CHANGE_LIST0 = 2 * ROW_CHANGE_WIDTH - ROW_CHANGE_FIRST + ROW_CHANGE_WIDTH / 2;
  localparam int ROW_CHANGE_LIST1 = ROW_CHANGE_WIDTH;

  task automatic run_row_change_hits();
    int     slowest_serial;
    longint slowest_cycles;
    longint gap;
    int     mb;
    int     row31;
    int     row33;

    run_limit_ns    = 2.0e6;
    command_gap_pct = 0;

    power_up();
    send_standard_config(2048, 0);
    send_frame(ROW_CHANGE_WIDTH, 68);

    // List 0 from macroblock 15 of row 30 to macroblock 9 of row 32, then
    // list 1 from macroblock 10 of row 32 to macroblock 9 of row 33, so
    // that the queue holds commands of three rows
    line_watch_allowed.push_back(partition_word(still_partition(ROW_CHANGE_FIRST, 30, 2, 1'b0, 1'b0), 1'b0));
    line_watch = 1'b1;
    for (int n = 0; n < ROW_CHANGE_LIST0; n++) begin
      mb = ROW_CHANGE_FIRST + n;
      send_still(mb % ROW_CHANGE_WIDTH, 30 + mb / ROW_CHANGE_WIDTH, 2, 1'b0, 1'b0);
    end
    for (int n = 0; n < ROW_CHANGE_LIST1; n++) begin
      mb = ROW_CHANGE_WIDTH / 2 + n;
      send_still(mb % ROW_CHANGE_WIDTH, 32 + mb / ROW_CHANGE_WIDTH, 2, 1'b0, 1'b1);
    end
    send_queue_filler();
    wait_drained();

    slowest_serial = 0;
    slowest_cycles = 0;
    for (int serial = 1; serial < ROW_CHANGE_LIST0 + ROW_CHANGE_LIST1; serial++) begin
      gap = partition_end_edge[serial] - partition_end_edge[serial - 1];
      if (gap > slowest_cycles) begin
        slowest_cycles = gap;
        slowest_serial = serial;
      end
    end
    $display("INFO row_change_hits: a command refused in %0d cycles", command_wait_cycles);
    row31 = ROW_CHANGE_WIDTH - ROW_CHANGE_FIRST;
    row33 = ROW_CHANGE_LIST0 + ROW_CHANGE_WIDTH / 2;
    $display("INFO row_change_hits: %0d, %0d and %0d cycles to the first macroblocks of rows 31 and 32 (list 0) and 33 (list 1)",
             partition_end_edge[row31] - partition_end_edge[row31 - 1],
             partition_end_edge[row31 + ROW_CHANGE_WIDTH] - partition_end_edge[row31 + ROW_CHANGE_WIDTH - 1],
             partition_end_edge[row33] - partition_end_edge[row33 - 1]);
    $display("INFO row_change_hits: longest step %0d cycles, to partition %0d", slowest_cycles, slowest_serial);
    $display("INFO row_change_hits: %0.1f cycles a macroblock on list 0, %0.1f on list 1",
             cycles_between(0, ROW_CHANGE_LIST0 - 1),
             cycles_between(ROW_CHANGE_LIST0, ROW_CHANGE_LIST0 + ROW_CHANGE_LIST1 - 1));
    check_odd_bursts("row_change_hits");

    finish_run();
  endtask

  // ==========================================================================
  // Run: partitions just ahead of the window
  // ==========================================================================

  // Quarter-pixel vectors of +1 and -1 in x and y. A fallback luma row of
  // such a 16x16 partition starts 8 bytes past a multiple of 16 or has fewer
  // than 4 beats, and a fallback chroma row has at most 3.
  localparam int AHEAD_FIRST  = 100;
  localparam int AHEAD_SINGLE = 30;
  localparam int AHEAD_BI     = 20;

  function automatic partition_t quarter_partition(int mb, bit bi, int n);
    partition_t part;
    part       = still_partition(mb % 120, 40 + mb / 120, 2, bi, 1'b0);
    part.mv_x0 = 14'(n % 2 == 0 ? 1 : -1);
    part.mv_y0 = 12'((n / 2) % 2 == 0 ? 1 : -1);
    part.mv_x1 = 14'(n % 3 == 0 ? 1 : -1);
    part.mv_y1 = 12'((n / 3) % 2 == 0 ? -1 : 1);
    return part;
  endfunction

  task automatic run_ahead_of_window();
    real single_per_mb;
    real bi_per_mb;

    run_limit_ns    = 2.0e6;
    command_gap_pct = 0;

    power_up();
    send_standard_config(2048, 0);

    // List 0 from macroblock 100 of row 40 to macroblock 9 of row 41, then
    // both lists to macroblock 29
    line_watch_allowed.push_back(partition_word(quarter_partition(AHEAD_FIRST, 1'b0, 0), 1'b0));
    line_watch = 1'b1;
    for (int n = 0; n < AHEAD_SINGLE; n++)
      send_partition(quarter_partition(AHEAD_FIRST + n, 1'b0, n));
    for (int n = 0; n < AHEAD_BI; n++)
      send_partition(quarter_partition(AHEAD_FIRST + AHEAD_SINGLE + n, 1'b1, n));
    send_queue_filler();
    wait_drained();

    // Macroblocks 104 to 119 of row 40, and 14 to 29 of row 41
    single_per_mb = cycles_between(4, 119 - AHEAD_FIRST);
    bi_per_mb     = cycles_between(AHEAD_SINGLE + 4, AHEAD_SINGLE + AHEAD_BI - 1);
    $display("INFO ahead_of_window: a command refused in %0d cycles", command_wait_cycles);
    $display("INFO ahead_of_window: %0.1f cycles a macroblock on one list, %0.1f on both", single_per_mb, bi_per_mb);
    check_odd_bursts("ahead_of_window");

    finish_run();
  endtask

  // ==========================================================================
  // Runs: each reset alone at phases across the other clock's period
  // ==========================================================================

  int traffic_mb = 0;

  // Keeps some macroblocks of both lists queued, a tenth of their
  // partitions in other slots, moving along rows 20 to 39. The beats owed
  // are bounded, so that the run's last drain stays short.
  localparam int TRAFFIC_WORDS = 48;
  localparam int TRAFFIC_BEATS = 700;

  function automatic void keep_traffic();
    while (command_words.size() < TRAFFIC_WORDS && expected_beats.size() < TRAFFIC_BEATS) begin
      send_macroblock(stimulus_random.range(0, 3), traffic_mb % 120, 20 + (traffic_mb / 120) % 20, 1'b1, 10, 5);
      traffic_mb++;
    end
  endfunction

  // The output must go on after each reset. A slower fabric clock loads a
  // window more slowly, so the limit grows with its period.
  localparam int RESUME_CYCLES = 6000;

  task automatic wait_partitions(int count, string label);
    int target;
    int limit;
    target = partitions_checked + count;
    limit  = fabric_period_ns > FABRIC_PERIOD_NS ? int'(RESUME_CYCLES * fabric_period_ns / FABRIC_PERIOD_NS)
                                                 : RESUME_CYCLES;
    for (int wait_cycles = 0; wait_cycles < limit && partitions_checked < target; wait_cycles++)
      core_cycles(1);
    if (partitions_checked < target)
      check_failed($sformatf("%s: fewer than %0d partitions out in %0d core cycles", label, count, limit));
  endtask

  // The shortest reset of one domain alone that the specification allows:
  // four cycles of the other domain's clock and three of its own
  localparam real RESET_MARGIN_NS = 0.02;

  function automatic real shortest_reset_ns(real own_period_ns, real other_period_ns);
    return (4.0 * other_period_ns > 3.0 * own_period_ns) ? 4.0 * other_period_ns : 3.0 * own_period_ns;
  endfunction

  // Resets that met their condition, over a run
  int covered_core      = 0;
  int covered_fabric    = 0;
  int offers_at_reset   = 0;
  int taken_after_reset = 0;
  int most_outstanding  = 0;

  function automatic void clear_reset_counts();
    covered_core      = 0;
    covered_fabric    = 0;
    offers_at_reset   = 0;
    taken_after_reset = 0;
    most_outstanding  = 0;
  endfunction

  // A core reset alone, offset_ns after a fabric_clk edge and held for the
  // shortest time allowed. Even resets hold the address on the channel
  // through the reset, odd ones have it taken at the next fabric edge.
  task automatic core_reset_at(int k, real offset_ns);
    partition_t part;
    realtime    reset_start;
    bit         reached;
    bit         hold_offer;

    hold_offer = k % 2 == 0;
    keep_traffic();
    core_cycles(stimulus_random.range(20, 100));

    // Requests back up in the block behind a stopped address channel. For
    // a reset with the address taken at the next edge, the channel then
    // opens, so that more requests stand behind the one offered.
    slave.hold_arready_low = 1'b1;
    if (!hold_offer) begin
      fabric_cycles(30);
      slave.hold_arready_low  = 1'b0;
      slave.hold_arready_high = 1'b1;
    end
    reached = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 2000 && !reached; wait_cycles++) begin
      @(posedge fabric_clk);
      #(offset_ns);
      reached = m_axi_arvalid && (hold_offer || slave.outstanding() > 0);
    end
    if (reached)
      covered_core++;
    if (m_axi_arvalid)
      offers_at_reset++;
    if (slave.outstanding() > most_outstanding)
      most_outstanding = slave.outstanding();
    $display("INFO core reset %0d at %0.3f ns after a fabric_clk edge, address %0s, %0d bursts outstanding",
             k, offset_ns, m_axi_arvalid ? (hold_offer ? "held" : "taken at the next edge") : "not offered",
             slave.outstanding());
    core_reset_now();
    reset_start = $realtime;

    // Offered from the first cycle after the reset: a partition under the
    // reset configuration, outside its window slot, then the run's
    // configuration and traffic
    part       = with_small_vectors(partition_at(60, 30, 0, 0, 1, 1));
    part.slot0 = 4'd3;
    send_partition(part);
    send_standard_config(2048, 0);
    keep_traffic();

    @(posedge fabric_clk);
    if (!hold_offer && m_axi_arvalid && m_axi_arready)
      taken_after_reset++;
    fabric_cycles(1);
    slave.hold_arready_high = 1'b0;
    if (k % 4 == 0)
      slave.hold_arready_low = 1'b0;
    #(reset_start + shortest_reset_ns(core_period_ns, fabric_period_ns) + RESET_MARGIN_NS - $realtime);
    core_rst_n = 1'b1;
    core_cycle = 0;
    ready_seen = 1'b0;
    core_cycles(3);
    slave.hold_arready_low = 1'b0;
    wait_partitions(1, $sformatf("core reset %0d", k));
    core_cycles(stimulus_random.range(0, 80));
  endtask

  // A fabric reset alone, offset_ns after a core_clk edge while beats
  // arrive, and held for the shortest time allowed
  task automatic fabric_reset_at(int k, real offset_ns);
    realtime reset_start;
    bit      reached;

    keep_traffic();
    core_cycles(stimulus_random.range(20, 100));
    reached = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 2000 && !reached; wait_cycles++) begin
      @(posedge core_clk);
      #(offset_ns);
      reached = m_axi_rvalid && slave.outstanding() > 0;
    end
    if (reached)
      covered_fabric++;
    $display("INFO fabric reset %0d at %0.3f ns after a core_clk edge, beat %0s, %0d bursts outstanding",
             k, offset_ns, reached ? "arriving" : "not arriving", slave.outstanding());
    if (slave.outstanding() > most_outstanding)
      most_outstanding = slave.outstanding();
    fabric_rst_n = 1'b0;
    reset_start  = $realtime;
    keep_traffic();
    #(reset_start + shortest_reset_ns(fabric_period_ns, core_period_ns) + RESET_MARGIN_NS - $realtime);
    fabric_rst_n = 1'b1;
    wait_partitions(2, $sformatf("fabric reset %0d", k));
    core_cycles(stimulus_random.range(0, 80));
  endtask

  function automatic void check_reset_counts(int resets, int needed);
    $display("INFO %s: %0d of %0d core resets and %0d of %0d fabric resets at their phase with traffic",
             test_name, covered_core, resets, covered_fabric, resets);
    $display("INFO %s: %0d core resets with an address offered, %0d taken at the next fabric edge",
             test_name, offers_at_reset, taken_after_reset);
    $display("INFO %s: %0d bursts outstanding at most at a reset", test_name, most_outstanding);
    if (covered_core < needed || covered_fabric < needed)
      check_failed($sformatf("reset phases not reached: %0d core and %0d fabric resets of %0d each met their condition",
                             covered_core, covered_fabric, resets));
  endfunction

  task automatic run_reset_phases();
    run_limit_ns    = 3.0e6;
    command_gap_pct = 0;
    traffic_mb      = 0;
    clear_reset_counts();

    power_up();
    send_standard_config(2048, 0);

    for (int k = 0; k < RESET_PHASES; k++)
      core_reset_at(k, 0.013 + k * fabric_period_ns / RESET_PHASES);
    for (int k = 0; k < RESET_PHASES; k++)
      fabric_reset_at(k, 0.011 + k * core_period_ns / RESET_PHASES);

    check_reset_counts(RESET_PHASES, MIN_RESET_PHASES);
    drop_owed_traffic();
    finish_run();
  endtask

  // The same at both ends of the clock ratio that the specification allows,
  // with the fabric clock's period just under twice the core clock's and
  // just over half of it. Three cycles of the reset's own clock then set
  // the shortest reset of one of the two domains.
  localparam real RATIO_PERIODS_NS [2] = '{17.0, 4.45};
  localparam int  RATIO_PHASES         = 2;

  task automatic run_reset_ratio();
    run_limit_ns    = 2.0e6;
    command_gap_pct = 0;
    traffic_mb      = 0;
    clear_reset_counts();

    power_up();
    send_standard_config(2048, 0);

    // The periods are measured first at their nominal values
    while (fabric_edges < 130 || core_edges < 130)
      core_cycles(1);
    foreach (RATIO_PERIODS_NS[i]) begin
      // The slave's latency keeps its length in nanoseconds
      fabric_period_ns  = RATIO_PERIODS_NS[i];
      slave.latency_min = int'(60.0 * FABRIC_PERIOD_NS / fabric_period_ns);
      slave.latency_max = int'(150.0 * FABRIC_PERIOD_NS / fabric_period_ns);
      fabric_cycles(2);
      $display("INFO reset_ratio: fabric_clk at %0.3f ns", fabric_period_ns);
      for (int k = 0; k < RATIO_PHASES; k++)
        core_reset_at(k, 0.013 + k * fabric_period_ns / RATIO_PHASES);
      for (int k = 0; k < RATIO_PHASES; k++)
        fabric_reset_at(k, 0.011 + k * core_period_ns / RATIO_PHASES);
    end
    fabric_period_ns  = FABRIC_PERIOD_NS;
    slave.latency_min = 60;
    slave.latency_max = 150;

    check_reset_counts(2 * RATIO_PHASES, 2 * RATIO_PHASES);
    drop_owed_traffic();
    finish_run();
  endtask

  // ==========================================================================
  // Run: high-motion B rows
  // ==========================================================================

  // Bi-predicted macroblocks of random modes with vectors of up to 40 pixels
  // across and 16 down. Both lists load every pair while their banks read in
  // most cycles, so the loaders lag the demand column by two or more columns
  // through most of the stretch. The figure leaves out the first macroblocks,
  // which wait for the windows to start.
  localparam int MOTION_FIRST_MB    = 6;
  localparam int MOTION_MACROBLOCKS = 48;
  localparam int MOTION_WARM_UP     = 4;

  function automatic partition_t motion_partition(int mode, int i, int mb_x, int mb_y);
    partition_t part;
    int         vector_x;
    int         vector_y;

    part    = macroblock_partition(mode, i, mb_x, mb_y);
    part.bi = 1'b1;
    for (int list = 0; list < 2; list++) begin
      vector_x = stimulus_random.range(-160, 160);
      vector_y = stimulus_random.range(-64, 64);
      if (list == 0) begin
        part.mv_x0 = 14'(vector_x);
        part.mv_y0 = 12'(vector_y);
      end else begin
        part.mv_x1 = 14'(vector_x);
        part.mv_y1 = 12'(vector_y);
      end
    end
    return part;
  endfunction

  task automatic run_high_motion();
    int  mode;
    int  serial;
    int  warm_last;
    real cycles_per_mb;

    run_limit_ns    = 1.0e6;
    command_gap_pct = 0;
    pix_stall_pct   = 5;

    power_up();
    send_standard_config(2048, 0);

    serial    = 0;
    warm_last = 0;
    for (int mb = 0; mb < MOTION_MACROBLOCKS; mb++) begin
      mode = stimulus_random.range(0, 4);
      for (int i = 0; i < partition_count(mode); i++) begin
        send_partition(motion_partition(mode, i, MOTION_FIRST_MB + mb, 36));
        serial++;
      end
      if (mb == MOTION_WARM_UP - 1)
        warm_last = serial - 1;
    end
    wait_drained();

    cycles_per_mb = real'(partition_end_edge[serial - 1] - partition_end_edge[warm_last]) /
                    real'(MOTION_MACROBLOCKS - MOTION_WARM_UP);
    $display("INFO high_motion: %0d partitions, %0d window lines on list 0 and %0d on list 1, %0d fallback beats",
             serial, line_requests[0], line_requests[1], fallback_beats);
    $display("FIGURE high_motion_cycles_per_macroblock %0.1f", cycles_per_mb);
    finish_run();
  endtask

  // ==========================================================================
  // Run: field partitions predicted from the field of the other parity
  // ==========================================================================

  // Kinds of partition: the three with the reference field of the other
  // parity have the vector fractions at which the chroma vector's offset
  // moves the first chroma row (7 for a current bottom field, 0 and 1 for a
  // current top field). Kinds 3 and 4 are same-parity field partitions with
  // the fractions of kinds 0 and 1, and kind 5 is a frame partition with
  // opposite set. The lists, list 0, list 1 or both, take turns over the
  // sizes.
  function automatic partition_t opposite_partition(int kind, int size, int mb_x, int mb_y, int low_rows,
                                                    int high_rows);
    partition_t part;
    int         width;
    int         height;
    int         blk_x;
    int         blk_y;
    int         fraction;
    int         whole0;
    int         whole1;

    width  = size % 3;
    height = size / 3;
    blk_x  = stimulus_random.range(0, 3);
    blk_y  = stimulus_random.range(0, 3);
    blk_x  = width == 2 ? 0 : blk_x & (width == 1 ? 2 : 3);
    blk_y  = height == 2 ? 0 : blk_y & (height == 1 ? 2 : 3);
    part   = partition_at(mb_x, mb_y, blk_x, blk_y, width, height);

    case (kind)
      0:       begin part.field = 1'b1; part.parity = 1'b0; part.opposite = 1'b1; fraction = 7; end
      1:       begin part.field = 1'b1; part.parity = 1'b1; part.opposite = 1'b1; fraction = 0; end
      2:       begin part.field = 1'b1; part.parity = 1'b1; part.opposite = 1'b1; fraction = 1; end
      3:       begin part.field = 1'b1; part.parity = 1'b0; part.opposite = 1'b0; fraction = 7; end
      4:       begin part.field = 1'b1; part.parity = 1'b1; part.opposite = 1'b0; fraction = 0; end
      default: begin part.field = 1'b0; part.parity = 1'b0; part.opposite = 1'b1; fraction = 1; end
    endcase

    part.bi    = (size + kind) % 3 == 2;
    part.list  = (size + kind) % 3 == 1;
    whole0     = stimulus_random.range(low_rows, high_rows);
    whole1     = stimulus_random.range(low_rows, high_rows);
    part.mv_x0 = 14'(small_vector());
    part.mv_x1 = 14'(small_vector());
    part.mv_y0 = 12'(8 * whole0 + fraction);
    part.mv_y1 = 12'(8 * whole1 + fraction);
    return part;
  endfunction

  // Every partition size at one place, with the three kinds of the other
  // parity and one of the others. The whole parts of the vectors, in chroma
  // rows, lie between low_rows and high_rows.
  function automatic void send_opposite_group(int mb_x, int mb_y, int low_rows, int high_rows, bit fallback);
    partition_t part;
    int         kinds [4];

    for (int size = 0; size < 9; size++) begin
      kinds = '{0, 1, 2, 3 + size % 3};
      foreach (kinds[k]) begin
        part = opposite_partition(kinds[k], size, mb_x, mb_y, low_rows, high_rows);
        if (fallback) begin
          part.slot0 = 4'(OTHER_SLOT0);
          part.slot1 = 4'(OTHER_SLOT1);
        end
        send_partition(part);
      end
    end
  endfunction

  task automatic run_field_opposite();
    partition_t part;

    run_limit_ns = 2.0e6;

    power_up();
    send_standard_config(1920, 0);

    // Window hits at the top edge, inside and at the bottom edge. The
    // vectors keep every clamped row inside the window's rows.
    clear_requests();
    send_opposite_group(10, 0, -3, 0, 1'b0);
    send_opposite_group(10, 30, -1, 0, 1'b0);
    send_opposite_group(10, 67, 0, 3, 1'b0);
    wait_drained();
    check_no_fallback("field_opposite window hits");

    // The same from DRAM, with vectors that reach further past the edges
    clear_requests();
    send_opposite_group(0, 0, -6, 1, 1'b1);
    send_opposite_group(60, 30, -4, 4, 1'b1);
    send_opposite_group(119, 67, -1, 6, 1'b1);

    // Vectors at the ends of their range, where mv_y + d needs a thirteenth
    // bit: the rows lie inside the field, and a wrapped sum would clamp them
    // to the other edge
    part          = partition_at(30, 0, 0, 0, 2, 2);
    part.field    = 1'b1;
    part.opposite = 1'b1;
    part.mv_y0    = 12'h7FF;
    part.slot0    = 4'(OTHER_SLOT0);
    send_partition(part);
    part.mb_y     = 7'd67;
    part.parity   = 1'b1;
    part.mv_y0    = 12'h800;
    send_partition(part);
    wait_drained();
    if (fallback_beats == 0)
      check_failed("field_opposite: no fallback row fetched for the partitions out of the windows");
    finish_run();
  endtask

  // ==========================================================================
  // Run: turns of the return buffer's request arbiter
  // ==========================================================================

  // Each ring requests alone in its turn: list 0's loader (ring 0) leaves
  // the turn at ring 1, list 1's loader (ring 1) then leaves it at ring 2,
  // and a fallback partition (ring 2) follows
  task automatic run_arbiter_turns();
    partition_t part;

    run_limit_ns = 1.0e6;

    power_up();
    send_frame(120, 68);
    send_stride(1920);
    for (int slot = 1; slot < 4; slot++)
      send_bases(slot, luma_base_of(slot, 0), chroma_base_of(slot, 0));
    send_window(WINDOW_SLOT0, WINDOW_SLOT1);

    part = partition_at(10, 10, 0, 0, 2, 2);
    send_partition(part);
    wait_drained();
    wait_loads_done(3000);
    $display("INFO arbiter_turns: list 0 hit done, %0d window lines on list 0", line_requests[0]);

    part.list = 1'b1;
    send_partition(part);
    wait_drained();
    wait_loads_done(3000);
    $display("INFO arbiter_turns: list 1 hit done, %0d window lines on list 1", line_requests[1]);

    part.list  = 1'b0;
    part.slot0 = 4'd3;
    send_partition(part);
    wait_drained();
    $display("INFO arbiter_turns: fallback partition done, %0d fallback beats", fallback_beats);
    if (line_requests[0] == 0 || line_requests[1] == 0 || fallback_beats == 0)
      check_failed("arbiter_turns: a ring had no request");
    finish_run();
  endtask

  // ==========================================================================
  // Runs: scan shift and capture with both resets released
  // ==========================================================================

  localparam int SHIFT_CYCLES         = 200;
  localparam int CAPTURE_SHIFT_CYCLES = 50;

  // The resets fall and rise as in power_up, and test_mode changes only
  // while both are low (interface, section 8)
  task automatic start_scan_shift();
    #1;
    core_reset_now();
    fabric_rst_n = 1'b0;
    fabric_cycles(2);
    scan_shift      = 1'b1;
    test_mode       = 1'b1;
    scan_en         = 1'b1;
    fabric_cycles(4);
    release_fabric_reset();
    release_core_reset();
  endtask

  task automatic end_scan_shift();
    assert_core_reset();
    assert_fabric_reset();
    fabric_cycles(2);
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;
    fabric_cycles(2);
    scan_shift      = 1'b0;
    cmd_valid       = 1'b0;
    fabric_cycles(2);
    release_fabric_reset();
    core_cycles(12);
    release_core_reset();
    edge_watch = 1'b1;
  endtask

  // Both clocks stop low before scan_en falls, and each then pulses once
  // while the other stays low (interface, section 8). The pulses are
  // counted at the bench's own edge monitors.
  task automatic scan_capture_pulses();
    longint core_before;
    longint fabric_before;

    core_hold   = 1'b1;
    fabric_hold = 1'b1;
    wait (!core_clk && !fabric_clk);
    #2.0;
    scan_en = 1'b0;
    #2.0;

    core_before   = core_edges;
    fabric_before = fabric_edges;
    core_pulses   = 1;
    @(posedge core_clk);
    $display("INFO scan_capture: core_clk capture pulse at %0.3f ns", $realtime);
    @(negedge core_clk);
    #2.0;
    if (core_edges != core_before + 1 || fabric_edges != fabric_before)
      check_failed($sformatf("core_clk capture pulse: %0d core_clk and %0d fabric_clk rising edges, not 1 and 0",
                             core_edges - core_before, fabric_edges - fabric_before));

    core_before   = core_edges;
    fabric_before = fabric_edges;
    fabric_pulses = 1;
    @(posedge fabric_clk);
    $display("INFO scan_capture: fabric_clk capture pulse at %0.3f ns", $realtime);
    @(negedge fabric_clk);
    #2.0;
    if (core_edges != core_before || fabric_edges != fabric_before + 1)
      check_failed($sformatf("fabric_clk capture pulse: %0d core_clk and %0d fabric_clk rising edges, not 0 and 1",
                             core_edges - core_before, fabric_edges - fabric_before));

    scan_en = 1'b1;
    #2.0;
    core_hold   = 1'b0;
    fabric_hold = 1'b0;
  endtask

  // Functional traffic after test mode: window hits, a field partition and
  // fallback rows
  task automatic send_scan_traffic();
    partition_t part;

    send_standard_config(1920, 0);
    send_near_macroblock(MODE_8X8, 10, 20, 1'b1, 1'b0);
    send_near_macroblock(MODE_16X8, 11, 20, 1'b0, 1'b1);
    part          = with_small_vectors(partition_at(12, 20, 0, 0, 1, 1));
    part.bi       = 1'b1;
    part.field    = 1'b1;
    part.parity   = 1'b1;
    part.opposite = 1'b1;
    send_partition(part);
    part          = with_small_vectors(partition_at(12, 20, 2, 0, 1, 1));
    part.slot0    = 4'(OTHER_SLOT0);
    send_partition(part);
  endtask

  task automatic run_scan_assertions();
    run_limit_ns = 1.0e6;

    start_scan_shift();
    core_cycles(SHIFT_CYCLES);
    end_scan_shift();
    $display("INFO scan_assertions: %0d core cycles of shift with both resets released", SHIFT_CYCLES);

    send_scan_traffic();
    finish_run();
  endtask

  // Shift, one capture pulse of each clock, and more shift, with the RTL's
  // assertions left on throughout
  task automatic run_scan_capture();
    run_limit_ns = 1.0e6;

    start_scan_shift();
    core_cycles(SHIFT_CYCLES);
    scan_capture_pulses();
    core_cycles(CAPTURE_SHIFT_CYCLES);
    end_scan_shift();
    $display("INFO scan_capture: %0d core cycles of shift, one capture pulse of core_clk, then of fabric_clk, %0d more of shift",
             SHIFT_CYCLES, CAPTURE_SHIFT_CYCLES);

    send_scan_traffic();
    finish_run();
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  // Back to the state of a fresh simulation, after a run that passed, so
  // that several runs can follow each other in one simulation
  function automatic void restart_bench();
    expected_beats.delete();
    command_words.delete();
    partition_end_edge.delete();
    line_watch_allowed.delete();
    bad_ranges.delete();
    readable_planes.delete();
    model_config = reset_config();
    add_config_planes(model_config);
    slave.restart();

    bad_line_per_mil     = 0;
    ref_slots            = 16;
    next_index           = '0;
    partition_serial     = 0;
    held_valid           = 1'b0;
    first_command_edge   = -1;
    last_progress_edge   = core_edges;
    commands_accepted    = 0;
    beats_checked        = 0;
    partitions_checked   = 0;
    error_rows_seen      = '{0, 0};
    partitions_sent      = 0;
    command_wait_cycles  = 0;
    latency_arm_pending  = 1'b0;
    latency_armed        = 1'b0;
    latency_cycles       = -1;
    worst_latency        = -1;
    watch_serial         = -1;
    watch_row            = 0;
    watch_hit            = 1'b0;
    probe_serial         = -1;
    probe_fallback_beats = -1;
    slot_probe_armed     = 1'b0;
    slot_probe_waiting   = 1'b0;
    end_probe_serial     = -1;
    end_probe_count      = -1;
    end_probe_ranges.delete();
    line_watch           = 1'b0;
    odd_bursts           = 0;
    odd_bursts_allowed   = 0;
    first_odd_cycle      = -1;
    edge_watch           = 1'b0;
    rready_watch         = 1'b0;
    command_gap_pct      = 5;
    pix_stall_pct        = 10;
    fabric_period_ns     = FABRIC_PERIOD_NS;
    pix_hold_low         = 1'b0;
    run_limit_ns         = 5.0e6;
    run_start_ns         = $realtime;
    clear_requests();
  endfunction

  task automatic run_one(string name);
    logic [63:0] stimulus_seed;

    test_name     = name;
    stimulus_seed = 64'h0123_4567_89AB_CDEF ^ 64'(seed);
    for (int i = 0; i < test_name.len(); i++)
      stimulus_seed = stimulus_seed * 64'd31 + 64'(test_name[i]);
    stimulus_random     = new(stimulus_seed);
    command_random      = new(64'h1111_2222_3333_4444 ^ 64'(seed));
    pix_random          = new(64'h5555_6666_7777_8888 ^ 64'(seed));
    slave.random_source = new(64'h9999_AAAA_BBBB_CCCC ^ 64'(seed));

    $display("INFO run %s, seed %0d, core_clk %0.3f ns", test_name, seed, core_period_ns);
    case (test_name)
      "workload":         run_workload();
      "latency":          run_latency();
      "core_reset":       run_core_reset();
      "fabric_reset":     run_fabric_reset();
      "axi_errors":       run_axi_errors();
      "config_barrier":   run_config_barrier();
      "field_edges":      run_field_edges();
      "pan":              run_pan();
      "release_race":     run_release_race();
      "bi_fallback":      run_bi_fallback();
      "protocol_corners": run_protocol_corners();
      "rebase_in_row":    run_rebase_in_row();
      "row_change_hits":  run_row_change_hits();
      "ahead_of_window":  run_ahead_of_window();
      "reset_phases":     run_reset_phases();
      "reset_ratio":      run_reset_ratio();
      "field_opposite":   run_field_opposite();
      "arbiter_turns":    run_arbiter_turns();
      "scan_assertions":  run_scan_assertions();
      "scan_capture":     run_scan_capture();
      "fallback_align":   run_fallback_align();
      "window_hits":      run_window_hits();
      "high_motion":      run_high_motion();
      default:            finish_failed($sformatf("unknown run %s", test_name));
    endcase
  endtask

  // +test takes one run or several separated by commas
  initial begin
    string run_list;
    string names[$];
    int    start;

    model_config = reset_config();
    add_config_planes(model_config);

    run_list = test_name;
    void'($value$plusargs("test=%s", run_list));
    void'($value$plusargs("seed=%d", seed));
    trace_enabled = $test$plusargs("trace");

    start = 0;
    for (int i = 0; i <= run_list.len(); i++)
      if (i == run_list.len() || run_list[i] == ",") begin
        names.push_back(run_list.substr(start, i - 1));
        start = i + 1;
      end

    foreach (names[i]) begin
      if (i > 0)
        restart_bench();
      more_runs = i < names.size() - 1;
      run_one(names[i]);
    end
  end

endmodule
