// counts one bin RAM's accesses at its pins, by kind, and the writes whose word is never read
module pdaf_bin_ram_census #(
  parameter int WINDOW = 0
) (
  input logic       clk,
  input logic       counting,
  input logic       read_pin,
  input logic [6:0] read_address,
  input logic       write_pin,
  input logic [6:0] write_address,
  input logic       update_read,
  input logic       forwarded,
  input logic       readout_read,
  input logic       sum,
  input logic       clear_write,
  input logic       sampled
);

  longint reads;
  longint writes;
  longint update_reads;
  longint forwarded_updates;
  longint readout_reads;
  longint sums;
  longint sum_writes;
  longint clears;
  longint reset_clears;
  longint overwritten_next;
  longint overwritten_later;

  // per address: a write whose word has not been read yet, and the cycle of that write
  bit     unread [128];
  longint written_at [128];
  longint cycle;

  initial begin
    reads = 0;
    writes = 0;
    update_reads = 0;
    forwarded_updates = 0;
    readout_reads = 0;
    sums = 0;
    sum_writes = 0;
    clears = 0;
    reset_clears = 0;
    overwritten_next = 0;
    overwritten_later = 0;
    cycle = 0;
    for (int a = 0; a < 128; a++) begin
      unread[a] = 1'b0;
      written_at[a] = 0;
    end
  end

  // A read in the cycle of a later write still gets the earlier word, so the read is taken first.
  always @(posedge clk) begin
    if (counting) begin
      cycle++;
      if (read_pin === 1'b1) begin
        reads++;
        unread[read_address] = 1'b0;
      end
      if (write_pin === 1'b1) begin
        writes++;
        if (unread[write_address]) begin
          if (written_at[write_address] == cycle - 1) begin
            overwritten_next++;
          end else begin
            overwritten_later++;
          end
        end
        unread[write_address] = 1'b1;
        written_at[write_address] = cycle;
      end
      if (update_read === 1'b1) begin
        update_reads++;
      end
      if (forwarded === 1'b1) begin
        forwarded_updates++;
      end
      if (readout_read === 1'b1) begin
        readout_reads++;
      end
      if (sum === 1'b1) begin
        sums++;
        if (write_pin === 1'b1) begin
          sum_writes++;
        end
      end
      // the clear after reset comes before the first sample, the readout clears after a frame
      if (clear_write === 1'b1 && write_pin === 1'b1) begin
        clears++;
        if (!sampled) begin
          reset_clears++;
        end
      end
    end
  end

  final begin
    $display("FIGURE bin_ram_reads.%0d %0d", WINDOW, reads);
    $display("FIGURE bin_ram_update_reads.%0d %0d", WINDOW, update_reads);
    $display("FIGURE bin_ram_forwarded_updates.%0d %0d", WINDOW, forwarded_updates);
    $display("FIGURE bin_ram_readout_reads.%0d %0d", WINDOW, readout_reads);
    $display("FIGURE bin_ram_writes.%0d %0d", WINDOW, writes);
    $display("FIGURE bin_ram_sums.%0d %0d", WINDOW, sums);
    $display("FIGURE bin_ram_sum_writes.%0d %0d", WINDOW, sum_writes);
    $display("FIGURE bin_ram_clears.%0d %0d", WINDOW, clears);
    $display("FIGURE bin_ram_reset_clears.%0d %0d", WINDOW, reset_clears);
    $display("FIGURE bin_ram_overwritten_next.%0d %0d", WINDOW, overwritten_next);
    $display("FIGURE bin_ram_overwritten_later.%0d %0d", WINDOW, overwritten_later);
  end

endmodule

module ram_census_tb;

  lamoille_pdaf_tb bench ();

  // counted from the end of the first reset, as the clock-gate activity is
  logic counting;
  longint cycles;

  initial begin
    counting = 1'b0;
    cycles = 0;
    @(posedge bench.rst_n);
    counting = 1'b1;
  end

  // front end
  longint enable_cycles;
  longint beat_cycles;
  longint normalizer_samples;
  longint sample_cycles;

  initial begin
    enable_cycles = 0;
    beat_cycles = 0;
    normalizer_samples = 0;
    sample_cycles = 0;
  end

  always @(posedge bench.clk) begin
    if (counting) begin
      cycles++;
      if (bench.dut.enable_next === 1'b1) begin
        enable_cycles++;
      end
      if (bench.dut.u_stream_input.accept === 1'b1) begin
        beat_cycles++;
      end
      if (bench.dut.u_normalizer.enable_copy === 1'b1 && bench.dut.u_normalizer.sample_valid === 1'b1) begin
        normalizer_samples++;
      end
      if (bench.dut.sample_take[0] === 1'b1) begin
        sample_cycles++;
      end
    end
  end

  // gain RAM, at the wrapper's ports and at the macro's enable pin
  longint gain_reads;
  longint gain_reads_held;
  longint gain_writes;
  longint gain_accesses;
  longint samples_same_cell;
  bit     gain_read_seen;
  bit     gain_written;
  logic [7:0] gain_last_address;
  bit     sample_seen;
  logic [7:0] sample_last_cell;

  initial begin
    gain_reads = 0;
    gain_reads_held = 0;
    gain_writes = 0;
    gain_accesses = 0;
    samples_same_cell = 0;
    gain_read_seen = 1'b0;
    gain_written = 1'b0;
    gain_last_address = '0;
    sample_seen = 1'b0;
    sample_last_cell = '0;
  end

  always @(posedge bench.clk) begin
    if (counting) begin
      if (bench.dut.u_normalizer.u_gain_ram.u_ram.ce_in === 1'b1) begin
        gain_accesses++;
      end
      if (bench.dut.u_normalizer.u_gain_ram.write === 1'b1) begin
        gain_writes++;
        gain_written = 1'b1;
      end
      if (bench.dut.u_normalizer.u_gain_ram.read === 1'b1) begin
        gain_reads++;
        if (gain_read_seen && !gain_written
            && bench.dut.u_normalizer.u_gain_ram.read_address === gain_last_address) begin
          gain_reads_held++;
        end
        gain_read_seen = 1'b1;
        gain_written = 1'b0;
        gain_last_address = bench.dut.u_normalizer.u_gain_ram.read_address;
      end
      // samples that would read the cell of the sample before them, with or without a RAM read
      if (bench.dut.u_normalizer.enable_copy === 1'b1 && bench.dut.u_normalizer.sample_valid === 1'b1) begin
        if (sample_seen && bench.dut.u_normalizer.sample_cell === sample_last_cell) begin
          samples_same_cell++;
        end
        sample_seen = 1'b1;
        sample_last_cell = bench.dut.u_normalizer.sample_cell;
      end
    end
  end

  for (genvar w = 0; w < 8; w++) begin : g_window
    pdaf_bin_ram_census #(w) u_census (
      .clk           (bench.clk),
      .counting      (counting),
      .read_pin      (bench.dut.u_statistics.g_window[w].u_window.u_bin_ram.u_macro.ren_in),
      .read_address  (bench.dut.u_statistics.g_window[w].u_window.u_bin_ram.u_macro.raddr_in),
      .write_pin     (bench.dut.u_statistics.g_window[w].u_window.u_bin_ram.u_macro.wen_in),
      .write_address (bench.dut.u_statistics.g_window[w].u_window.u_bin_ram.u_macro.waddr_in),
      .update_read   (bench.dut.u_statistics.g_window[w].u_window.update_valid
                      && !bench.dut.u_statistics.g_window[w].u_window.forward),
      .forwarded     (bench.dut.u_statistics.g_window[w].u_window.update_valid
                      && bench.dut.u_statistics.g_window[w].u_window.forward),
      .readout_read  (bench.dut.u_statistics.g_window[w].u_window.readout_read),
      .sum           (bench.dut.u_statistics.g_window[w].u_window.write_valid),
      .clear_write   (bench.dut.u_statistics.g_window[w].u_window.write_enable
                      && !bench.dut.u_statistics.g_window[w].u_window.write_valid),
      .sampled       (sample_cycles != 0)
    );
  end

  final begin
    $display("FIGURE census_cycles %0d", cycles);
    $display("FIGURE front_enable_cycles %0d", enable_cycles);
    $display("FIGURE front_beat_cycles %0d", beat_cycles);
    $display("FIGURE front_normalizer_samples %0d", normalizer_samples);
    $display("FIGURE front_sample_cycles %0d", sample_cycles);
    $display("FIGURE gain_ram_accesses %0d", gain_accesses);
    $display("FIGURE gain_ram_reads %0d", gain_reads);
    $display("FIGURE gain_ram_reads_held %0d", gain_reads_held);
    $display("FIGURE gain_ram_writes %0d", gain_writes);
    $display("FIGURE gain_samples_same_cell %0d", samples_same_cell);
  end

endmodule
