// ============================================================================
// wf_pkg.sv : shared types of the window fetch unit
// ============================================================================

package wf_pkg;

  // Rectangle of one list
  typedef struct packed {
    logic [3:0]         slot;
    logic               field;
    logic               parity;
    logic signed [12:0] x0;
    logic signed [12:0] y0;
    logic signed [12:0] cx0;
    logic signed [12:0] cy0;
  } list_rect_t;

  // Partition descriptor from the lookahead
  typedef struct packed {
    logic [7:0]      index;
    logic [1:0]      lists;
    logic [1:0]      width;
    logic [1:0]      height;
    logic [6:0]      mb_x;
    logic [6:0]      mb_y;
    list_rect_t      rect1;
    list_rect_t      rect0;
  } part_desc_t;

  // Entry of the output order queue
  typedef struct packed {
    logic            fallback;
    logic [7:0]      index;
    logic [1:0]      lists;
    logic [1:0]      width;
    logic [1:0]      height;
  } order_t;

  // Tag of one row beat, without index and lists
  typedef struct packed {
    logic            chroma;
    logic [4:0]      row;
    logic            beat;
    logic            last;
  } beat_tag_t;

  // Ring numbers in the return buffer
  localparam int RING_LOAD0    = 0;
  localparam int RING_LOAD1    = 1;
  localparam int RING_FALLBACK = 2;

  localparam int RING_DEPTH_LOAD     = 96;
  localparam int RING_DEPTH_FALLBACK = 64;

endpackage
