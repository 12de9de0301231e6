module pdaf_correlator
  import pdaf_pkg::*;
#(
  parameter int LANES = 32
) (
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               scan_en,
  input  logic                               stall,
  input  logic                               profile_valid,
  input  logic [5:0]                         profile_step,
  input  logic [PROFILE_BITS-1:0]            left_profile,
  input  logic [PROFILE_BITS-1:0]            right_profile,
  output logic [LANES-1:0][SUM_BITS-1:0]     sad,
  output logic                               done
);

  localparam int DELAY = LANES / 2 - 1;
  localparam int GROUPS = (LANES + 7) / 8;

  logic advance;
  logic array_clk;

  assign advance = !stall;

  pdaf_clock_gate u_array_gate (
    .clk         (clk),
    .enable      (advance && profile_valid),
    .test_enable (scan_en),
    .gated_clk   (array_clk)
  );

  // the enable is the work condition, so the check is that the step entering is known
  a_array_gate_work: assert property (@(posedge clk) disable iff (!reset_n) advance && profile_valid |-> !$isunknown(profile_step))
    else $error("unknown profile step entering the array");

  // add window: lanes add the differences of steps LANES-1 to 62 and clear one step before
  logic              step_clear;
  logic              step_add;
  logic              step_last;
  logic [GROUPS-1:0] group_clear;
  logic [GROUPS-1:0] group_add;
  logic              last;

  assign step_clear = profile_valid && profile_step == 6'(LANES - 2);
  assign step_add = profile_valid && profile_step >= 6'(LANES - 1) && profile_step <= 6'd62;
  assign step_last = profile_valid && profile_step == 6'd62;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_clear <= '0;
      group_add <= '0;
      last <= 1'b0;
      done <= 1'b0;
    end else if (advance) begin
      group_clear <= {GROUPS{step_clear}};
      group_add <= {GROUPS{step_add}};
      last <= step_last;
      done <= last;
    end
  end

  // left value delay and one broadcast copy for each group of eight lanes
  // the lanes register the difference, so the broadcast runs one step ahead of the sums.
  logic [DELAY-2:0][PROFILE_BITS-1:0]  left_delay;
  logic [GROUPS-1:0][PROFILE_BITS-1:0] left_broadcast;

  always_ff @(posedge array_clk) begin
    left_delay[0] <= left_profile;
    for (int i = 1; i < DELAY - 1; i++) begin
      left_delay[i] <= left_delay[i-1];
    end
    left_broadcast <= {GROUPS{left_delay[DELAY-2]}};
  end

  // right values enter at the top lane and move down one lane a step
  logic [LANES-1:0][PROFILE_BITS-1:0] lane_right;
  logic [LANES-1:1][PROFILE_BITS-1:0] right_value;

  assign lane_right[LANES-1] = right_profile;

  for (genvar k = 0; k < LANES - 1; k++) begin : g_right
    assign lane_right[k] = right_value[k+1];
  end

  always_ff @(posedge array_clk) begin
    for (int k = 1; k < LANES; k++) begin
      right_value[k] <= lane_right[k];
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    pdaf_lane u_lane (
      .clk   (array_clk),
      .left  (left_broadcast[k/8]),
      .right (lane_right[k]),
      .clear (group_clear[k/8]),
      .add   (group_add[k/8]),
      .sad   (sad[k])
    );
  end

endmodule
