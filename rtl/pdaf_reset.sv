module pdaf_reset #(
  parameter int COPIES = 6
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic              reset_first_n,
  output logic [COPIES-1:0] reset_n
);

  always_ff @(posedge clk) begin
    reset_first_n <= rst_n;
  end

  // one copy per unit
  always_ff @(posedge clk) begin
    reset_n <= {COPIES{reset_first_n}};
  end

endmodule
