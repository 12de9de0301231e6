module pdaf_broadcast
  import pdaf_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic                    enable_next,

  input  logic                    normal_valid,
  input  logic                    normal_end,
  input  sample_t                 normal_sample,

  output sample_t [WINDOWS-1:0]   sample,
  output logic [WINDOWS-1:0]      sample_take,
  output logic                    frame_end
);

  logic enable_copy;
  logic control_clk;
  logic broadcast_end;
  logic copy_load;

  always_ff @(posedge clk) begin
    enable_copy <= enable_next;
  end

  pdaf_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (enable_copy | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // the front-end enable is the work condition, so the check is that a frame end never waits here
  a_control_gate_work: assert property (@(posedge clk) disable iff (!reset_n) normal_end || broadcast_end |-> enable_copy)
    else $error("frame end held in the broadcast stage");

  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      broadcast_end <= 1'b0;
    end else begin
      broadcast_end <= normal_end;
    end
  end

  // the copies load only with a sample
  assign copy_load = enable_copy & normal_valid;

  a_copy_load_work: assert property (@(posedge clk) disable iff (!reset_n) copy_load |-> normal_valid)
    else $error("window copies loaded with no sample");

  // one register copy and one take flag per window
  for (genvar w = 0; w < WINDOWS; w++) begin : window_copy
    logic    copy_clk;
    sample_t copy;

    pdaf_clock_gate u_copy_gate (
      .clk         (clk),
      .enable      (copy_load),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      copy <= normal_sample;
    end

    // the windows take a copy only right after it was loaded
    a_copy_gate_work: assert property (@(posedge clk) disable iff (!reset_n) sample_take[w] |-> $past(copy_load))
      else $error("window took a copy that was not loaded");

    assign sample[w] = copy;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        sample_take[w] <= 1'b0;
      end else begin
        sample_take[w] <= enable_copy & normal_valid;
      end
    end
  end

  // the end-of-frame slot leaves the broadcast stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_end <= 1'b0;
    end else begin
      frame_end <= enable_copy & broadcast_end;
    end
  end

endmodule
