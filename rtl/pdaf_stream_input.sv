module pdaf_stream_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_first_n,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [47:0] s_axis_tdata,
  input  logic [3:0]  s_axis_tuser,
  input  logic        s_axis_tlast,

  input  logic        bins_clear,
  input  logic        downstream_end,
  output logic        enable_next,

  output logic        beat_valid,
  output logic        beat_start,
  output logic        beat_end,
  output logic        beat_short,
  output logic [47:0] beat_pixels,
  output logic [10:0] beat_x,
  output logic [12:0] beat_y,

  output logic        config_write,
  output logic [15:0] config_address,
  output logic [31:0] config_data
);

  logic        tready_east;
  logic        tready_west;
  logic        tready_next;
  logic        accept;
  logic        open_after;
  logic        end_offered;
  logic        reset_settled;

  logic        input_valid;
  logic        input_clk;
  logic [47:0] input_data;
  logic [3:0]  input_user;
  logic        input_last;

  logic        enable_copy;
  logic        control_clk;
  logic        frame_open;
  logic [10:0] beat_count;
  logic [12:0] line_long;
  logic [12:0] line_short;
  logic        pixel_beat;

  // ready decode
  // both ready registers and the accept flag take rst_n from the pin, so that no beat is taken at
  // an edge in reset. open_after is the frame state once the beat in the input register is decoded.
  assign accept = s_axis_tvalid & tready_west & rst_n;
  assign open_after = frame_open | (input_valid & input_user[0] & !input_user[3]);
  assign end_offered = s_axis_tvalid & s_axis_tuser[1] & !s_axis_tuser[3] & (s_axis_tuser[0] | open_after);
  assign tready_next = rst_n & ((tready_west & !end_offered) | (bins_clear & reset_settled));

  always_ff @(posedge clk) begin
    tready_east <= tready_next;
  end

  always_ff @(posedge clk) begin
    tready_west <= tready_next;
  end

  assign s_axis_tready = tready_east;

  // a bins_clear left over from before a reset must not raise ready, so release waits until the
  // whole reset tree is out of reset.
  always_ff @(posedge clk) begin
    reset_settled <= rst_n & reset_first_n & reset_n;
  end

  // accepted-beat flag and input register
  always_ff @(posedge clk) begin
    input_valid <= accept;
  end

  pdaf_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  // the handshake is the input register's work
  a_input_gate_work: assert property (@(posedge clk) disable iff (!reset_n) accept |-> s_axis_tvalid && s_axis_tready)
    else $error("input register loaded without a handshake");

  always_ff @(posedge input_clk) begin
    input_data <= s_axis_tdata;
    input_user <= s_axis_tuser;
    input_last <= s_axis_tlast;
  end

  // front-end enable, held on until an end-of-frame slot has drained
  assign enable_next = accept | beat_end | downstream_end;

  always_ff @(posedge clk) begin
    enable_copy <= enable_next;
  end

  // beat decode
  assign pixel_beat = input_valid & !input_user[3];
  assign beat_start = pixel_beat & input_user[0] & !frame_open;
  assign beat_valid = pixel_beat & (input_user[0] | frame_open);
  assign beat_end = beat_valid & input_user[1];
  assign beat_short = input_user[2];
  assign beat_pixels = input_data;
  assign beat_x = beat_start ? 11'd0 : beat_count;
  assign beat_y = beat_start ? 13'd0 : (input_user[2] ? line_short : line_long);

  assign config_write = input_valid & input_user[3] & !frame_open;
  assign config_address = input_data[47:32];
  assign config_data = input_data[31:0];

  // frame state and counters
  pdaf_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (enable_copy | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // the front end moves only with a beat in the input register or a frame end in the pipeline
  a_control_gate_work: assert property (@(posedge clk) disable iff (!reset_n) enable_copy |-> input_valid || downstream_end || $past(downstream_end))
    else $error("front end enabled with no beat and no frame end");

  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      frame_open <= 1'b0;
      beat_count <= '0;
      line_long <= '0;
      line_short <= '0;
    end else if (beat_valid) begin
      frame_open <= !input_user[1];
      beat_count <= input_last ? 11'd0 : beat_x + 11'd1;
      line_long <= (beat_start ? 13'd0 : line_long) + {12'd0, input_last & !input_user[2]};
      line_short <= (beat_start ? 13'd0 : line_short) + {12'd0, input_last & input_user[2]};
    end
  end

endmodule
