module pdaf_config
  import pdaf_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic                              scan_en,

  input  logic                              write,
  input  logic [15:0]                       address,
  input  logic [31:0]                       data,
  input  logic                              start_frame,

  output frame_settings_t                   active_settings,
  output window_settings_t [WINDOWS-1:0]    active_windows,

  output logic                              pattern_write,
  output logic [3:0]                        pattern_row,
  output logic [31:0]                       pattern_data,

  output logic                              gain_write,
  output logic [7:0]                        gain_address,
  output logic [31:0]                       gain_data
);

  localparam frame_settings_t SETTINGS_RESET = '{
    black_level:    12'd0,
    sat_threshold:  12'd4095,
    grid_x_shift:   4'd9,
    grid_y_shift:   4'd9,
    exposure_ratio: 12'd16,
    scale_shift:    5'd8,
    blend_shift:    5'd0,
    flat_threshold: 24'd0,
    window_enable:  8'd0
  };

  localparam window_settings_t WINDOW_RESET = '{
    x_start:         13'd0,
    bin_shift:       3'd0,
    y_start:         13'd0,
    y_end:           13'd0,
    conversion_gain: 16'sh0100
  };

  logic                           shadow_load;
  logic                           active_load;
  logic                           shadow_clk;
  logic                           active_clk;
  frame_settings_t                shadow_settings;
  window_settings_t [WINDOWS-1:0] shadow_windows;

  // the shadow set loads only on a write, the active set only at a start of frame
  assign shadow_load = write | !reset_n;
  assign active_load = start_frame | !reset_n;

  pdaf_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_load),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  pdaf_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (active_load),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  a_shadow_gate_work: assert property (@(posedge clk) disable iff (!reset_n) shadow_load && reset_n |-> write)
    else $error("shadow set clocked with no write");
  a_active_gate_work: assert property (@(posedge clk) disable iff (!reset_n) active_load && reset_n |-> start_frame)
    else $error("active set clocked with no start of frame");
  a_active_stable: assert property (@(posedge clk) disable iff (!reset_n) $past(reset_n) && !$past(start_frame) |-> $stable(active_windows) && $stable(active_settings))
    else $error("active set changed with no start of frame");

  // shadow registers
  always_ff @(posedge shadow_clk) begin
    if (!reset_n) begin
      shadow_settings <= SETTINGS_RESET;
    end else if (write) begin
      if (address == ADDR_BLACK_LEVEL) begin
        shadow_settings.black_level <= data[11:0];
      end
      if (address == ADDR_SAT_THRESHOLD) begin
        shadow_settings.sat_threshold <= data[11:0];
      end
      if (address == ADDR_GRID) begin
        shadow_settings.grid_x_shift <= data[3:0];
        shadow_settings.grid_y_shift <= data[7:4];
      end
      if (address == ADDR_EXPOSURE_RATIO) begin
        shadow_settings.exposure_ratio <= data[11:0];
      end
      if (address == ADDR_SCALE_SHIFT) begin
        shadow_settings.scale_shift <= data[4:0];
      end
      if (address == ADDR_BLEND_SHIFT) begin
        shadow_settings.blend_shift <= data[4:0];
      end
      if (address == ADDR_FLAT_THRESHOLD) begin
        shadow_settings.flat_threshold <= data[23:0];
      end
      if (address == ADDR_WINDOW_ENABLE) begin
        shadow_settings.window_enable <= data[7:0];
      end
    end
  end

  always_ff @(posedge shadow_clk) begin
    for (int w = 0; w < WINDOWS; w++) begin
      if (!reset_n) begin
        shadow_windows[w] <= WINDOW_RESET;
      end else if (write) begin
        if (address == ADDR_WINDOW_BASE + 16'(4 * w)) begin
          shadow_windows[w].x_start <= data[12:0];
          shadow_windows[w].bin_shift <= data[18:16];
        end
        if (address == ADDR_WINDOW_BASE + 16'(4 * w + 1)) begin
          shadow_windows[w].y_start <= data[12:0];
          shadow_windows[w].y_end <= data[28:16];
        end
        if (address == ADDR_WINDOW_BASE + 16'(4 * w + 2)) begin
          shadow_windows[w].conversion_gain <= data[15:0];
        end
      end
    end
  end

  // active set, loaded by the start-of-frame beat
  always_ff @(posedge active_clk) begin
    if (!reset_n) begin
      active_settings <= SETTINGS_RESET;
      active_windows <= {WINDOWS{WINDOW_RESET}};
    end else if (start_frame) begin
      active_settings <= shadow_settings;
      active_windows <= shadow_windows;
    end
  end

  // tables written in place
  assign pattern_write = write & (address[15:4] == ADDR_PATTERN_BASE[15:4]);
  assign pattern_row = address[3:0];
  assign pattern_data = data;

  assign gain_write = write & (address[15:8] == ADDR_GAIN_BASE[15:8]) & (address[7:0] < 8'(GAIN_CELLS));
  assign gain_address = address[7:0];
  assign gain_data = data;

endmodule
