module pdaf_normalizer
  import pdaf_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  enable_next,

  input  logic                  sample_valid,
  input  logic                  sample_end,
  input  logic [PIXEL_BITS-1:0] sample_value,
  input  logic [COORD_BITS-1:0] sample_x,
  input  logic [COORD_BITS-1:0] sample_y,
  input  logic                  sample_short,
  input  logic                  sample_right,
  input  logic                  sample_saturated,
  input  logic [7:0]            sample_cell,

  input  logic                  gain_write,
  input  logic [7:0]            gain_address,
  input  logic [31:0]           gain_data,

  output logic                  pending_end,
  output logic                  normal_valid,
  output logic                  normal_end,
  output sample_t               normal_sample
);

  typedef struct packed {
    logic [COORD_BITS-1:0] x;
    logic [COORD_BITS-1:0] y;
    logic                  short_exposure;
    logic                  right;
    logic                  saturated;
  } sample_tag_t;

  logic                  enable_copy;
  logic                  control_clk;
  logic                  read_clk;
  logic                  gain_clk;
  logic                  product_clk;
  logic                  result_clk;
  logic                  gain_load;
  logic                  product_load;
  logic                  result_load;

  logic                  read_load;
  logic                  gain_read;
  logic                  read_done;
  logic [7:0]            held_cell;
  logic                  held_valid;
  logic [31:0]           gain_word;
  logic [31:0]           gain_held;
  logic [31:0]           gain_source;

  logic [3:0]            stage_valid;
  logic [3:0]            stage_end;

  sample_tag_t           read_tag;
  logic [PIXEL_BITS-1:0] read_value;
  sample_tag_t           gain_tag;
  logic [PIXEL_BITS-1:0] gain_value;
  logic [15:0]           gain;
  sample_tag_t           product_tag;
  logic [21:0]           product_low;
  logic [21:0]           product_high;
  logic [28:0]           rounded;
  logic [14:0]           quotient;

  always_ff @(posedge clk) begin
    enable_copy <= enable_next;
  end

  pdaf_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (enable_copy | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // each data stage loads only when a sample moves into it
  assign read_load = enable_copy & sample_valid;
  assign gain_load = enable_copy & stage_valid[0];
  assign product_load = enable_copy & stage_valid[1];
  assign result_load = enable_copy & stage_valid[2];

  pdaf_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  pdaf_clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (gain_load),
    .test_enable (scan_en),
    .gated_clk   (gain_clk)
  );

  pdaf_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_load),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  pdaf_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // The front-end enable is the control bank's work, and a frame end never waits at a stage's input.
  // Each data stage works when a sample moves into it, and a valid stage always holds its sample.
  a_control_gate_work: assert property (@(posedge clk) disable iff (!reset_n) sample_end || pending_end |-> enable_copy)
    else $error("frame end held in the normalizer");
  a_ends_move: assert property (@(posedge clk) disable iff (!reset_n) sample_end || (|stage_end[2:0]) |-> enable_copy)
    else $error("frame end held in a normalizer stage");
  a_read_gate_work: assert property (@(posedge clk) disable iff (!reset_n) read_load |-> sample_valid && enable_copy)
    else $error("read stage loaded with no sample");
  a_gain_gate_work: assert property (@(posedge clk) disable iff (!reset_n) gain_load |-> stage_valid[0] && enable_copy)
    else $error("gain stage loaded with no sample");
  a_product_gate_work: assert property (@(posedge clk) disable iff (!reset_n) product_load |-> stage_valid[1] && enable_copy)
    else $error("product stage loaded with no sample");
  a_result_gate_work: assert property (@(posedge clk) disable iff (!reset_n) result_load |-> stage_valid[2] && enable_copy)
    else $error("result stage loaded with no sample");
  a_stages_loaded: assert property (@(posedge clk) disable iff (!reset_n) $past(enable_copy) |->
                                    (stage_valid[0] -> $past(read_load)) && (stage_valid[1] -> $past(gain_load))
                                    && (stage_valid[2] -> $past(product_load)) && (stage_valid[3] -> $past(result_load)))
    else $error("sample moved without its data");
  a_ram_gate_work: assert property (@(posedge clk) disable iff (!reset_n) gain_write |-> !gain_read)
    else $error("gain RAM read and write in one cycle");

  // stage valid and end-of-frame bits
  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
      stage_end <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], sample_valid};
      stage_end <= {stage_end[2:0], sample_end};
    end
  end

  assign pending_end = |stage_end;
  assign normal_valid = stage_valid[3];
  assign normal_end = stage_end[3];

  // gain read, only for a sample whose cell differs from the word held since the last read. a write may
  // change any word, so it and reset drop the held word.
  assign gain_read = read_load & (!held_valid | sample_cell != held_cell);

  always_ff @(posedge clk) begin
    if (!reset_n || gain_write) begin
      held_valid <= 1'b0;
    end else if (gain_read) begin
      held_valid <= 1'b1;
    end
  end

  // the RAM reads only where the held word can't serve, and never for a sample that the held word serves
  a_gain_read_needed: assert property (@(posedge clk) disable iff (!reset_n) gain_read |->
                                       !held_valid || sample_cell != held_cell)
    else $error("gain RAM read for the held cell");
  a_gain_read_made: assert property (@(posedge clk) disable iff (!reset_n) read_load && !held_valid |-> gain_read)
    else $error("gain RAM not read with no word held");
  a_gain_held_dropped: assert property (@(posedge clk) disable iff (!reset_n) gain_write |=> !held_valid)
    else $error("held gain word kept over a write");

  pdaf_gain_ram u_gain_ram (
    .clk           (clk),
    .scan_en       (scan_en),
    .read          (gain_read),
    .read_address  (sample_cell),
    .write         (gain_write),
    .write_address (gain_address),
    .write_data    (gain_data),
    .read_data     (gain_word)
  );

  always_ff @(posedge read_clk) begin
    held_cell <= sample_cell;
    read_value <= sample_value;
    read_tag.x <= sample_x;
    read_tag.y <= sample_y;
    read_tag.short_exposure <= sample_short;
    read_tag.right <= sample_right;
    read_tag.saturated <= sample_saturated;
  end

  // the macro output is undefined after a cycle without a read, so the word is held on the free
  // clock in the cycle after its read. a sample held over a tvalid gap, or of the held cell, takes its
  // gain from here.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= gain_read;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      gain_held <= gain_word;
    end
  end

  assign gain_source = read_done ? gain_word : gain_held;

  // gain stage
  always_ff @(posedge gain_clk) begin
    gain_value <= read_value;
    gain_tag <= read_tag;
    gain <= read_tag.right ? gain_source[31:16] : gain_source[15:0];
  end

  // two 6 x 16 partial products
  always_ff @(posedge product_clk) begin
    product_low <= 22'(gain_value[5:0] * gain);
    product_high <= 22'(gain_value[11:6] * gain);
    product_tag <= gain_tag;
  end

  // sum, round half up, saturate to u14
  assign rounded = {1'b0, product_high, 6'd0} + {7'd0, product_low} + 29'd8192;
  assign quotient = 15'(rounded >> 14);

  always_ff @(posedge result_clk) begin
    normal_sample.value <= quotient[13:0] | {SAMPLE_BITS{quotient[14]}};
    normal_sample.x <= product_tag.x;
    normal_sample.y <= product_tag.y;
    normal_sample.short_exposure <= product_tag.short_exposure;
    normal_sample.right <= product_tag.right;
    normal_sample.saturated <= product_tag.saturated;
  end

endmodule
