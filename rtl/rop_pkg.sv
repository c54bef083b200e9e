package rop_pkg;

  // shader port operations
  localparam logic [1:0] OP_BLEND = 2'd0;
  localparam logic [1:0] OP_FETCH = 2'd1;
  localparam logic [1:0] OP_STORE = 2'd2;
  localparam logic [1:0] OP_TILE_END = 2'd3;

  // slice request channel operations
  localparam logic [1:0] REQ_BLEND = 2'd0;
  localparam logic [1:0] REQ_FETCH = 2'd1;
  localparam logic [1:0] REQ_STORE = 2'd2;
  localparam logic [1:0] REQ_SWEEP = 2'd3;

  // formats; code 3 is reserved and behaves as RGBA16F
  localparam logic [1:0] FMT_RGBA16F = 2'd0;
  localparam logic [1:0] FMT_RGBA8 = 2'd1;
  localparam logic [1:0] FMT_RGB10A2 = 2'd2;

  // blend factors
  localparam logic [2:0] F_ZERO = 3'd0;
  localparam logic [2:0] F_ONE = 3'd1;
  localparam logic [2:0] F_SRC_ALPHA = 3'd2;
  localparam logic [2:0] F_ONE_MINUS_SRC_ALPHA = 3'd3;
  localparam logic [2:0] F_DST_ALPHA = 3'd4;
  localparam logic [2:0] F_ONE_MINUS_DST_ALPHA = 3'd5;
  localparam logic [2:0] F_CONSTANT = 3'd6;
  localparam logic [2:0] F_ONE_MINUS_CONSTANT = 3'd7;

  // blend operations; code 3 is reserved and behaves as ADD
  localparam logic [1:0] BOP_ADD = 2'd0;
  localparam logic [1:0] BOP_SUBTRACT = 2'd1;
  localparam logic [1:0] BOP_REV_SUBTRACT = 2'd2;

  // blend state vector fields
  localparam int BS_SRC_RGB = 0;
  localparam int BS_DST_RGB = 3;
  localparam int BS_SRC_ALPHA = 6;
  localparam int BS_DST_ALPHA = 9;
  localparam int BS_OP = 12;
  localparam int BS_ENABLE = 14;
  localparam int BLEND_STATE_BITS = 15;

  // sizes
  localparam int SLICES = 8;
  localparam int PORTS = 4;
  localparam int SAMPLES = 4;
  localparam int PIXELS_PER_SLICE = 128;
  localparam int PIXEL_BITS = 7;
  localparam int TAG_BITS = 16;
  localparam int COLOR_BITS = 64;
  localparam int TABLE_ENTRIES = 32;
  // Entries besides the 32 for BLENDs answered while they wait for the sweep,
  // which no cluster counts. Four are the fewest with which Morton and 8x8-block
  // order keep 7.0 samples per cycle.
  localparam int AHEAD_ENTRIES = 4;
  localparam int SLICE_ENTRIES = TABLE_ENTRIES + AHEAD_ENTRIES;
  // Answered BLENDs wait for their reads here, out of the fragment table. A
  // scanline row puts eight BLENDs and a column sixteen into one slice, and a
  // shallower queue leaves them holding the clusters' credits.
  localparam int READ_QUEUE_DEPTH = 16;
  localparam int PORT_FIFO_DEPTH = 8;

  // channel buffer depths between top and slice
  localparam int REQ_DEPTH = 8;
  // A response credit is back at the slice's sender six cycles after its beat leaves (repeater,
  // top queue, credit flop, repeater, slice input, credit count), so six beats keep one per cycle.
  localparam int RSP_DEPTH = 6;
  // A resolve slot is freed with its whole pixel, up to eight cycles after the pixel's first sample
  // leaves the slice, and its credit needs four more to reach the slice's count, so twelve keep one
  // sample per cycle.
  localparam int RSV_DEPTH = 12;

  // fragment data fields
  localparam int FD_COLOR = 0;
  localparam int FD_X = 64;
  localparam int FD_Y = 69;
  localparam int FD_MASK = 74;
  localparam int FD_TAG = 78;
  localparam int FD_OP = 94;

endpackage
