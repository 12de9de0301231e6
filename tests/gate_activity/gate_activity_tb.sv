package pdaf_gate_activity;

  localparam int GATES = 64;

  int gates = 0;
  int instances = 0;
  string gate_name [GATES];
  longint enabled_cycles [GATES];
  longint work_cycles [GATES];
  longint idle_enables [GATES];
  longint missed_accesses [GATES];
  longint access_cycles [GATES];

  function automatic int attach(string name);
    int id;
    id = gates;
    gate_name[id] = name;
    enabled_cycles[id] = 0;
    work_cycles[id] = 0;
    idle_enables[id] = 0;
    missed_accesses[id] = 0;
    access_cycles[id] = 0;
    gates = gates + 1;
    return id;
  endfunction

endpackage

// every clock gate of the design registers here, so a gate without a counter shows
module pdaf_gate_seen;

  initial begin
    pdaf_gate_activity::instances++;
  end

endmodule

bind pdaf_clock_gate pdaf_gate_seen u_gate_seen ();

// counts one gate's enabled cycles, its bank's work cycles, the cycles enabled with no work and, for a RAM
// port, the accesses made with the gate closed
module pdaf_gate_counter #(
  parameter string NAME = "",
  parameter int    INDEX = -1
) (
  input logic clk,
  input logic counting,
  input logic enable,
  input logic work,
  input logic access = 1'b0
);

  int id;
  string name;

  initial begin
    name = (INDEX < 0) ? NAME : $sformatf(NAME, INDEX);
    id = pdaf_gate_activity::attach(name);
  end

  always @(posedge clk) begin
    if (counting) begin
      if (enable === 1'b1) begin
        pdaf_gate_activity::enabled_cycles[id]++;
      end
      if (work === 1'b1) begin
        pdaf_gate_activity::work_cycles[id]++;
      end
      if (enable === 1'b1 && work !== 1'b1) begin
        pdaf_gate_activity::idle_enables[id]++;
        if (pdaf_gate_activity::idle_enables[id] <= 3) begin
          $display("gate activity: %s enabled with no work at %0t", name, $time);
        end
      end
      if (access === 1'b1) begin
        pdaf_gate_activity::access_cycles[id]++;
      end
      if (access === 1'b1 && enable !== 1'b1) begin
        pdaf_gate_activity::missed_accesses[id]++;
        if (pdaf_gate_activity::missed_accesses[id] <= 3) begin
          $display("gate activity: %s closed for an access at %0t", name, $time);
        end
      end
    end
  end

endmodule

module gate_activity_tb;

  lamoille_pdaf_tb bench ();

  // testbench faults for the -bad checks: the estimator's lane bank gate held open, window 0's bin RAM
  // read gate also opened for updates that take the forwarded word, its write gate also opened for sums that
  // the next update rewrites, or the gain RAM's gate opened for every sample
  initial begin
    if ($test$plusargs("gate_fault")) begin
      force bench.dut.u_statistics.u_estimator.u_bank_gate.enable = 1'b1;
    end
    if ($test$plusargs("ram_gate_fault")) begin
      force bench.dut.u_statistics.g_window[0].u_window.u_bin_ram.u_read_gate.enable =
        bench.dut.u_statistics.g_window[0].u_window.update_valid
        || bench.dut.u_statistics.g_window[0].u_window.readout_read;
    end
    if ($test$plusargs("ram_write_fault")) begin
      force bench.dut.u_statistics.g_window[0].u_window.u_bin_ram.u_write_gate.enable =
        bench.dut.u_statistics.g_window[0].u_window.write_enable;
    end
    if ($test$plusargs("gain_read_fault")) begin
      force bench.dut.u_normalizer.u_gain_ram.u_ram_gate.enable =
        bench.dut.u_normalizer.read_load || bench.dut.u_normalizer.gain_write;
    end
  end

  // counted from the end of the first reset
  logic counting;
  longint cycles;

  initial begin
    counting = 1'b0;
    cycles = 0;
    @(posedge bench.rst_n);
    counting = 1'b1;
  end

  always @(posedge bench.clk) begin
    if (counting) begin
      cycles++;
    end
  end

  // front end: it moves with a beat in the input register or a frame end in one of its stages
  logic front_moving;

  assign front_moving = bench.dut.u_stream_input.input_valid || bench.dut.u_extractor.first_end
                     || bench.dut.u_extractor.sample_end || (|bench.dut.u_normalizer.stage_end)
                     || bench.dut.u_broadcast.broadcast_end;

  pdaf_gate_counter #("u_stream_input.u_input_gate") u_input (
    bench.clk, counting, bench.dut.u_stream_input.u_input_gate.enable,
    bench.dut.s_axis_tvalid && bench.dut.s_axis_tready && bench.dut.rst_n);
  pdaf_gate_counter #("u_stream_input.u_control_gate") u_stream_control (
    bench.clk, counting, bench.dut.u_stream_input.u_control_gate.enable,
    front_moving || !bench.dut.u_stream_input.reset_n);
  // configuration: the shadow set works on a write, the active set at a start of frame
  pdaf_gate_counter #("u_config.u_shadow_gate") u_shadow (
    bench.clk, counting, bench.dut.u_config.u_shadow_gate.enable,
    bench.dut.u_config.write || !bench.dut.u_config.reset_n);
  pdaf_gate_counter #("u_config.u_active_gate") u_active (
    bench.clk, counting, bench.dut.u_config.u_active_gate.enable,
    bench.dut.u_config.start_frame || !bench.dut.u_config.reset_n);
  pdaf_gate_counter #("u_extractor.u_control_gate") u_extractor_control (
    bench.clk, counting, bench.dut.u_extractor.u_control_gate.enable,
    front_moving || !bench.dut.u_extractor.reset_n);
  // the pattern table works on its writes, and each data stage when a sample moves into it
  pdaf_gate_counter #("u_extractor.u_pattern_gate") u_pattern (
    bench.clk, counting, bench.dut.u_extractor.u_pattern_gate.enable,
    bench.dut.u_extractor.pattern_write || !bench.dut.u_extractor.reset_n);
  pdaf_gate_counter #("u_extractor.u_first_gate") u_first (
    bench.clk, counting, bench.dut.u_extractor.u_first_gate.enable,
    front_moving && bench.dut.u_extractor.beat_valid,
    bench.dut.u_extractor.enable_copy && bench.dut.u_extractor.beat_valid);
  pdaf_gate_counter #("u_extractor.u_second_gate") u_second (
    bench.clk, counting, bench.dut.u_extractor.u_second_gate.enable,
    front_moving && bench.dut.u_extractor.first_valid && bench.dut.u_extractor.found,
    bench.dut.u_extractor.enable_copy && bench.dut.u_extractor.first_valid && bench.dut.u_extractor.found);
  pdaf_gate_counter #("u_normalizer.u_control_gate") u_normalizer_control (
    bench.clk, counting, bench.dut.u_normalizer.u_control_gate.enable,
    front_moving || !bench.dut.u_normalizer.reset_n);
  pdaf_gate_counter #("u_normalizer.u_read_gate") u_read (
    bench.clk, counting, bench.dut.u_normalizer.u_read_gate.enable,
    front_moving && bench.dut.u_normalizer.sample_valid,
    bench.dut.u_normalizer.enable_copy && bench.dut.u_normalizer.sample_valid);
  pdaf_gate_counter #("u_normalizer.u_gain_gate") u_gain (
    bench.clk, counting, bench.dut.u_normalizer.u_gain_gate.enable,
    front_moving && bench.dut.u_normalizer.stage_valid[0],
    bench.dut.u_normalizer.enable_copy && bench.dut.u_normalizer.stage_valid[0]);
  pdaf_gate_counter #("u_normalizer.u_product_gate") u_product (
    bench.clk, counting, bench.dut.u_normalizer.u_product_gate.enable,
    front_moving && bench.dut.u_normalizer.stage_valid[1],
    bench.dut.u_normalizer.enable_copy && bench.dut.u_normalizer.stage_valid[1]);
  pdaf_gate_counter #("u_normalizer.u_result_gate") u_result (
    bench.clk, counting, bench.dut.u_normalizer.u_result_gate.enable,
    front_moving && bench.dut.u_normalizer.stage_valid[2],
    bench.dut.u_normalizer.enable_copy && bench.dut.u_normalizer.stage_valid[2]);
  pdaf_gate_counter #("u_broadcast.u_control_gate") u_broadcast_control (
    bench.clk, counting, bench.dut.u_broadcast.u_control_gate.enable,
    front_moving || !bench.dut.u_broadcast.reset_n);

  for (genvar w = 0; w < 8; w++) begin : g_copy
    pdaf_gate_counter #("u_broadcast.window_copy[%0d].u_copy_gate", w) u_copy (
      bench.clk, counting, bench.dut.u_broadcast.window_copy[w].u_copy_gate.enable,
      front_moving && bench.dut.u_broadcast.normal_valid,
      bench.dut.u_broadcast.enable_copy && bench.dut.u_broadcast.normal_valid);
  end

  // RAM ports: a bin RAM's read clock works for a read whose data is used (a readout read, or an update
  // that does not take the forwarded word), its write clock for a clear or a sum that no update rewrites
  // in the next cycle, the gain RAM's clock for a write or a read of a cell other than the one read last
  // since the last write. The access is the port's own enable pin, and an access with the gate closed is
  // counted too.
  logic       gain_needed;
  logic       gain_seen;
  logic [7:0] gain_seen_cell;

  assign gain_needed = bench.dut.u_normalizer.enable_copy && bench.dut.u_normalizer.sample_valid
                    && (!gain_seen || bench.dut.u_normalizer.sample_cell != gain_seen_cell);

  always @(posedge bench.clk) begin
    if (!bench.dut.u_normalizer.reset_n || bench.dut.u_normalizer.gain_write) begin
      gain_seen <= 1'b0;
    end else if (gain_needed) begin
      gain_seen <= 1'b1;
      gain_seen_cell <= bench.dut.u_normalizer.sample_cell;
    end
  end

  for (genvar w = 0; w < 8; w++) begin : g_ram
    pdaf_gate_counter #("u_statistics.g_window[%0d].u_window.u_bin_ram.u_read_gate", w) u_read (
      bench.clk, counting, bench.dut.u_statistics.g_window[w].u_window.u_bin_ram.u_read_gate.enable,
      bench.dut.u_statistics.g_window[w].u_window.readout_read
      || (bench.dut.u_statistics.g_window[w].u_window.update_valid
          && !bench.dut.u_statistics.g_window[w].u_window.forward),
      bench.dut.u_statistics.g_window[w].u_window.u_bin_ram.u_macro.ren_in);
    pdaf_gate_counter #("u_statistics.g_window[%0d].u_window.u_bin_ram.u_write_gate", w) u_write (
      bench.clk, counting, bench.dut.u_statistics.g_window[w].u_window.u_bin_ram.u_write_gate.enable,
      bench.dut.u_statistics.g_window[w].u_window.write_valid
         && !(bench.dut.u_statistics.g_window[w].u_window.update_valid
              && bench.dut.u_statistics.g_window[w].u_window.update_address
                 == bench.dut.u_statistics.g_window[w].u_window.write_address
              && !bench.dut.u_statistics.g_window[w].u_window.readout_clear)
      || (bench.dut.u_statistics.g_window[w].u_window.write_enable
          && !bench.dut.u_statistics.g_window[w].u_window.select_read
          && !bench.dut.u_statistics.g_window[w].u_window.select_forward),
      bench.dut.u_statistics.g_window[w].u_window.u_bin_ram.u_macro.wen_in);
    pdaf_gate_counter #("u_statistics.g_window[%0d].u_window.u_sum_gate", w) u_sum (
      bench.clk, counting, bench.dut.u_statistics.g_window[w].u_window.u_sum_gate.enable,
      bench.dut.u_statistics.g_window[w].u_window.write_valid);
  end
  pdaf_gate_counter #("u_normalizer.u_gain_ram.u_ram_gate") u_gain_ram (
    bench.clk, counting, bench.dut.u_normalizer.u_gain_ram.u_ram_gate.enable,
    gain_needed || bench.dut.u_normalizer.gain_write,
    bench.dut.u_normalizer.u_gain_ram.u_ram.ce_in);

  // statistics: the frame-result set works at readout start, and each bank while its stage moves a valid
  // word, a read or a lane scan
  pdaf_gate_counter #("u_statistics.u_readout.u_result_gate") u_readout_result (
    bench.clk, counting, bench.dut.u_statistics.u_readout.u_result_gate.enable,
    bench.dut.u_statistics.u_readout.frame_pending && !bench.dut.u_statistics.u_readout.frame_busy
    && !bench.dut.u_statistics.u_readout.clearing);
  pdaf_gate_counter #("u_statistics.u_readout.u_hold_gate") u_readout_hold (
    bench.clk, counting, bench.dut.u_statistics.u_readout.u_hold_gate.enable,
    bench.dut.u_statistics.u_readout.issued && !bench.dut.u_statistics.u_readout.hold_valid
    && bench.dut.u_statistics.u_readout.stall);
  pdaf_gate_counter #("u_statistics.u_readout.u_word_gate") u_readout_word (
    bench.clk, counting, bench.dut.u_statistics.u_readout.u_word_gate.enable,
    (bench.dut.u_statistics.u_readout.issued || bench.dut.u_statistics.u_readout.hold_valid)
    && !bench.dut.u_statistics.u_readout.stall);
  pdaf_gate_counter #("u_statistics.u_scaler.u_data_gate") u_scaler (
    bench.clk, counting, bench.dut.u_statistics.u_scaler.u_data_gate.enable,
    (bench.dut.u_statistics.u_scaler.word_valid || bench.dut.u_statistics.u_scaler.product_valid
     || bench.dut.u_statistics.u_scaler.sum_valid) && !bench.dut.u_statistics.u_scaler.stall);
  pdaf_gate_counter #("u_statistics.u_long_array.u_array_gate") u_long_array (
    bench.clk, counting, bench.dut.u_statistics.u_long_array.u_array_gate.enable,
    bench.dut.u_statistics.u_long_array.profile_valid && !bench.dut.u_statistics.u_long_array.stall);
  pdaf_gate_counter #("u_statistics.u_short_array.u_array_gate") u_short_array (
    bench.clk, counting, bench.dut.u_statistics.u_short_array.u_array_gate.enable,
    bench.dut.u_statistics.u_short_array.profile_valid && !bench.dut.u_statistics.u_short_array.stall);
  pdaf_gate_counter #("u_statistics.u_estimator.u_hold_gate") u_estimator_hold (
    bench.clk, counting, bench.dut.u_statistics.u_estimator.u_hold_gate.enable,
    bench.dut.u_statistics.u_estimator.done && bench.dut.u_statistics.u_estimator.result_slot != 4'd8
    && !bench.dut.u_statistics.u_estimator.stall);
  pdaf_gate_counter #("u_statistics.u_estimator.u_bank_gate") u_estimator_bank (
    bench.clk, counting, bench.dut.u_statistics.u_estimator.u_bank_gate.enable,
    (bench.dut.u_statistics.u_estimator.estimate || bench.dut.u_statistics.u_estimator.scanning)
    && !bench.dut.u_statistics.u_estimator.stall);

  final begin
    longint enabled_total;
    longint idle_total;
    longint missed_total;
    enabled_total = 0;
    idle_total = 0;
    missed_total = 0;
    for (int i = 0; i < pdaf_gate_activity::gates; i++) begin
      $display("FIGURE clock_gate_enabled_cycles.%s %0d", pdaf_gate_activity::gate_name[i],
               pdaf_gate_activity::enabled_cycles[i]);
      $display("FIGURE clock_gate_work_cycles.%s %0d", pdaf_gate_activity::gate_name[i],
               pdaf_gate_activity::work_cycles[i]);
      $display("FIGURE clock_gate_access_cycles.%s %0d", pdaf_gate_activity::gate_name[i],
               pdaf_gate_activity::access_cycles[i]);
      enabled_total += pdaf_gate_activity::enabled_cycles[i];
      idle_total += pdaf_gate_activity::idle_enables[i];
      missed_total += pdaf_gate_activity::missed_accesses[i];
    end
    $display("FIGURE clock_gate_instances %0d", pdaf_gate_activity::instances);
    $display("FIGURE clock_gate_count %0d", pdaf_gate_activity::gates);
    $display("FIGURE clock_gate_cycles %0d", cycles);
    $display("FIGURE clock_gate_enabled_share %0.4f",
             real'(enabled_total) / (real'(cycles) * real'(pdaf_gate_activity::gates)));
    $display("FIGURE clock_gate_idle_enables %0d", idle_total);
    $display("FIGURE clock_gate_missed_accesses %0d", missed_total);
  end

endmodule
