module pdaf_divider #(
  parameter int DIVISOR_BITS = 24,
  parameter int QUOTIENT_BITS = 9
) (
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  advance,
  input  logic                                  start,
  input  logic [DIVISOR_BITS+QUOTIENT_BITS-1:0] dividend,
  input  logic [DIVISOR_BITS-1:0]               divisor,
  output logic [QUOTIENT_BITS-1:0]              quotient,
  output logic                                  done
);

  // restoring division, one quotient bit a cycle. The dividend must be below
  // divisor * 2^QUOTIENT_BITS, so the upper part starts as a valid remainder.
  localparam int COUNT_BITS = $clog2(QUOTIENT_BITS + 1);

  logic                     busy;
  logic [COUNT_BITS-1:0]    count;
  logic [DIVISOR_BITS-1:0]  remainder;
  logic [DIVISOR_BITS-1:0]  held_divisor;
  logic [DIVISOR_BITS:0]    shifted;
  logic [DIVISOR_BITS+1:0]  trial;

  assign shifted = {remainder, quotient[QUOTIENT_BITS-1]};
  assign trial = {1'b0, shifted} - {2'b00, held_divisor};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      count <= '0;
      done <= 1'b0;
    end else if (advance) begin
      done <= busy && count == COUNT_BITS'(QUOTIENT_BITS - 1);
      if (start) begin
        busy <= 1'b1;
        count <= '0;
      end else if (busy) begin
        count <= count + 1'b1;
        if (count == COUNT_BITS'(QUOTIENT_BITS - 1)) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // the low dividend bits shift out of the quotient register as quotient bits shift in
  always_ff @(posedge clk) begin
    if (advance) begin
      if (start) begin
        remainder <= dividend[DIVISOR_BITS+QUOTIENT_BITS-1:QUOTIENT_BITS];
        quotient <= dividend[QUOTIENT_BITS-1:0];
        held_divisor <= divisor;
      end else if (busy) begin
        remainder <= trial[DIVISOR_BITS+1] ? shifted[DIVISOR_BITS-1:0] : trial[DIVISOR_BITS-1:0];
        quotient <= {quotient[QUOTIENT_BITS-2:0], !trial[DIVISOR_BITS+1]};
      end
    end
  end

endmodule
