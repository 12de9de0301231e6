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

  // the enable is the work condition, so the check is that the word entering is known
  a_data_gate_work: assert property (@(posedge clk) disable iff (!reset_n) advance && word_valid |-> !$isunknown({word_slot, word_step}))
    else $error("unknown word entering the scaler");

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

  // full products, with the shift split into a coarse step of 16 here and a fine step after
  logic [3:0]          sum_slot;
  logic [5:0]          sum_step;
  logic [SUM_BITS-1:0] sum_long_left;
  logic [SUM_BITS-1:0] sum_long_right;
  logic [35:0]         sum_short_left;
  logic [35:0]         sum_short_right;
  logic                sum_long_full;
  logic                sum_short_full;
  logic [35:0]         short_left_product;
  logic [35:0]         short_right_product;

  assign short_left_product = {6'd0, product_left_low} + {product_left_high, 6'd0};
  assign short_right_product = {6'd0, product_right_low} + {product_right_high, 6'd0};

  always_ff @(posedge data_clk) begin
    sum_slot <= product_slot;
    sum_step <= product_step;
    sum_long_left <= product_long_left >> {scale_shift[4], 4'd0};
    sum_long_right <= product_long_right >> {scale_shift[4], 4'd0};
    sum_short_left <= short_left_product >> {short_shift[5:4], 4'd0};
    sum_short_right <= short_right_product >> {short_shift[5:4], 4'd0};
    sum_long_full <= product_long_full;
    sum_short_full <= product_short_full;
  end

  // fine shift to u16 and clamp
  // the clamp looks at the bits above 16 + shift directly, beside the shifter and not behind it.
  logic [15:0] long_left_high;
  logic [15:0] long_right_high;
  logic [15:0] short_left_high;
  logic [15:0] short_right_high;
  logic        long_left_clamped;
  logic        long_right_clamped;
  logic        short_left_clamped;
  logic        short_right_clamped;
  logic        long_clamped;
  logic        short_clamped;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      long_left_high[i] = (sum_long_left >> (16 + i)) != '0;
      long_right_high[i] = (sum_long_right >> (16 + i)) != '0;
      short_left_high[i] = (sum_short_left >> (16 + i)) != '0;
      short_right_high[i] = (sum_short_right >> (16 + i)) != '0;
    end
  end

  assign long_left_clamped = long_left_high[scale_shift[3:0]];
  assign long_right_clamped = long_right_high[scale_shift[3:0]];
  assign short_left_clamped = short_left_high[short_shift[3:0]];
  assign short_right_clamped = short_right_high[short_shift[3:0]];
  assign long_clamped = long_left_clamped || long_right_clamped;
  assign short_clamped = short_left_clamped || short_right_clamped;

  always_ff @(posedge data_clk) begin
    profile_step <= sum_step;
    long_left <= long_left_clamped ? 16'hffff : 16'(sum_long_left >> scale_shift[3:0]);
    long_right <= long_right_clamped ? 16'hffff : 16'(sum_long_right >> scale_shift[3:0]);
    short_left <= short_left_clamped ? 16'hffff : 16'(sum_short_left >> short_shift[3:0]);
    short_right <= short_right_clamped ? 16'hffff : 16'(sum_short_right >> short_shift[3:0]);
  end

  // saturation flags of the slot, gathered one cycle behind the profiles
  logic [3:0] profile_slot;
  logic       profile_long_saturated;
  logic       profile_short_saturated;
  logic       long_saturated;
  logic       short_saturated;
  logic       long_saturated_next;
  logic       short_saturated_next;

  always_ff @(posedge data_clk) begin
    profile_slot <= sum_slot;
    profile_long_saturated <= sum_long_full || long_clamped;
    profile_short_saturated <= sum_short_full || short_clamped;
  end

  assign long_saturated_next = (profile_step != 6'd0 && long_saturated) || profile_long_saturated;
  assign short_saturated_next = (profile_step != 6'd0 && short_saturated) || profile_short_saturated;

  always_ff @(posedge clk) begin
    if (advance && profile_valid) begin
      long_saturated <= long_saturated_next;
      short_saturated <= short_saturated_next;
      if (profile_step == 6'd63) begin
        result_slot <= profile_slot;
        result_long_saturated <= long_saturated_next;
        result_short_saturated <= short_saturated_next;
      end
    end
  end

endmodule
