module clock_gating_bad (clk, enable, reset_n, d, q);
  input clk;
  input enable;
  input reset_n;
  input [1:0] d;
  output [1:0] q;

  wire gated_clk;
  wire buffered_clk;
  wire one;

  TIEHIx1_ASAP7_75t_R tie (.H(one));
  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated_clk));
  BUFx4_ASAP7_75t_R clock_buffer (.A(gated_clk), .Y(buffered_clk));
  SDFHx1_ASAP7_75t_R gated_flop (.CLK(buffered_clk), .D(d[0]), .SE(1'b0), .SI(1'b0), .QN(q[0]));
  DFFASRHQNx1_ASAP7_75t_R reset_flop (.CLK(clk), .D(d[1]), .RESETN(reset_n), .SETN(one), .QN(q[1]));
endmodule
