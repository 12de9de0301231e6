`timescale 1ns / 1ps

module scan_flush_tb;

  `include "scan_chains.svh"

  localparam int PERIOD_NS = 10;
  localparam int LONGEST = max_length();
  localparam int SECTION = LONGEST + 16;
  localparam int PATTERN = 3 * SECTION;
  localparam int STEPS = PATTERN + LONGEST;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [47:0] s_axis_tdata = '0;
  logic [3:0]  s_axis_tuser = '0;
  logic        s_axis_tlast = 1'b0;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  lamoille_pdaf dut (.*);

  always #(PERIOD_NS / 2.0) clk = ~clk;

  function automatic int max_length();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    return longest;
  endfunction

  // walking one, alternating bits, then walking zero, with the lone bit placed apart on every chain
  function automatic logic pattern(int chain, int step);
    if (step < 0 || step >= PATTERN) begin
      return 1'b0;
    end
    if (step < SECTION) begin
      return step == 4 + 3 * chain;
    end
    if (step < 2 * SECTION) begin
      return step[0];
    end
    return step != 2 * SECTION + 4 + 5 * chain;
  endfunction

  int errors [CHAINS];
  int checked [CHAINS];

  initial begin
    if (CHAINS != 16) begin
      $error("scan flush: %0d chains traced, 16 expected", CHAINS);
    end
    for (int step = 0; step < STEPS; step++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int entered = step - CHAIN_LENGTH[chain];
        automatic logic expected = pattern(chain, entered) ^ CHAIN_INVERTS[chain];
        if (CHAIN_LENGTH[chain] > 0 && entered >= 0 && entered < PATTERN) begin
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3) begin
              $display("scan flush: chain %0d step %0d: scan_out %b, expected %b", chain, step,
                       scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern(chain, step);
      end
    end

    begin
      automatic int failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (errors[chain] > 0 || checked[chain] != PATTERN) begin
          $display("scan flush: chain %0d of %0d flops: %0d of %0d bits wrong", chain, CHAIN_LENGTH[chain],
                   errors[chain], checked[chain]);
          failed++;
        end
      end
      if (failed > 0) begin
        $error("SCAN FLUSH FAIL: %0d of %0d chains", failed, CHAINS);
      end else begin
        $display("SCAN FLUSH PASS: %0d chains, longest %0d flops, %0d bits each", CHAINS, LONGEST, PATTERN);
      end
    end
    $finish;
  end

endmodule
