// ============================================================================
// window_fetch_tb_pkg.sv : memory, command encoding and reference model
// ============================================================================

package window_fetch_tb_pkg;

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  int error_count = 0;
  int error_limit = 4;

  function automatic void finish_failed(string reason);
    $display("BENCH FAIL %s", reason);
    $finish;
  endfunction

  function automatic void check_failed(string message);
    $display("ERROR at %0t: %s", $time, message);
    error_count++;
    if (error_count >= error_limit)
      finish_failed($sformatf("%0d errors", error_count));
  endfunction

  // ==========================================================================
  // Pseudo-random numbers
  // ==========================================================================

  // Own generator, so that a run's stimulus does not depend on how the
  // simulator seeds $urandom
  class random_stream;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed;
    endfunction

    function logic [63:0] next();
      logic [63:0] mixed;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      mixed = state;
      mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
      return mixed ^ (mixed >> 31);
    endfunction

    function int range(int low, int high);
      logic [63:0] value;
      value = next();
      return low + int'(value[31:0] % 32'(high - low + 1));
    endfunction

    function bit percent(int chance);
      return range(0, 99) < chance;
    endfunction
  endclass

  // ==========================================================================
  // Memory contents and responses
  // ==========================================================================

  // Byte at address A is a bijective mix of A, so a byte taken from the wrong
  // address almost never matches
  function automatic logic [7:0] memory_byte(logic [31:0] address);
    logic [31:0] mixed;
    mixed = address;
    mixed = mixed ^ (mixed >> 16);
    mixed = mixed * 32'h7FEB_352D;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h846C_A68B;
    mixed = mixed ^ (mixed >> 16);
    return mixed[7:0];
  endfunction

  function automatic logic [63:0] memory_beat(logic [31:0] address);
    logic [63:0] beat;
    for (int k = 0; k < 8; k++)
      beat[8*k +: 8] = memory_byte({address[31:3], 3'd0} + 32'(k));
    return beat;
  endfunction

  typedef struct packed {
    logic [31:0] low;
    logic [31:0] high;
  } address_range_t;

  // Lines in these ranges answer SLVERR, and so does a scattered share of
  // all lines, chosen by a hash of the line address
  address_range_t bad_ranges[$];
  int             bad_line_per_mil = 0;

  function automatic bit line_bad(logic [31:0] address);
    logic [31:0] line;
    logic [31:0] mixed;
    line = {address[31:5], 5'd0};
    foreach (bad_ranges[i])
      if (line + 32'd32 > bad_ranges[i].low && line < bad_ranges[i].high)
        return 1'b1;
    if (bad_line_per_mil > 0) begin
      mixed = (line >> 5) * 32'h9E37_79B1;
      mixed = mixed ^ (mixed >> 15);
      mixed = mixed * 32'h85EB_CA6B;
      mixed = mixed ^ (mixed >> 13);
      return mixed % 32'd1000 < 32'(bad_line_per_mil);
    end
    return 1'b0;
  endfunction

  // Planes that a burst may read, kept over the whole run
  address_range_t readable_planes[$];

  function automatic void add_readable_plane(logic [31:0] low, logic [31:0] high);
    foreach (readable_planes[i])
      if (readable_planes[i].low == low && readable_planes[i].high == high)
        return;
    readable_planes.push_back('{low: low, high: high});
  endfunction

  // Weakened check: a burst may end this far past a plane, because the
  // window's newest pairs may lie right of the picture's last column.
  localparam int PLANE_MARGIN_BYTES = 128;

  function automatic bit burst_readable(logic [31:0] address, int bytes);
    foreach (readable_planes[i])
      if (address >= readable_planes[i].low &&
          64'(address) + 64'(bytes) <= 64'(readable_planes[i].high) + PLANE_MARGIN_BYTES)
        return 1'b1;
    return 1'b0;
  endfunction

  // ==========================================================================
  // Configuration
  // ==========================================================================

  // Entries of the base-address table. Slot fields are taken modulo this
  // number, which a run may learn from the ports before it uses slots
  // above 7.
  int ref_slots = 16;

  function automatic logic [3:0] table_slot(logic [3:0] slot);
    return 4'(int'(slot) % ref_slots);
  endfunction

  localparam int REG_FRAME       = 0;
  localparam int REG_STRIDE      = 1;
  localparam int REG_WINDOW      = 2;
  localparam int REG_LUMA_BASE   = 3;
  localparam int REG_CHROMA_BASE = 4;

  typedef struct packed {
    logic [6:0]        width_mb;
    logic [6:0]        height_mb;
    logic [15:0]       stride;
    logic [1:0][3:0]   window_slot;
    logic [15:0][31:0] luma_base;
    logic [15:0][31:0] chroma_base;
  } frame_config_t;

  function automatic frame_config_t reset_config();
    frame_config_t config_value;
    config_value             = '0;
    config_value.width_mb    = 7'd120;
    config_value.height_mb   = 7'd68;
    config_value.stride      = 16'd1920;
    return config_value;
  endfunction

  function automatic logic [63:0] config_word(int register_number, logic [58:0] value);
    return {1'b1, 4'(register_number), value};
  endfunction

  function automatic frame_config_t apply_config(frame_config_t config_value, logic [63:0] word);
    case (word[62:59])
      4'd0: begin
        config_value.width_mb  = word[6:0];
        config_value.height_mb = word[14:8];
      end
      4'd1: config_value.stride = word[15:0];
      4'd2: begin
        config_value.window_slot[0] = word[3:0];
        config_value.window_slot[1] = word[7:4];
      end
      4'd3: config_value.luma_base[table_slot(word[35:32])]   = word[31:0];
      4'd4: config_value.chroma_base[table_slot(word[35:32])] = word[31:0];
      default: ;
    endcase
    return config_value;
  endfunction

  function automatic void add_config_planes(frame_config_t config_value);
    logic [31:0] luma_bytes;
    logic [31:0] chroma_bytes;
    luma_bytes   = 32'(config_value.height_mb) * 32'd16 * 32'(config_value.stride);
    chroma_bytes = luma_bytes / 2;
    for (int slot = 0; slot < 16; slot++) begin
      add_readable_plane(config_value.luma_base[slot], config_value.luma_base[slot] + luma_bytes);
      add_readable_plane(config_value.chroma_base[slot], config_value.chroma_base[slot] + chroma_bytes);
    end
  endfunction

  // ==========================================================================
  // Partition commands
  // ==========================================================================

  typedef struct packed {
    logic        bi;
    logic        list;
    logic        field;
    logic        parity;
    logic [3:0]  slot0;
    logic [3:0]  slot1;
    logic [6:0]  mb_x;
    logic [6:0]  mb_y;
    logic [1:0]  blk_x;
    logic [1:0]  blk_y;
    logic [1:0]  width;
    logic [1:0]  height;
    logic [13:0] mv_x0;
    logic [13:0] mv_x1;
    logic [11:0] mv_y0;
    logic [11:0] mv_y1;
    logic        opposite;
    logic [5:0]  reserved;
  } partition_t;

  function automatic logic [63:0] partition_word(partition_t part, bit list);
    logic [63:0] word;
    word        = '0;
    word[62]    = part.bi;
    word[61]    = list;
    word[60:57] = list ? part.slot1 : part.slot0;
    word[56]    = part.field;
    word[55]    = part.parity;
    word[54:48] = part.mb_y;
    word[47:41] = part.mb_x;
    word[40:39] = part.blk_x;
    word[38:37] = part.blk_y;
    word[36:35] = part.width;
    word[34:33] = part.height;
    word[32]    = part.opposite;
    word[31:26] = part.reserved;
    word[25:12] = list ? part.mv_x1 : part.mv_x0;
    word[11:0]  = list ? part.mv_y1 : part.mv_y0;
    return word;
  endfunction

  function automatic int size_of_code(logic [1:0] code);
    case (code)
      2'd0:    return 4;
      2'd1:    return 8;
      default: return 16;
    endcase
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // ==========================================================================
  // Reference rectangles
  // ==========================================================================

  // Bytes of one rectangle row of one list, byte i in bits 8i+7:8i
  typedef struct packed {
    logic [255:0] bytes;
    logic         error;
  } row_t;

  function automatic row_t luma_row(frame_config_t config_value, logic [63:0] word, int row);
    int          width_px;
    int          picture_width;
    int          picture_height;
    int          x0;
    int          y;
    int          mv_x;
    int          mv_y;
    logic [31:0] address;
    row_t        result;

    width_px       = size_of_code(word[36:35]);
    picture_width  = 16 * int'(config_value.width_mb);
    picture_height = 16 * int'(config_value.height_mb);
    mv_x           = int'($signed(word[25:12]));
    mv_y           = int'($signed(word[11:0]));
    x0             = 16 * int'(word[47:41]) + 4 * int'(word[40:39]) + (mv_x >>> 2) - 2;

    if (word[56])
      y = 2 * clamp(8 * int'(word[54:48]) + 4 * int'(word[38:37]) + (mv_y >>> 2) - 2 + row,
                    0, picture_height / 2 - 1) + int'(word[55]);
    else
      y = clamp(16 * int'(word[54:48]) + 4 * int'(word[38:37]) + (mv_y >>> 2) - 2 + row,
                0, picture_height - 1);

    result = '0;
    for (int i = 0; i < width_px + 5; i++) begin
      address                = config_value.luma_base[table_slot(word[60:57])] + 32'(y) * 32'(config_value.stride)
                             + 32'(clamp(x0 + i, 0, picture_width - 1));
      result.bytes[8*i +: 8] = memory_byte(address);
      result.error          |= line_bad(address);
    end
    return result;
  endfunction

  // Vertical chroma vector in eighths of a chroma row, from H.264, section
  // 8.4.1.4, table of the vertical chroma vector in field coding mode. The
  // command's parity is that of the reference field, and the current field
  // has the other parity where opposite is set. Frame partitions ignore
  // opposite.
  function automatic int chroma_vector_y(logic [63:0] word);
    int mv_y;
    bit reference_bottom;
    bit current_bottom;

    mv_y = int'($signed(word[11:0]));
    if (!word[56])
      return mv_y;
    reference_bottom = word[55];
    current_bottom   = word[32] ? !word[55] : word[55];
    if (reference_bottom && !current_bottom)
      return mv_y - 2;
    if (!reference_bottom && current_bottom)
      return mv_y + 2;
    return mv_y;
  endfunction

  // First chroma row of the rectangle, in rows of the frame or of the field
  // and before clamping. For output row yC the bilinear filter reads rows
  // yIntC and yIntC + 1, where yIntC is the partition's chroma row plus yC
  // plus the integer part of the chroma vector (H.264, section 8.4.2.2.2).
  // The h / 2 + 1 rows of the rectangle start at the lowest yIntC.
  function automatic int chroma_top_row(logic [63:0] word);
    int origin;
    int y_int;
    int top;

    origin = (word[56] ? 4 : 8) * int'(word[54:48]) + 2 * int'(word[38:37]);
    top    = origin + (chroma_vector_y(word) >>> 3);
    for (int y_c = 0; y_c < size_of_code(word[34:33]) / 2; y_c++) begin
      y_int = origin + (chroma_vector_y(word) >>> 3) + y_c;
      if (y_int < top)
        top = y_int;
    end
    return top;
  endfunction

  function automatic row_t chroma_row(frame_config_t config_value, logic [63:0] word, int row);
    int          width_px;
    int          picture_width;
    int          picture_height;
    int          cx0;
    int          cy;
    int          mv_x;
    logic [31:0] address;
    row_t        result;

    width_px       = size_of_code(word[36:35]);
    picture_width  = 16 * int'(config_value.width_mb);
    picture_height = 16 * int'(config_value.height_mb);
    mv_x           = int'($signed(word[25:12]));
    cx0            = 8 * int'(word[47:41]) + 2 * int'(word[40:39]) + (mv_x >>> 3);

    if (word[56])
      cy = 2 * clamp(chroma_top_row(word) + row, 0, picture_height / 4 - 1) + int'(word[55]);
    else
      cy = clamp(chroma_top_row(word) + row, 0, picture_height / 2 - 1);

    result = '0;
    for (int j = 0; j < width_px + 2; j++) begin
      address                = config_value.chroma_base[table_slot(word[60:57])] + 32'(cy) * 32'(config_value.stride)
                             + 32'(2 * clamp(cx0 + j / 2, 0, picture_width / 2 - 1) + j % 2);
      result.bytes[8*j +: 8] = memory_byte(address);
      result.error          |= line_bad(address);
    end
    return result;
  endfunction

  // ==========================================================================
  // Expected output beats
  // ==========================================================================

  typedef struct packed {
    logic [19:0]  tag;
    logic [255:0] data;
    logic [31:0]  serial;
  } beat_t;

  beat_t expected_beats[$];

  function automatic logic [19:0] beat_tag(logic [7:0] index, logic [1:0] lists, bit chroma, int row,
                                           int beat, bit last, logic [1:0] error);
    logic [19:0] tag;
    tag[7:0]   = index;
    tag[9:8]   = lists;
    tag[10]    = chroma;
    tag[15:11] = 5'(row);
    tag[16]    = beat[0];
    tag[17]    = last;
    tag[19:18] = error;
    return tag;
  endfunction

  // One partition: first is the list 0 word of a pair, or the only word
  function automatic void expand_partition(frame_config_t config_value, logic [63:0] first,
                                           logic [63:0] second, logic [7:0] index, int serial);
    logic [1:0]   lists;
    logic [63:0]  words [2];
    int           width_px;
    int           height_px;
    int           beats_per_row;
    int           luma_rows;
    int           chroma_rows;
    row_t         rows [2];
    logic [1:0]   error;
    beat_t        beat_value;

    lists         = first[62] ? 2'b11 : (first[61] ? 2'b10 : 2'b01);
    words[0]      = first;
    words[1]      = first[62] ? second : first;
    width_px      = size_of_code(first[36:35]);
    height_px     = size_of_code(first[34:33]);
    beats_per_row = width_px == 16 ? 2 : 1;
    luma_rows     = height_px + 5;
    chroma_rows   = height_px / 2 + 1;

    for (int row = 0; row < luma_rows + chroma_rows; row++) begin
      bit chroma;
      int rectangle_row;
      chroma        = row >= luma_rows;
      rectangle_row = chroma ? row - luma_rows : row;
      error         = 2'b00;
      for (int list = 0; list < 2; list++) begin
        rows[list] = '0;
        if (lists[list] && chroma)
          rows[list] = chroma_row(config_value, words[list], rectangle_row);
        else if (lists[list])
          rows[list] = luma_row(config_value, words[list], rectangle_row);
        error[list] = rows[list].error;
      end
      for (int beat = 0; beat < beats_per_row; beat++) begin
        beat_value.tag    = beat_tag(index, lists, chroma, rectangle_row, beat,
                                     row == luma_rows + chroma_rows - 1 && beat == beats_per_row - 1, error);
        beat_value.data   = {rows[1].bytes[128*beat +: 128], rows[0].bytes[128*beat +: 128]};
        beat_value.serial = 32'(serial);
        expected_beats.push_back(beat_value);
      end
    end
  endfunction

  function automatic string describe_tag(logic [19:0] tag);
    return $sformatf("index %0d lists %b %s row %0d beat %0d last %0d error %b", tag[7:0], tag[9:8],
                     tag[10] ? "chroma" : "luma", tag[15:11], tag[16], tag[17], tag[19:18]);
  endfunction

endpackage
