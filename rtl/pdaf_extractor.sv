module pdaf_extractor
  import pdaf_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  enable_next,

  input  logic                  beat_valid,
  input  logic                  beat_end,
  input  logic                  beat_short,
  input  logic [47:0]           beat_pixels,
  input  logic [10:0]           beat_x,
  input  logic [12:0]           beat_y,

  input  logic                  pattern_write,
  input  logic [3:0]            pattern_row,
  input  logic [31:0]           pattern_data,

  input  logic [PIXEL_BITS-1:0] black_level,
  input  logic [PIXEL_BITS-1:0] sat_threshold,
  input  logic [3:0]            grid_x_shift,
  input  logic [3:0]            grid_y_shift,

  output logic                  pending_end,
  output logic                  sample_valid,
  output logic                  sample_end,
  output logic [PIXEL_BITS-1:0] sample_value,
  output logic [COORD_BITS-1:0] sample_x,
  output logic [COORD_BITS-1:0] sample_y,
  output logic                  sample_short,
  output logic                  sample_right,
  output logic                  sample_saturated,
  output logic [7:0]            sample_cell
);

  logic                  enable_copy;
  logic                  control_clk;
  logic                  pattern_clk;
  logic                  first_clk;
  logic                  second_clk;
  logic                  pattern_load;
  logic                  first_load;
  logic                  second_load;

  logic [31:0]           pattern [16];
  logic [31:0]           pattern_line;
  logic [7:0]            beat_codes;

  logic                  first_valid;
  logic                  first_end;
  logic [47:0]           first_pixels;
  logic [10:0]           first_x;
  logic [COORD_BITS-1:0] first_y;
  logic                  first_short;
  logic [7:0]            first_codes;

  logic                  found;
  logic [1:0]            pick;
  logic [PIXEL_BITS-1:0] raw;
  logic [PIXEL_BITS:0]   difference;
  logic [COORD_BITS-1:0] pixel_x;
  logic [COORD_BITS-1:0] column_full;
  logic [COORD_BITS-1:0] row_full;
  logic [3:0]            column;
  logic [3:0]            row;

  always_ff @(posedge clk) begin
    enable_copy <= enable_next;
  end

  pdaf_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (enable_copy | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // the pattern table loads only on its writes, and each data stage only with a sample for it
  assign pattern_load = pattern_write | !reset_n;
  assign first_load = enable_copy & beat_valid;
  assign second_load = enable_copy & first_valid & found;

  pdaf_clock_gate u_pattern_gate (
    .clk         (clk),
    .enable      (pattern_load),
    .test_enable (scan_en),
    .gated_clk   (pattern_clk)
  );

  pdaf_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  pdaf_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  // The front-end enable is the control bank's work; a beat or a frame end at a stage's input never
  // waits. The pattern table works on its writes, and each data stage when a sample moves into it.
  a_control_gate_work: assert property (@(posedge clk) disable iff (!reset_n) beat_valid || pending_end |-> enable_copy)
    else $error("beat or frame end held in the extractor");
  a_first_end_moves: assert property (@(posedge clk) disable iff (!reset_n) beat_end |-> enable_copy)
    else $error("end-of-frame beat held before the first stage");
  a_second_end_moves: assert property (@(posedge clk) disable iff (!reset_n) first_end |-> enable_copy)
    else $error("frame end held in the first stage");
  a_pattern_gate_work: assert property (@(posedge clk) disable iff (!reset_n) pattern_load && reset_n |-> pattern_write)
    else $error("pattern table clocked with no write");
  a_first_gate_work: assert property (@(posedge clk) disable iff (!reset_n) first_load |-> beat_valid && enable_copy)
    else $error("first stage loaded with no beat");
  a_first_gate_needed: assert property (@(posedge clk) disable iff (!reset_n) beat_valid && enable_copy |-> first_load)
    else $error("beat not loaded into the first stage");
  a_second_gate_work: assert property (@(posedge clk) disable iff (!reset_n) second_load |-> first_valid && found)
    else $error("second stage loaded with no sample");
  a_second_gate_needed: assert property (@(posedge clk) disable iff (!reset_n) $past(enable_copy) && sample_valid |-> $past(second_load))
    else $error("sample valid in the second stage without its data");

  // pattern table
  always_ff @(posedge pattern_clk) begin
    for (int r = 0; r < 16; r++) begin
      if (!reset_n) begin
        pattern[r] <= '0;
      end else if (pattern_write && pattern_row == 4'(r)) begin
        pattern[r] <= pattern_data;
      end
    end
  end

  assign pattern_line = pattern[beat_y[3:0]];
  assign beat_codes = pattern_line[8 * beat_x[1:0] +: 8];

  // first stage, beat and pattern codes
  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      first_valid <= 1'b0;
      first_end <= 1'b0;
    end else begin
      first_valid <= beat_valid;
      first_end <= beat_end;
    end
  end

  always_ff @(posedge first_clk) begin
    first_pixels <= beat_pixels;
    first_x <= beat_x;
    first_y <= beat_y;
    first_short <= beat_short;
    first_codes <= beat_codes;
  end

  // lowest masked pixel of the beat
  always_comb begin
    found = 1'b0;
    pick = 2'd0;
    for (int p = 3; p >= 0; p--) begin
      if (first_codes[2 * p +: 2] == PATTERN_LEFT || first_codes[2 * p +: 2] == PATTERN_RIGHT) begin
        found = 1'b1;
        pick = 2'(p);
      end
    end
  end

  assign raw = first_pixels[PIXEL_BITS * pick +: PIXEL_BITS];
  assign difference = {1'b0, raw} - {1'b0, black_level};

  // gain cell
  assign pixel_x = {first_x, pick};
  assign column_full = pixel_x >> grid_x_shift;
  assign row_full = first_y >> grid_y_shift;
  assign column = (column_full > 13'd15) ? 4'd15 : column_full[3:0];
  assign row = (row_full > 13'd11) ? 4'd11 : row_full[3:0];

  // second stage, one sample
  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      sample_valid <= 1'b0;
      sample_end <= 1'b0;
    end else begin
      sample_valid <= first_valid & found;
      sample_end <= first_end;
    end
  end

  always_ff @(posedge second_clk) begin
    sample_value <= difference[PIXEL_BITS] ? '0 : difference[PIXEL_BITS-1:0];
    sample_x <= pixel_x;
    sample_y <= first_y;
    sample_short <= first_short;
    sample_right <= first_codes[2 * pick + 1];
    sample_saturated <= !first_short & (raw > sat_threshold);
    sample_cell <= {row, column};
  end

  assign pending_end = first_end | sample_end;

endmodule
