module pdaf_statistics
  import pdaf_pkg::*;
#(
  parameter int LANES = 32
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              reset_n,
  input  logic                              scan_en,
  input  logic [WINDOWS-1:0]                sample_take,
  input  sample_t [WINDOWS-1:0]             sample,
  input  frame_settings_t                   active_settings,
  input  window_settings_t [WINDOWS-1:0]    active_windows,
  input  logic                              frame_end,
  output logic                              bins_clear,
  output logic                              m_axis_tvalid,
  input  logic                              m_axis_tready,
  output logic [63:0]                       m_axis_tdata,
  output logic                              m_axis_tlast
);

  // reset copies: windows, readout, long array, short array, estimator, record output
  localparam int RESETS = WINDOWS + 5;
  localparam int READOUT = WINDOWS;
  localparam int LONG = WINDOWS + 1;
  localparam int SHORT = WINDOWS + 2;
  localparam int ESTIMATOR = WINDOWS + 3;
  localparam int OUTPUT = WINDOWS + 4;

  logic [RESETS-1:0] unit_reset_n;

  always_ff @(posedge clk) begin
    unit_reset_n <= {RESETS{reset_n}};
  end

  // stall copies: readout, scaler, long array, short array, estimator
  logic [4:0] stall;

  // windows
  logic [WINDOWS-1:0]                 readout_read;
  logic [WINDOWS-1:0]                 readout_clear;
  logic [WINDOWS-1:0][6:0]            readout_address;
  logic                               count_clear;
  logic [WINDOWS-1:0][63:0]           bin_data;
  logic [WINDOWS-1:0][COUNT_BITS-1:0] sample_counts;

  for (genvar w = 0; w < WINDOWS; w++) begin : g_window
    pdaf_window u_window (
      .clk             (clk),
      .reset_n         (unit_reset_n[w]),
      .scan_en         (scan_en),
      .sample_take     (sample_take[w]),
      .sample          (sample[w]),
      .window_enable   (active_settings.window_enable[w]),
      .x_start         (active_windows[w].x_start),
      .bin_shift       (active_windows[w].bin_shift),
      .y_start         (active_windows[w].y_start),
      .y_end           (active_windows[w].y_end),
      .readout_read    (readout_read[w]),
      .readout_clear   (readout_clear[w]),
      .readout_address (readout_address[w]),
      .count_clear     (count_clear),
      .bin_data        (bin_data[w]),
      .sample_count    (sample_counts[w])
    );
  end

  // readout and scaling
  logic                               last_delivered;
  logic                               word_valid;
  logic [3:0]                         word_slot;
  logic [5:0]                         word_step;
  logic [63:0]                        long_word;
  logic [47:0]                        short_word;
  logic [11:0]                        result_ratio;
  logic [4:0]                         result_scale_shift;
  logic [5:0]                         result_short_shift;
  logic [4:0]                         result_blend_shift;
  logic [SUM_BITS-1:0]                result_flat_threshold;
  logic [WINDOWS-1:0]                 result_enable;
  logic [WINDOWS-1:0][15:0]           result_gain;
  logic [WINDOWS-1:0][COUNT_BITS-1:0] result_count;

  pdaf_readout u_readout (
    .clk                   (clk),
    .reset_n               (unit_reset_n[READOUT]),
    .scan_en               (scan_en),
    .stall                 (stall[0]),
    .frame_end             (frame_end),
    .last_delivered        (last_delivered),
    .active_settings       (active_settings),
    .active_windows        (active_windows),
    .sample_counts         (sample_counts),
    .bin_data              (bin_data),
    .readout_read          (readout_read),
    .readout_clear         (readout_clear),
    .readout_address       (readout_address),
    .count_clear           (count_clear),
    .bins_clear            (bins_clear),
    .word_valid            (word_valid),
    .word_slot             (word_slot),
    .word_step             (word_step),
    .long_word             (long_word),
    .short_word            (short_word),
    .result_ratio          (result_ratio),
    .result_scale_shift    (result_scale_shift),
    .result_short_shift    (result_short_shift),
    .result_blend_shift    (result_blend_shift),
    .result_flat_threshold (result_flat_threshold),
    .result_enable         (result_enable),
    .result_gain           (result_gain),
    .result_count          (result_count)
  );

  logic                    profile_valid;
  logic [5:0]              profile_step;
  logic [PROFILE_BITS-1:0] long_left;
  logic [PROFILE_BITS-1:0] long_right;
  logic [PROFILE_BITS-1:0] short_left;
  logic [PROFILE_BITS-1:0] short_right;
  logic [3:0]              result_slot;
  logic [21:0]             result_total;
  logic                    result_long_saturated;
  logic                    result_short_saturated;

  pdaf_scaler u_scaler (
    .clk                    (clk),
    .reset_n                (unit_reset_n[READOUT]),
    .scan_en                (scan_en),
    .stall                  (stall[1]),
    .ratio                  (result_ratio),
    .scale_shift            (result_scale_shift),
    .short_shift            (result_short_shift),
    .word_valid             (word_valid),
    .word_slot              (word_slot),
    .word_step              (word_step),
    .long_word              (long_word),
    .short_word             (short_word),
    .profile_valid          (profile_valid),
    .profile_step           (profile_step),
    .long_left              (long_left),
    .long_right             (long_right),
    .short_left             (short_left),
    .short_right            (short_right),
    .result_slot            (result_slot),
    .result_total           (result_total),
    .result_long_saturated  (result_long_saturated),
    .result_short_saturated (result_short_saturated)
  );

  // correlator arrays
  logic [LANES-1:0][SUM_BITS-1:0] long_sad;
  logic [LANES-1:0][SUM_BITS-1:0] short_sad;
  logic                           long_done;
  logic                           short_done;

  pdaf_correlator #(
    .LANES (LANES)
  ) u_long_array (
    .clk           (clk),
    .reset_n       (unit_reset_n[LONG]),
    .scan_en       (scan_en),
    .stall         (stall[2]),
    .profile_valid (profile_valid),
    .profile_step  (profile_step),
    .left_profile  (long_left),
    .right_profile (long_right),
    .sad           (long_sad),
    .done          (long_done)
  );

  pdaf_correlator #(
    .LANES (LANES)
  ) u_short_array (
    .clk           (clk),
    .reset_n       (unit_reset_n[SHORT]),
    .scan_en       (scan_en),
    .stall         (stall[3]),
    .profile_valid (profile_valid),
    .profile_step  (profile_step),
    .left_profile  (short_left),
    .right_profile (short_right),
    .sad           (short_sad),
    .done          (short_done)
  );

  // estimation
  logic    record_valid;
  record_t record;

  pdaf_estimator #(
    .LANES (LANES)
  ) u_estimator (
    .clk                    (clk),
    .reset_n                (unit_reset_n[ESTIMATOR]),
    .scan_en                (scan_en),
    .stall                  (stall[4]),
    .done                   (long_done && short_done),
    .long_sad               (long_sad),
    .short_sad              (short_sad),
    .result_slot            (result_slot),
    .result_total           (result_total),
    .result_long_saturated  (result_long_saturated),
    .result_short_saturated (result_short_saturated),
    .blend_shift            (result_blend_shift),
    .flat_threshold         (result_flat_threshold),
    .window_enable          (result_enable),
    .window_gain            (result_gain),
    .window_count           (result_count),
    .record_valid           (record_valid),
    .record                 (record)
  );

  // record output
  pdaf_record_output #(
    .STALL_COPIES (5)
  ) u_record_output (
    .clk            (clk),
    .rst_n          (rst_n),
    .reset_n        (unit_reset_n[OUTPUT]),
    .record_valid   (record_valid),
    .record         (record),
    .stall          (stall),
    .last_delivered (last_delivered),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast)
  );

endmodule
