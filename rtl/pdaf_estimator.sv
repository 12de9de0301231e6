module pdaf_estimator
  import pdaf_pkg::*;
#(
  parameter int LANES = 32
) (
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               scan_en,
  input  logic                               stall,
  input  logic                               done,
  input  logic [LANES-1:0][SUM_BITS-1:0]     long_sad,
  input  logic [LANES-1:0][SUM_BITS-1:0]     short_sad,
  input  logic [3:0]                         result_slot,
  input  logic [21:0]                        result_total,
  input  logic                               result_long_saturated,
  input  logic                               result_short_saturated,
  input  logic [4:0]                         blend_shift,
  input  logic [SUM_BITS-1:0]                flat_threshold,
  input  logic [WINDOWS-1:0]                 window_enable,
  input  logic [WINDOWS-1:0][15:0]           window_gain,
  input  logic [WINDOWS-1:0][COUNT_BITS-1:0] window_count,
  output logic                               record_valid,
  output record_t                            record
);

  localparam int LANE_BITS = $clog2(LANES);

  logic advance;
  logic copy;
  logic keep;
  logic estimate;

  // at the end of slot s the long array holds window s and the short array window s - 1.
  assign advance = !stall;
  assign copy = advance && done;
  assign keep = copy && result_slot != 4'd8;
  assign estimate = copy && result_slot != 4'd0;

  // long sums waiting one slot for their short partner
  logic                              hold_clk;
  logic [LANES-1:0][SUM_BITS-1:0]    long_hold;
  logic [21:0]                       hold_total;
  logic                              hold_saturated;

  pdaf_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (keep),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    long_hold <= long_sad;
    hold_total <= result_total;
    hold_saturated <= result_long_saturated;
  end

  // window settings and blend weight
  logic [2:0]            window;
  logic [21:0]           shifted_total;
  logic [8:0]            weight;
  logic [8:0]            inverse_weight;
  logic                  saturated;
  logic                  enabled;
  logic [15:0]           gain;
  logic [COUNT_BITS-1:0] count;

  assign shifted_total = hold_total >> blend_shift;

  always_ff @(posedge clk) begin
    if (estimate) begin
      window <= 3'(result_slot - 4'd1);
      weight <= shifted_total > 22'd256 ? 9'd256 : shifted_total[8:0];
      inverse_weight <= shifted_total > 22'd256 ? 9'd0 : 9'd256 - shifted_total[8:0];
      saturated <= hold_saturated || result_short_saturated;
      enabled <= window_enable[3'(result_slot - 4'd1)];
      gain <= window_gain[3'(result_slot - 4'd1)];
      count <= window_count[3'(result_slot - 4'd1)];
    end
  end

  // lane scan, lane 0 first
  logic                 scanning;
  logic [LANE_BITS-1:0] scan_index;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scanning <= 1'b0;
      scan_index <= '0;
    end else if (advance) begin
      if (estimate) begin
        scanning <= 1'b1;
        scan_index <= '0;
      end else if (scanning) begin
        scan_index <= scan_index + 1'b1;
        if (scan_index == LANE_BITS'(LANES - 1)) begin
          scanning <= 1'b0;
        end
      end
    end
  end

  logic                           bank_clk;
  logic [LANES-1:0][SUM_BITS-1:0] bank_long;
  logic [LANES-1:0][SUM_BITS-1:0] bank_short;

  pdaf_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (advance && (estimate || scanning)),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // the arrays finish a window only after the scan of the one before has ended
  a_hold_gate_work: assert property (@(posedge clk) disable iff (!reset_n) keep |-> !scanning)
    else $error("array results arrived during a scan");

  // The record buffer fills only in the cycle after a record arrives, about 20 cycles after a scan,
  // so a scan never meets a stall and the bank shifts in every cycle of a scan.
  a_bank_gate_work: assert property (@(posedge clk) disable iff (!reset_n) scanning |-> !stall)
    else $error("stall during a lane scan");

  always_ff @(posedge bank_clk) begin
    if (estimate) begin
      bank_long <= long_hold;
      bank_short <= short_sad;
    end else begin
      for (int k = 0; k < LANES - 1; k++) begin
        bank_long[k] <= bank_long[k+1];
        bank_short[k] <= bank_short[k+1];
      end
    end
  end

  // blend, in two halves of each weight
  logic                 product_valid;
  logic                 product_first;
  logic                 product_last;
  logic [LANE_BITS-1:0] product_index;
  logic [28:0]          product_long_low;
  logic [27:0]          product_long_high;
  logic [28:0]          product_short_low;
  logic [27:0]          product_short_high;
  logic                 product_full;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
    end else if (advance) begin
      product_valid <= scanning;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && scanning) begin
      product_first <= scan_index == '0;
      product_last <= scan_index == LANE_BITS'(LANES - 1);
      product_index <= scan_index;
      product_long_low <= bank_long[0] * inverse_weight[4:0];
      product_long_high <= bank_long[0] * inverse_weight[8:5];
      product_short_low <= bank_short[0] * weight[4:0];
      product_short_high <= bank_short[0] * weight[8:5];
      product_full <= bank_long[0] == SUM_MAX || bank_short[0] == SUM_MAX;
    end
  end

  // each weighted sum in full, then the blend, a stage each for the 833 ps clock
  logic                 blend_valid;
  logic                 blend_first;
  logic                 blend_last;
  logic [LANE_BITS-1:0] blend_index;
  logic [32:0]          blend_long;
  logic [32:0]          blend_short;
  logic                 blend_full;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      blend_valid <= 1'b0;
    end else if (advance) begin
      blend_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && product_valid) begin
      blend_first <= product_first;
      blend_last <= product_last;
      blend_index <= product_index;
      blend_long <= {4'd0, product_long_low} + {product_long_high, 5'd0};
      blend_short <= {4'd0, product_short_low} + {product_short_high, 5'd0};
      blend_full <= product_full;
    end
  end

  logic                 curve_valid;
  logic                 curve_first;
  logic                 curve_last;
  logic [LANE_BITS-1:0] curve_index;
  logic [SUM_BITS-1:0]  curve;
  logic                 curve_full;
  logic [32:0]          curve_sum;

  assign curve_sum = blend_long + blend_short + 33'd128;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      curve_valid <= 1'b0;
    end else if (advance) begin
      curve_valid <= blend_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && blend_valid) begin
      curve_first <= blend_first;
      curve_last <= blend_last;
      curve_index <= blend_index;
      curve <= curve_sum[31:8];
      curve_full <= blend_full;
    end
  end

  // minimum with its neighbours, lowest lane on a tie
  logic                 lower;
  logic                 higher;
  logic [SUM_BITS-1:0]  curve_min;
  logic [SUM_BITS-1:0]  curve_max;
  logic [SUM_BITS-1:0]  curve_minus;
  logic [SUM_BITS-1:0]  curve_plus;
  logic [SUM_BITS-1:0]  previous;
  logic                 min_previous;
  logic [LANE_BITS-1:0] min_index;
  logic                 any_full;
  logic                 fit_start;

  assign lower = curve < curve_min;
  assign higher = curve > curve_max;

  always_ff @(posedge clk) begin
    if (advance && curve_valid) begin
      if (curve_first || lower) begin
        curve_min <= curve;
        min_index <= curve_index;
        curve_minus <= previous;
      end
      if (curve_first || higher) begin
        curve_max <= curve;
      end
      if (!curve_first && !lower && min_previous) begin
        curve_plus <= curve;
      end
      min_previous <= curve_first || lower;
      previous <= curve;
      any_full <= (!curve_first && any_full) || curve_full;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fit_start <= 1'b0;
    end else if (advance) begin
      fit_start <= curve_valid && curve_last;
    end
  end

  // fit terms
  logic                     terms_valid;
  logic [SUM_BITS+1:0]      depth;
  logic signed [SUM_BITS:0] tilt;
  logic [SUM_BITS-1:0]      contrast;
  logic [SUM_BITS-1:0]      divisor_max;
  logic                     at_edge;
  logic                     flat;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      terms_valid <= 1'b0;
    end else if (advance) begin
      terms_valid <= fit_start;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && fit_start) begin
      depth <= {2'd0, curve_minus} + {2'd0, curve_plus} - {1'b0, curve_min, 1'b0};
      tilt <= $signed({1'b0, curve_minus}) - $signed({1'b0, curve_plus});
      contrast <= curve_max - curve_min;
      divisor_max <= curve_max;
      at_edge <= min_index == '0 || min_index == LANE_BITS'(LANES - 1);
      flat <= curve_max - curve_min <= flat_threshold;
    end
  end

  // the vertex offset plus 32 is never negative: floor((64 (cm - cp) + 65 D) / (2 D)).
  logic [32:0] fit_dividend;
  logic        fit_skip;
  logic        empty_max;
  logic [6:0]  fit_quotient;
  logic        fit_done;
  logic [8:0]  ratio_quotient;
  logic        ratio_done;

  assign fit_dividend = 33'({{8{tilt[SUM_BITS]}}, tilt} <<< 6) + 33'({depth, 6'd0}) + 33'(depth);

  always_ff @(posedge clk) begin
    if (advance && terms_valid) begin
      fit_skip <= at_edge || depth == '0;
      empty_max <= divisor_max == '0;
    end
  end

  pdaf_divider #(
    .DIVISOR_BITS  (SUM_BITS + 2),
    .QUOTIENT_BITS (7)
  ) u_fit_divider (
    .clk      (clk),
    .reset_n  (reset_n),
    .advance  (advance),
    .start    (terms_valid),
    .dividend (fit_dividend),
    .divisor  ({depth[SUM_BITS:0], 1'b0}),
    .quotient (fit_quotient),
    .done     (fit_done)
  );

  pdaf_divider #(
    .DIVISOR_BITS  (SUM_BITS),
    .QUOTIENT_BITS (9)
  ) u_ratio_divider (
    .clk      (clk),
    .reset_n  (reset_n),
    .advance  (advance),
    .start    (terms_valid),
    .dividend ({1'b0, contrast, 8'd0}),
    .divisor  (divisor_max),
    .quotient (ratio_quotient),
    .done     (ratio_done)
  );

  // phase and confidence, once the ratio divider is done (two cycles after the fit)
  logic               phase_valid;
  logic signed [15:0] phase;
  logic [7:0]         confidence;
  logic signed [15:0] lane_shift;
  logic signed [15:0] offset;

  assign lane_shift = $signed(16'(min_index)) - $signed(16'(LANES / 2));
  assign offset = fit_skip ? 16'sd0 : $signed({9'd0, fit_quotient}) - 16'sd32;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase_valid <= 1'b0;
    end else if (advance) begin
      phase_valid <= ratio_done;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && ratio_done) begin
      phase <= flat ? 16'sd0 : (lane_shift <<< 6) + offset;
      if (flat || empty_max) begin
        confidence <= '0;
      end else begin
        confidence <= ratio_quotient[8] ? 8'd255 : ratio_quotient[7:0];
      end
    end
  end

  // defocus: phase times conversion gain, rounded half up and saturated
  logic               gain_valid;
  logic signed [24:0] gain_low_product;
  logic signed [23:0] gain_high_product;
  logic               defocus_valid;
  logic signed [32:0] defocus_sum;
  logic signed [24:0] defocus_wide;
  logic signed [15:0] defocus;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gain_valid <= 1'b0;
      defocus_valid <= 1'b0;
    end else if (advance) begin
      gain_valid <= phase_valid;
      defocus_valid <= gain_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && phase_valid) begin
      gain_low_product <= phase * $signed({1'b0, gain[7:0]});
      gain_high_product <= phase * $signed(gain[15:8]);
    end
  end

  always_ff @(posedge clk) begin
    if (advance && gain_valid) begin
      defocus_sum <= (33'(gain_high_product) <<< 8) + 33'(gain_low_product) + 33'sd128;
    end
  end

  assign defocus_wide = defocus_sum[32:8];

  always_comb begin
    if (defocus_wide > 25'sd32767) begin
      defocus = 16'sh7fff;
    end else if (defocus_wide < -25'sd32768) begin
      defocus = -16'sh8000;
    end else begin
      defocus = defocus_wide[15:0];
    end
  end

  // record
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_valid <= 1'b0;
    end else if (advance) begin
      record_valid <= defocus_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && defocus_valid) begin
      record.window <= window;
      record.flags.disabled <= !enabled;
      if (enabled) begin
        record.flags.empty <= count == '0;
        // a flat curve has no minimum, so it never sets the search-edge flag (release 1.3)
        record.flags.search_edge <= at_edge && !flat;
        record.flags.flat <= flat;
        record.flags.sums_saturated <= saturated || any_full;
        record.defocus <= defocus;
        record.phase <= phase;
        record.confidence <= confidence;
        record.sample_count <= count;
      end else begin
        record.flags.empty <= 1'b0;
        record.flags.search_edge <= 1'b0;
        record.flags.flat <= 1'b0;
        record.flags.sums_saturated <= 1'b0;
        record.defocus <= '0;
        record.phase <= '0;
        record.confidence <= '0;
        record.sample_count <= '0;
      end
    end
  end

endmodule
