module pdaf_readout
  import pdaf_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  scan_en,
  input  logic                                  stall,
  input  logic                                  frame_end,
  input  logic                                  last_delivered,
  input  frame_settings_t                       active_settings,
  input  window_settings_t [WINDOWS-1:0]        active_windows,
  input  logic [WINDOWS-1:0][COUNT_BITS-1:0]    sample_counts,
  input  logic [WINDOWS-1:0][63:0]              bin_data,
  output logic [WINDOWS-1:0]                    readout_read,
  output logic [WINDOWS-1:0]                    readout_clear,
  output logic [WINDOWS-1:0][6:0]               readout_address,
  output logic                                  count_clear,
  output logic                                  bins_clear,
  output logic                                  word_valid,
  output logic [3:0]                            word_slot,
  output logic [5:0]                            word_step,
  output logic [63:0]                           long_word,
  output logic [47:0]                           short_word,
  output logic [11:0]                           result_ratio,
  output logic [4:0]                            result_scale_shift,
  output logic [5:0]                            result_short_shift,
  output logic [4:0]                            result_blend_shift,
  output logic [SUM_BITS-1:0]                   result_flat_threshold,
  output logic [WINDOWS-1:0]                    result_enable,
  output logic [WINDOWS-1:0][15:0]              result_gain,
  output logic [WINDOWS-1:0][COUNT_BITS-1:0]    result_count
);

  logic advance;

  assign advance = !stall;

  // reset clear of every bin
  logic       clearing;
  logic [6:0] clear_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clearing <= 1'b1;
      clear_count <= '0;
    end else if (clearing) begin
      clear_count <= clear_count + 1'b1;
      if (clear_count == 7'd127) begin
        clearing <= 1'b0;
      end
    end
  end

  // frame sequencing
  // readout waits two cycles after frame_end, so the last sample has been written before its bin is read.
  logic [1:0] drain;
  logic       frame_pending;
  logic       frame_busy;
  logic       running;
  logic [3:0] slot;
  logic [5:0] step;
  logic       start;
  logic       last_read;

  assign start = frame_pending && !frame_busy && !clearing;
  assign last_read = running && advance && slot == 4'd8 && step == 6'd63;
  assign count_clear = start;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain <= '0;
      frame_pending <= 1'b0;
      frame_busy <= 1'b0;
      running <= 1'b0;
      slot <= '0;
      step <= '0;
    end else begin
      drain <= {drain[0], frame_end};
      if (drain[1]) begin
        frame_pending <= 1'b1;
      end else if (start) begin
        frame_pending <= 1'b0;
      end
      if (start) begin
        frame_busy <= 1'b1;
      end else if (last_delivered) begin
        frame_busy <= 1'b0;
      end
      if (start) begin
        running <= 1'b1;
        slot <= '0;
        step <= '0;
      end else if (running && advance) begin
        step <= step + 1'b1;
        if (step == 6'd63) begin
          slot <= slot + 1'b1;
          if (slot == 4'd8) begin
            running <= 1'b0;
          end
        end
      end
    end
  end

  // bins_clear follows the last clear write by one cycle
  logic final_request;
  logic final_write;

  assign final_request = (clearing && clear_count == 7'd127) || last_read;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      final_write <= 1'b0;
      bins_clear <= 1'b0;
    end else begin
      final_write <= final_request;
      bins_clear <= final_write;
    end
  end

  // frame-result set, clocked only at readout start
  logic result_clk;

  pdaf_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  a_result_gate_work: assert property (@(posedge clk) disable iff (!reset_n) start |-> frame_pending && !frame_busy)
    else $error("frame-result set loaded with no frame to read");

  always_ff @(posedge result_clk) begin
    result_ratio <= active_settings.exposure_ratio;
    result_scale_shift <= active_settings.scale_shift;
    result_short_shift <= {1'b0, active_settings.scale_shift} + 6'd4;
    result_blend_shift <= active_settings.blend_shift;
    result_flat_threshold <= active_settings.flat_threshold;
    result_enable <= active_settings.window_enable;
    for (int w = 0; w < WINDOWS; w++) begin
      result_gain[w] <= active_windows[w].conversion_gain;
      result_count[w] <= sample_counts[w];
    end
  end

  // bin reads: long bins of window slot, short bins of window slot - 1
  logic [WINDOWS-1:0] long_select;
  logic [WINDOWS-1:0] short_select;

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      long_select[w] = running && slot == 4'(w);
      short_select[w] = running && slot == 4'(w + 1);
      readout_read[w] = advance && (long_select[w] || short_select[w]);
      readout_clear[w] = clearing || readout_read[w];
      readout_address[w] = clearing ? clear_count : {short_select[w], step};
    end
  end

  // read in flight
  logic               issued;
  logic [WINDOWS-1:0] long_issued;
  logic [WINDOWS-1:0] short_issued;
  logic [3:0]         issued_slot;
  logic [5:0]         issued_step;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issued <= 1'b0;
    end else begin
      issued <= running && advance;
    end
  end

  always_ff @(posedge clk) begin
    long_issued <= readout_read & long_select;
    short_issued <= readout_read & short_select;
    issued_slot <= slot;
    issued_step <= step;
  end

  logic [63:0] long_read;
  logic [47:0] short_read;

  always_comb begin
    long_read = '0;
    short_read = '0;
    for (int w = 0; w < WINDOWS; w++) begin
      long_read = long_read | ({64{long_issued[w]}} & bin_data[w]);
      short_read = short_read | ({48{short_issued[w]}} & bin_data[w][47:0]);
    end
  end

  // A read that returns while the stall holds the pipeline is parked here, because the
  // macro output is not kept after a cycle without a read.
  logic        hold_valid;
  logic [63:0] hold_long;
  logic [47:0] hold_short;
  logic [3:0]  hold_slot;
  logic [5:0]  hold_step;
  logic        hold_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_valid <= 1'b0;
    end else if (advance) begin
      hold_valid <= 1'b0;
    end else if (issued) begin
      hold_valid <= 1'b1;
    end
  end

  pdaf_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (issued && !advance),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  // a returning read is parked only while no other read is parked
  a_hold_gate_work: assert property (@(posedge clk) disable iff (!reset_n) issued && !advance |-> !hold_valid)
    else $error("parked read overwritten");

  always_ff @(posedge hold_clk) begin
    hold_long <= long_read;
    hold_short <= short_read;
    hold_slot <= issued_slot;
    hold_step <= issued_step;
  end

  // read word stage
  logic word_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
    end else if (advance) begin
      word_valid <= hold_valid || issued;
    end
  end

  pdaf_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (advance && (hold_valid || issued)),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  // a parked read and a returning read never meet, so the word stage loads exactly one of them
  a_word_gate_work: assert property (@(posedge clk) disable iff (!reset_n) advance && (hold_valid || issued) |-> hold_valid != issued)
    else $error("parked and returning reads at once");

  always_ff @(posedge word_clk) begin
    long_word <= hold_valid ? hold_long : long_read;
    short_word <= hold_valid ? hold_short : short_read;
    word_slot <= hold_valid ? hold_slot : issued_slot;
    word_step <= hold_valid ? hold_step : issued_step;
  end

endmodule
