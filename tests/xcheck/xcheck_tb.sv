`timescale 1ns / 1ps

module xcheck_tb;

  localparam int PERIOD_NS = 1;
  localparam int IDLE_CYCLES = 400;

  // one edge is legal, and is shorter than the reset tree
  int reset_edges = 4;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [47:0] s_axis_tdata = '0;
  logic [3:0]  s_axis_tuser = '0;
  logic        s_axis_tlast = 1'b0;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  lamoille_pdaf dut (.*);

  always #(PERIOD_NS / 2.0) clk = ~clk;

  string names [5] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tdata", "scan_out"};
  int unknown [5];
  bit ready_seen;

  task automatic sample(int index, string value, int cycle);
    if (unknown[index] < 3) begin
      $display("xcheck: cycle %0d: %s is %s", cycle, names[index], value);
    end
    unknown[index]++;
  endtask

  initial begin
    void'($value$plusargs("reset_edges=%d", reset_edges));

    // a start that is already known would hide every fault below
    #(PERIOD_NS / 4.0);
    if (!$isunknown(s_axis_tready) && !$isunknown(m_axis_tvalid)) begin
      $error("XCHECK FAIL: the outputs are known before the first edge, so the start is not unknown");
    end

    for (int cycle = 0; cycle < reset_edges + IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown(s_axis_tready)) sample(0, $sformatf("%b", s_axis_tready), cycle);
      if ($isunknown(m_axis_tvalid)) sample(1, $sformatf("%b", m_axis_tvalid), cycle);
      if ($isunknown(m_axis_tlast)) sample(2, $sformatf("%b", m_axis_tlast), cycle);
      if (cycle >= reset_edges) begin
        // record data is only defined under m_axis_tvalid
        if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) sample(3, $sformatf("%h", m_axis_tdata), cycle);
        if ($isunknown(scan_out)) sample(4, $sformatf("%h", scan_out), cycle);
        ready_seen |= s_axis_tready === 1'b1;
      end
      if (cycle == reset_edges - 1) begin
        rst_n = 1'b1;
      end
    end

    begin
      automatic int failed = 0;
      foreach (unknown[index]) begin
        if (unknown[index] > 0) begin
          $display("xcheck: %s unknown in %0d samples", names[index], unknown[index]);
          failed++;
        end
      end
      if (!ready_seen) begin
        $display("xcheck: s_axis_tready did not rise in %0d cycles after reset", IDLE_CYCLES);
        failed++;
      end
      if (failed > 0) begin
        $error("XCHECK FAIL: %0d outputs unknown or tready stuck", failed);
      end else begin
        $display("XCHECK PASS: every output known from the first edge of a %0d-edge reset on, %0d idle cycles after it",
                 reset_edges, IDLE_CYCLES);
      end
    end
    $finish;
  end

endmodule
