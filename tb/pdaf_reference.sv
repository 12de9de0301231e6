package pdaf_reference;

  localparam int WINDOWS = 8;
  localparam int BINS = 64;
  localparam int WORDS = 128;
  localparam int GAIN_CELLS = 192;
  localparam longint SUM_MAX = 64'd16777215;
  localparam longint COUNT_MAX = 64'd65535;
  localparam longint PROFILE_MAX = 64'd65535;

  function automatic longint floor_div(longint numerator, longint denominator);
    longint quotient;
    quotient = numerator / denominator;
    if ((numerator % denominator != 0) && ((numerator < 0) != (denominator < 0))) begin
      quotient = quotient - 1;
    end
    return quotient;
  endfunction

  function automatic longint clamp_s16(longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return value;
  endfunction

  function automatic longint min_of(longint a, longint b);
    return (a < b) ? a : b;
  endfunction

  class pdaf_settings;
    int black_level;
    int sat_threshold;
    int grid_x_shift;
    int grid_y_shift;
    int exposure_ratio;
    int scale_shift;
    int blend_shift;
    longint flat_threshold;
    int window_enable;
    int x_start [WINDOWS];
    int bin_shift [WINDOWS];
    int y_start [WINDOWS];
    int y_end [WINDOWS];
    int conversion_gain [WINDOWS];

    function new();
      load_defaults();
    endfunction

    function void load_defaults();
      black_level = 0;
      sat_threshold = 4095;
      grid_x_shift = 9;
      grid_y_shift = 9;
      exposure_ratio = 16;
      scale_shift = 8;
      blend_shift = 0;
      flat_threshold = 0;
      window_enable = 0;
      for (int w = 0; w < WINDOWS; w++) begin
        x_start[w] = 0;
        bin_shift[w] = 0;
        y_start[w] = 0;
        y_end[w] = 0;
        conversion_gain[w] = 256;
      end
    endfunction

    function void copy_from(pdaf_settings source);
      black_level = source.black_level;
      sat_threshold = source.sat_threshold;
      grid_x_shift = source.grid_x_shift;
      grid_y_shift = source.grid_y_shift;
      exposure_ratio = source.exposure_ratio;
      scale_shift = source.scale_shift;
      blend_shift = source.blend_shift;
      flat_threshold = source.flat_threshold;
      window_enable = source.window_enable;
      for (int w = 0; w < WINDOWS; w++) begin
        x_start[w] = source.x_start[w];
        bin_shift[w] = source.bin_shift[w];
        y_start[w] = source.y_start[w];
        y_end[w] = source.y_end[w];
        conversion_gain[w] = source.conversion_gain[w];
      end
    endfunction
  endclass

  // everything the bench checks about one frame, produced at its end-of-frame beat
  class pdaf_frame_result;
    int frame_number;
    logic [63:0] record [WINDOWS];
    logic [63:0] bin_word [WINDOWS][WORDS];
    longint left_unsaturated [WINDOWS][WORDS];
    longint right_unsaturated [WINDOWS][WORDS];
    int window_enable;
    int sample_count [WINDOWS];
    int samples_taken;
    bit any_sum_saturated;
    int phase [WINDOWS];
    int minimum_lane [WINDOWS];
    longint contrast [WINDOWS];
  endclass

  class pdaf_model;
    int lanes;
    pdaf_settings shadow;
    pdaf_settings active;
    logic [31:0] pattern_row [16];
    logic [31:0] gain_word [GAIN_CELLS];
    bit gain_written [GAIN_CELLS];

    bit frame_open;
    int frame_count;
    int beat_x;
    int line_y [2];
    longint left_sum [WINDOWS][WORDS];
    longint right_sum [WINDOWS][WORDS];
    longint saturation_count [WINDOWS][WORDS];
    longint samples_in [WINDOWS];
    int frame_samples;
    int unknown_gain_uses;

    function new(int lane_count);
      lanes = lane_count;
      shadow = new();
      active = new();
      for (int i = 0; i < GAIN_CELLS; i++) begin
        gain_written[i] = 0;
        gain_word[i] = '0;
      end
      frame_count = 0;
      unknown_gain_uses = 0;
      reset();
    endfunction

    // gain table keeps its contents through reset
    function void reset();
      shadow.load_defaults();
      active.load_defaults();
      for (int r = 0; r < 16; r++) begin
        pattern_row[r] = '0;
      end
      frame_open = 0;
      beat_x = 0;
      line_y[0] = 0;
      line_y[1] = 0;
      clear_bins();
    endfunction

    function void clear_bins();
      for (int w = 0; w < WINDOWS; w++) begin
        samples_in[w] = 0;
        for (int a = 0; a < WORDS; a++) begin
          left_sum[w][a] = 0;
          right_sum[w][a] = 0;
          saturation_count[w][a] = 0;
        end
      end
      frame_samples = 0;
    endfunction

    function void write_config(logic [15:0] address, logic [31:0] data);
      int w;
      if (address == 16'h0000) begin
        shadow.black_level = data[11:0];
      end else if (address == 16'h0001) begin
        shadow.sat_threshold = data[11:0];
      end else if (address == 16'h0002) begin
        shadow.grid_x_shift = data[3:0];
        shadow.grid_y_shift = data[7:4];
      end else if (address == 16'h0003) begin
        shadow.exposure_ratio = data[11:0];
      end else if (address == 16'h0004) begin
        shadow.scale_shift = data[4:0];
      end else if (address == 16'h0005) begin
        shadow.blend_shift = data[4:0];
      end else if (address == 16'h0006) begin
        shadow.flat_threshold = longint'(data[23:0]);
      end else if (address == 16'h0007) begin
        shadow.window_enable = data[7:0];
      end else if (address >= 16'h0010 && address <= 16'h002f) begin
        w = (address - 16'h0010) >> 2;
        case (address[1:0])
          2'd0: begin
            shadow.x_start[w] = data[12:0];
            shadow.bin_shift[w] = data[18:16];
          end
          2'd1: begin
            shadow.y_start[w] = data[12:0];
            shadow.y_end[w] = data[28:16];
          end
          2'd2: begin
            shadow.conversion_gain[w] = int'($signed(data[15:0]));
          end
          default: begin
          end
        endcase
      end else if (address >= 16'h0100 && address <= 16'h010f) begin
        pattern_row[address[3:0]] = data;
      end else if (address >= 16'h0200 && address < 16'h0200 + GAIN_CELLS) begin
        gain_word[address - 16'h0200] = data;
        gain_written[address - 16'h0200] = 1;
      end
    endfunction

    // returns 1 when the beat ended a frame
    function bit take_beat(logic [47:0] data, logic [3:0] user, logic last);
      int exposure;
      int x;
      int y;
      if (user[3]) begin
        if (!frame_open) begin
          write_config(data[47:32], data[31:0]);
        end
        return 0;
      end
      if (!frame_open) begin
        if (!user[0]) begin
          return 0;
        end
        frame_open = 1;
        active.copy_from(shadow);
        beat_x = 0;
        line_y[0] = 0;
        line_y[1] = 0;
        clear_bins();
      end

      exposure = user[2];
      y = line_y[exposure];
      for (int p = 0; p < 4; p++) begin
        int code;
        x = (4 * beat_x + p) % 8192;
        code = (pattern_row[y % 16] >> (2 * (x % 16))) & 3;
        if (code == 1 || code == 2) begin
          add_sample(int'(data[12*p +: 12]), x, y, exposure, code == 2);
          break;
        end
      end

      if (last) begin
        beat_x = 0;
        line_y[exposure] = (line_y[exposure] + 1) % 8192;
      end else begin
        beat_x = (beat_x + 1) % 2048;
      end

      if (user[1]) begin
        frame_open = 0;
        return 1;
      end
      return 0;
    endfunction

    function void add_sample(int raw, int x, int y, int exposure, bit right);
      int value;
      bit saturated;
      int column;
      int row;
      int gain_cell;
      longint gain;
      longint normalized;
      value = raw - active.black_level;
      if (value < 0) begin
        value = 0;
      end
      saturated = (exposure == 0) && (raw > active.sat_threshold);
      column = x >> active.grid_x_shift;
      if (column > 15) begin
        column = 15;
      end
      row = y >> active.grid_y_shift;
      if (row > 11) begin
        row = 11;
      end
      gain_cell = 16 * row + column;
      if (!gain_written[gain_cell]) begin
        unknown_gain_uses++;
      end
      gain = right ? longint'(gain_word[gain_cell][31:16]) : longint'(gain_word[gain_cell][15:0]);
      normalized = (longint'(value) * gain + 8192) >>> 14;
      if (normalized > 16383) begin
        normalized = 16383;
      end
      frame_samples++;

      for (int w = 0; w < WINDOWS; w++) begin
        int bin;
        int address;
        if (!active.window_enable[w]) begin
          continue;
        end
        if (x < active.x_start[w]) begin
          continue;
        end
        bin = (x - active.x_start[w]) >> active.bin_shift[w];
        if (bin > 63) begin
          continue;
        end
        if (y < active.y_start[w] || y >= active.y_end[w]) begin
          continue;
        end
        address = 64 * exposure + bin;
        if (right) begin
          right_sum[w][address] += normalized;
        end else begin
          left_sum[w][address] += normalized;
        end
        if (saturated) begin
          saturation_count[w][address] += 1;
        end
        samples_in[w] += 1;
      end
    endfunction

    function longint profile(longint sum, int exposure);
      longint scaled;
      if (exposure == 0) begin
        scaled = sum >> active.scale_shift;
      end else begin
        scaled = (sum * longint'(active.exposure_ratio)) >> (active.scale_shift + 4);
      end
      return scaled;
    endfunction

    // records and bin words of the frame that just ended
    function pdaf_frame_result finish_frame();
      pdaf_frame_result result;
      result = new();
      frame_count++;
      result.frame_number = frame_count;
      result.window_enable = active.window_enable;
      result.samples_taken = frame_samples;
      result.any_sum_saturated = 0;
      for (int w = 0; w < WINDOWS; w++) begin
        for (int a = 0; a < WORDS; a++) begin
          logic [23:0] left_field;
          logic [23:0] right_field;
          logic [15:0] count_field;
          left_field = 24'(min_of(left_sum[w][a], SUM_MAX));
          right_field = 24'(min_of(right_sum[w][a], SUM_MAX));
          count_field = 16'(min_of(saturation_count[w][a], COUNT_MAX));
          result.bin_word[w][a] = {count_field, right_field, left_field};
          result.left_unsaturated[w][a] = left_sum[w][a];
          result.right_unsaturated[w][a] = right_sum[w][a];
        end
        result.sample_count[w] = int'(min_of(samples_in[w], COUNT_MAX));
        result.record[w] = window_record(w, result);
      end
      return result;
    endfunction

    function logic [63:0] window_record(int w, pdaf_frame_result result);
      longint left_profile [2][BINS];
      longint right_profile [2][BINS];
      longint sad [2][];
      longint curve [];
      longint total;
      longint weight;
      longint curve_min;
      longint curve_max;
      longint phase;
      longint offset;
      longint defocus;
      longint confidence;
      int minimum_lane;
      bit clamped;
      bit empty;
      bit at_edge;
      bit flat;
      logic [63:0] record;

      result.phase[w] = 0;
      result.minimum_lane[w] = 0;
      result.contrast[w] = 0;
      if (!active.window_enable[w]) begin
        record = '0;
        record[2:0] = 3'(w);
        record[7] = 1'b1;
        return record;
      end

      clamped = 0;
      total = 0;
      for (int e = 0; e < 2; e++) begin
        for (int b = 0; b < BINS; b++) begin
          longint left_value;
          longint right_value;
          left_value = min_of(left_sum[w][64 * e + b], SUM_MAX);
          right_value = min_of(right_sum[w][64 * e + b], SUM_MAX);
          if (left_value == SUM_MAX || right_value == SUM_MAX) begin
            clamped = 1;
          end
          left_profile[e][b] = profile(left_value, e);
          right_profile[e][b] = profile(right_value, e);
          if (left_profile[e][b] > PROFILE_MAX) begin
            left_profile[e][b] = PROFILE_MAX;
            clamped = 1;
          end
          if (right_profile[e][b] > PROFILE_MAX) begin
            right_profile[e][b] = PROFILE_MAX;
            clamped = 1;
          end
        end
      end
      for (int b = 0; b < BINS; b++) begin
        total += min_of(saturation_count[w][b], COUNT_MAX);
      end

      for (int e = 0; e < 2; e++) begin
        sad[e] = new[lanes];
        for (int k = 0; k < lanes; k++) begin
          longint sum;
          int shift;
          shift = k - lanes / 2;
          sum = 0;
          for (int b = lanes / 2; b <= 63 - lanes / 2; b++) begin
            longint difference;
            difference = left_profile[e][b] - right_profile[e][b + shift];
            if (difference < 0) begin
              difference = -difference;
            end
            sum += difference;
          end
          if (sum >= SUM_MAX) begin
            sum = SUM_MAX;
            clamped = 1;
          end
          sad[e][k] = sum;
        end
      end

      weight = min_of(total >> active.blend_shift, 256);
      curve = new[lanes];
      minimum_lane = 0;
      for (int k = 0; k < lanes; k++) begin
        curve[k] = (sad[0][k] * (256 - weight) + sad[1][k] * weight + 128) >> 8;
        if (curve[k] < curve[minimum_lane]) begin
          minimum_lane = k;
        end
      end
      curve_min = curve[minimum_lane];
      curve_max = curve[0];
      for (int k = 0; k < lanes; k++) begin
        if (curve[k] > curve_max) begin
          curve_max = curve[k];
        end
      end

      flat = (curve_max - curve_min) <= active.flat_threshold;
      at_edge = (minimum_lane == 0) || (minimum_lane == lanes - 1);
      offset = 0;
      if (!at_edge) begin
        longint minus_value;
        longint centre_value;
        longint plus_value;
        longint denominator;
        minus_value = curve[minimum_lane - 1];
        centre_value = curve[minimum_lane];
        plus_value = curve[minimum_lane + 1];
        denominator = minus_value + plus_value - 2 * centre_value;
        if (denominator != 0) begin
          offset = floor_div(64 * (minus_value - plus_value) + denominator, 2 * denominator);
        end
      end
      phase = clamp_s16(64 * (minimum_lane - lanes / 2) + offset);
      defocus = clamp_s16(floor_div(phase * longint'(active.conversion_gain[w]) + 128, 256));
      if (curve_max == 0) begin
        confidence = 0;
      end else begin
        confidence = min_of(floor_div(256 * (curve_max - curve_min), curve_max), 255);
      end
      if (flat) begin
        phase = 0;
        defocus = 0;
        confidence = 0;
      end

      empty = (samples_in[w] == 0);
      if (clamped) begin
        result.any_sum_saturated = 1;
      end
      result.phase[w] = int'(phase);
      result.minimum_lane[w] = minimum_lane;
      result.contrast[w] = curve_max - curve_min;

      record[2:0] = 3'(w);
      record[3] = empty;
      // release 1.3: a flat curve has no minimum, so it never sets the search-edge flag
      record[4] = at_edge && !flat;
      record[5] = flat;
      record[6] = clamped;
      record[7] = 1'b0;
      record[23:8] = 16'(defocus);
      record[39:24] = 16'(phase);
      record[47:40] = 8'(confidence);
      record[63:48] = 16'(min_of(samples_in[w], COUNT_MAX));
      return record;
    endfunction
  endclass

endpackage
