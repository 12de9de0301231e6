module pdaf_lane
  import pdaf_pkg::*;
(
  input  logic                    clk,
  input  logic [PROFILE_BITS-1:0] left,
  input  logic [PROFILE_BITS-1:0] right,
  input  logic                    clear,
  input  logic                    add,
  output logic [SUM_BITS-1:0]     sad
);

  // absolute difference, registered so that the sum sees a plain add
  logic [PROFILE_BITS:0]   left_minus_right;
  logic [PROFILE_BITS-1:0] right_minus_left;
  logic [PROFILE_BITS-1:0] difference;

  assign left_minus_right = {1'b0, left} - {1'b0, right};
  assign right_minus_left = right - left;

  always_ff @(posedge clk) begin
    difference <= left_minus_right[PROFILE_BITS] ? right_minus_left : left_minus_right[PROFILE_BITS-1:0];
  end

  // saturating sum
  logic [SUM_BITS:0] sum;

  assign sum = {1'b0, sad} + {{(SUM_BITS-PROFILE_BITS+1){1'b0}}, difference};

  always_ff @(posedge clk) begin
    if (clear) begin
      sad <= '0;
    end else if (add) begin
      sad <= sum[SUM_BITS-1:0] | {SUM_BITS{sum[SUM_BITS]}};
    end
  end

endmodule
