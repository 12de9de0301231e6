module lamoille_pdaf
  import pdaf_pkg::*;
#(
  parameter int LANES = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [47:0] s_axis_tdata,
  input  logic [3:0]  s_axis_tuser,
  input  logic        s_axis_tlast,

  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  localparam int RESET_STREAM = 0;
  localparam int RESET_CONFIG = 1;
  localparam int RESET_EXTRACTOR = 2;
  localparam int RESET_NORMALIZER = 3;
  localparam int RESET_BROADCAST = 4;
  localparam int RESET_STATISTICS = 5;
  localparam int RESET_COPIES = 6;

  logic                           reset_first_n;
  logic [RESET_COPIES-1:0]        reset_n;

  logic                           enable_next;
  logic                           bins_clear;

  logic                           beat_valid;
  logic                           beat_start;
  logic                           beat_end;
  logic                           beat_short;
  logic [47:0]                    beat_pixels;
  logic [10:0]                    beat_x;
  logic [12:0]                    beat_y;

  logic                           config_write;
  logic [15:0]                    config_address;
  logic [31:0]                    config_data;
  frame_settings_t                active_settings;
  window_settings_t [WINDOWS-1:0] active_windows;
  logic                           pattern_write;
  logic [3:0]                     pattern_row;
  logic [31:0]                    pattern_data;
  logic                           gain_write;
  logic [7:0]                     gain_address;
  logic [31:0]                    gain_data;

  logic                           extractor_end;
  logic                           sample_valid;
  logic                           sample_end;
  logic [PIXEL_BITS-1:0]          sample_value;
  logic [COORD_BITS-1:0]          sample_x;
  logic [COORD_BITS-1:0]          sample_y;
  logic                           sample_short;
  logic                           sample_right;
  logic                           sample_saturated;
  logic [7:0]                     sample_cell;

  logic                           normalizer_end;
  logic                           normal_valid;
  logic                           normal_end;
  sample_t                        normal_sample;

  sample_t [WINDOWS-1:0]          sample;
  logic [WINDOWS-1:0]             sample_take;
  logic                           frame_end;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  pdaf_reset #(
    .COPIES (RESET_COPIES)
  ) u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .reset_first_n (reset_first_n),
    .reset_n       (reset_n)
  );

  pdaf_stream_input u_stream_input (
    .clk            (clk),
    .rst_n          (rst_n),
    .reset_first_n  (reset_first_n),
    .reset_n        (reset_n[RESET_STREAM]),
    .scan_en        (scan_en),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .bins_clear     (bins_clear),
    .downstream_end (extractor_end | normalizer_end),
    .enable_next    (enable_next),
    .beat_valid     (beat_valid),
    .beat_start     (beat_start),
    .beat_end       (beat_end),
    .beat_short     (beat_short),
    .beat_pixels    (beat_pixels),
    .beat_x         (beat_x),
    .beat_y         (beat_y),
    .config_write   (config_write),
    .config_address (config_address),
    .config_data    (config_data)
  );

  pdaf_config u_config (
    .clk             (clk),
    .reset_n         (reset_n[RESET_CONFIG]),
    .scan_en         (scan_en),
    .write           (config_write),
    .address         (config_address),
    .data            (config_data),
    .start_frame     (beat_start),
    .active_settings (active_settings),
    .active_windows  (active_windows),
    .pattern_write   (pattern_write),
    .pattern_row     (pattern_row),
    .pattern_data    (pattern_data),
    .gain_write      (gain_write),
    .gain_address    (gain_address),
    .gain_data       (gain_data)
  );

  pdaf_extractor u_extractor (
    .clk              (clk),
    .reset_n          (reset_n[RESET_EXTRACTOR]),
    .scan_en          (scan_en),
    .enable_next      (enable_next),
    .beat_valid       (beat_valid),
    .beat_end         (beat_end),
    .beat_short       (beat_short),
    .beat_pixels      (beat_pixels),
    .beat_x           (beat_x),
    .beat_y           (beat_y),
    .pattern_write    (pattern_write),
    .pattern_row      (pattern_row),
    .pattern_data     (pattern_data),
    .black_level      (active_settings.black_level),
    .sat_threshold    (active_settings.sat_threshold),
    .grid_x_shift     (active_settings.grid_x_shift),
    .grid_y_shift     (active_settings.grid_y_shift),
    .pending_end      (extractor_end),
    .sample_valid     (sample_valid),
    .sample_end       (sample_end),
    .sample_value     (sample_value),
    .sample_x         (sample_x),
    .sample_y         (sample_y),
    .sample_short     (sample_short),
    .sample_right     (sample_right),
    .sample_saturated (sample_saturated),
    .sample_cell      (sample_cell)
  );

  pdaf_normalizer u_normalizer (
    .clk              (clk),
    .reset_n          (reset_n[RESET_NORMALIZER]),
    .scan_en          (scan_en),
    .enable_next      (enable_next),
    .sample_valid     (sample_valid),
    .sample_end       (sample_end),
    .sample_value     (sample_value),
    .sample_x         (sample_x),
    .sample_y         (sample_y),
    .sample_short     (sample_short),
    .sample_right     (sample_right),
    .sample_saturated (sample_saturated),
    .sample_cell      (sample_cell),
    .gain_write       (gain_write),
    .gain_address     (gain_address),
    .gain_data        (gain_data),
    .pending_end      (normalizer_end),
    .normal_valid     (normal_valid),
    .normal_end       (normal_end),
    .normal_sample    (normal_sample)
  );

  pdaf_broadcast u_broadcast (
    .clk           (clk),
    .reset_n       (reset_n[RESET_BROADCAST]),
    .scan_en       (scan_en),
    .enable_next   (enable_next),
    .normal_valid  (normal_valid),
    .normal_end    (normal_end),
    .normal_sample (normal_sample),
    .sample        (sample),
    .sample_take   (sample_take),
    .frame_end     (frame_end)
  );

  pdaf_statistics #(
    .LANES (LANES)
  ) u_statistics (
    .clk             (clk),
    .rst_n           (rst_n),
    .reset_n         (reset_n[RESET_STATISTICS]),
    .scan_en         (scan_en),
    .sample_take     (sample_take),
    .sample          (sample),
    .active_settings (active_settings),
    .active_windows  (active_windows),
    .frame_end       (frame_end),
    .bins_clear      (bins_clear),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tlast    (m_axis_tlast)
  );

endmodule
