module pdaf_scaler
  import pdaf_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic                    stall,
  input  logic [11:0]             ratio,
  input  logic [4:0]              scale_shift,
  input  logic [5:0]              short_shift,
  input  logic                    word_valid,
  input  logic [3:0]              word_slot,
  input  logic [5:0]              word_step,
  input  logic [63:0]             long_word,
  input  logic [47:0]             short_word,
  output logic                    profile_valid,
  output logic [5:0]              profile_step,
  output logic [PROFILE_BITS-1:0] long_left,
  output logic [PROFILE_BITS-1:0] long_right,
  output logic [PROFILE_BITS-1:0] short_left,
  output logic [PROFILE_BITS-1:0] short_right,
  output logic [3:0]              result_slot,
  output logic [21:0]             result_total,
  output logic                    result_long_saturated,
  output logic                    result_short_saturated
);

  logic advance;
  logic data_clk;
  logic product_valid;
  logic sum_valid;

  assign advance = !stall;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      profile_valid <= 1'b0;
    end else if (advance) begin
      product_valid <= word_valid;
      sum_valid <= product_valid;
      profile_valid <= sum_valid;
    end
  end

  pdaf_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (advance && (word_valid || product_valid || sum_valid)),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // partial products of the short sums and the exposure ratio
  logic [3:0]          product_slot;
  logic [5:0]          product_step;
  logic [SUM_BITS-1:0] product_long_left;
  logic [SUM_BITS-1:0] product_long_right;
  logic [29:0]         product_left_low;
  logic [29:0]         product_left_high;
  logic [29:0]         product_right_low;
  logic [29:0]         product_right_high;
  logic                product_long_full;
  logic                product_short_full;

  always_ff @(posedge data_clk) begin
    product_slot <= word_slot;
    product_step <= word_step;
    product_long_left <= long_word[23:0];
    product_long_right <= long_word[47:24];
    product_left_low <= short_word[23:0] * ratio[5:0];
    product_left_high <= short_word[23:0] * ratio[11:6];
    product_right_low <= short_word[47:24] * ratio[5:0];
    product_right_high <= short_word[47:24] * ratio[11:6];
    product_long_full <= long_word[23:0] == SUM_MAX || long_word[47:24] == SUM_MAX;
    product_short_full <= short_word[23:0] == SUM_MAX || short_word[47:24] == SUM_MAX;
  end

  // saturation total of the long bins
  logic [21:0] total;
  logic [21:0] total_next;

  assign total_next = (word_step == 6'd0 ? 22'd0 : total) + {6'd0, long_word[63:48]};

  always_ff @(posedge data_clk) begin
    if (word_valid) begin
      total <= total_next;
      if (word_step == 6'd63) begin
        result_total <= total_next;
      end
    end
  end

  // full products
  logic [3:0]          sum_slot;
  logic [5:0]          sum_step;
  logic [SUM_BITS-1:0] sum_long_left;
  logic [SUM_BITS-1:0] sum_long_right;
  logic [35:0]         sum_short_left;
  logic [35:0]         sum_short_right;
  logic                sum_long_full;
  logic                sum_short_full;

  always_ff @(posedge data_clk) begin
    sum_slot <= product_slot;
    sum_step <= product_step;
    sum_long_left <= product_long_left;
    sum_long_right <= product_long_right;
    sum_short_left <= {6'd0, product_left_low} + {product_left_high, 6'd0};
    sum_short_right <= {6'd0, product_right_low} + {product_right_high, 6'd0};
    sum_long_full <= product_long_full;
    sum_short_full <= product_short_full;
  end

  // shift to u16 and clamp
  logic [SUM_BITS-1:0] long_left_shifted;
  logic [SUM_BITS-1:0] long_right_shifted;
  logic [35:0]         short_left_shifted;
  logic [35:0]         short_right_shifted;
  logic                long_clamped;
  logic                short_clamped;

  assign long_left_shifted = sum_long_left >> scale_shift;
  assign long_right_shifted = sum_long_right >> scale_shift;
  assign short_left_shifted = sum_short_left >> short_shift;
  assign short_right_shifted = sum_short_right >> short_shift;
  assign long_clamped = long_left_shifted[23:16] != '0 || long_right_shifted[23:16] != '0;
  assign short_clamped = short_left_shifted[35:16] != '0 || short_right_shifted[35:16] != '0;

  always_ff @(posedge data_clk) begin
    profile_step <= sum_step;
    long_left <= long_left_shifted[23:16] != '0 ? 16'hffff : long_left_shifted[15:0];
    long_right <= long_right_shifted[23:16] != '0 ? 16'hffff : long_right_shifted[15:0];
    short_left <= short_left_shifted[35:16] != '0 ? 16'hffff : short_left_shifted[15:0];
    short_right <= short_right_shifted[35:16] != '0 ? 16'hffff : short_right_shifted[15:0];
  end

  // saturation flags of the slot
  logic long_saturated;
  logic short_saturated;
  logic long_saturated_next;
  logic short_saturated_next;

  assign long_saturated_next = (sum_step != 6'd0 && long_saturated) || sum_long_full || long_clamped;
  assign short_saturated_next = (sum_step != 6'd0 && short_saturated) || sum_short_full || short_clamped;

  always_ff @(posedge data_clk) begin
    if (sum_valid) begin
      long_saturated <= long_saturated_next;
      short_saturated <= short_saturated_next;
      if (sum_step == 6'd63) begin
        result_slot <= sum_slot;
        result_long_saturated <= long_saturated_next;
        result_short_saturated <= short_saturated_next;
      end
    end
  end

endmodule
