package pdaf_pkg;

  localparam int WINDOWS = 8;
  localparam int BINS = 64;
  localparam int PIXEL_BITS = 12;
  localparam int SAMPLE_BITS = 14;
  localparam int COORD_BITS = 13;
  localparam int SUM_BITS = 24;
  localparam int COUNT_BITS = 16;
  localparam int PROFILE_BITS = 16;
  localparam int RECORD_BITS = 64;
  localparam int GAIN_CELLS = 192;

  localparam logic [SUM_BITS-1:0] SUM_MAX = {SUM_BITS{1'b1}};
  localparam logic [COUNT_BITS-1:0] COUNT_MAX = {COUNT_BITS{1'b1}};

  // configuration addresses
  localparam logic [15:0] ADDR_BLACK_LEVEL = 16'h0000;
  localparam logic [15:0] ADDR_SAT_THRESHOLD = 16'h0001;
  localparam logic [15:0] ADDR_GRID = 16'h0002;
  localparam logic [15:0] ADDR_EXPOSURE_RATIO = 16'h0003;
  localparam logic [15:0] ADDR_SCALE_SHIFT = 16'h0004;
  localparam logic [15:0] ADDR_BLEND_SHIFT = 16'h0005;
  localparam logic [15:0] ADDR_FLAT_THRESHOLD = 16'h0006;
  localparam logic [15:0] ADDR_WINDOW_ENABLE = 16'h0007;
  localparam logic [15:0] ADDR_WINDOW_BASE = 16'h0010;
  localparam logic [15:0] ADDR_PATTERN_BASE = 16'h0100;
  localparam logic [15:0] ADDR_GAIN_BASE = 16'h0200;

  // pattern table codes
  localparam logic [1:0] PATTERN_NONE = 2'd0;
  localparam logic [1:0] PATTERN_LEFT = 2'd1;
  localparam logic [1:0] PATTERN_RIGHT = 2'd2;

  // settings of one window
  typedef struct packed {
    logic [COORD_BITS-1:0] x_start;
    logic [2:0] bin_shift;
    logic [COORD_BITS-1:0] y_start;
    logic [COORD_BITS-1:0] y_end;
    logic signed [15:0] conversion_gain;
  } window_settings_t;

  // frame settings copied from shadow to active at start of frame
  typedef struct packed {
    logic [PIXEL_BITS-1:0] black_level;
    logic [PIXEL_BITS-1:0] sat_threshold;
    logic [3:0] grid_x_shift;
    logic [3:0] grid_y_shift;
    logic [11:0] exposure_ratio;
    logic [4:0] scale_shift;
    logic [4:0] blend_shift;
    logic [SUM_BITS-1:0] flat_threshold;
    logic [WINDOWS-1:0] window_enable;
  } frame_settings_t;

  // sample broadcast to the windows
  typedef struct packed {
    logic [SAMPLE_BITS-1:0] value;
    logic [COORD_BITS-1:0] x;
    logic [COORD_BITS-1:0] y;
    logic short_exposure;
    logic right;
    logic saturated;
  } sample_t;

  // record flags, in record bit order 7:3
  typedef struct packed {
    logic disabled;
    logic sums_saturated;
    logic flat;
    logic search_edge;
    logic empty;
  } record_flags_t;

  // record sent to the statistics DMA
  typedef struct packed {
    logic [COUNT_BITS-1:0] sample_count;
    logic [7:0] confidence;
    logic signed [15:0] phase;
    logic signed [15:0] defocus;
    record_flags_t flags;
    logic [2:0] window;
  } record_t;

endpackage
