module lamoille_pdaf_tb;

  import pdaf_reference::*;

  // the bench never overrides parameters, so it models the default lane count of the design
  localparam int LANES = 32;

  localparam int CLEAR_CYCLES = 128;
  localparam int LATENCY_LIMIT = 800;
  localparam int READOUT_CYCLES = 9 * 64;

  // stall sweep patterns: first low offset, low cycles, high cycles
  localparam int SWEEP_PLANS [6][3] = '{'{1, 1, 1}, '{2, 2, 3}, '{3, 3, 2}, '{5, 7, 5}, '{9, 66, 20}, '{40, 100, 60}};

  // runs, and the design review cases that each covers:
  //   workload       back-to-back frames at four pixels a cycle, one of them on one bin per window
  //   one_bin        repeated updates of one bin at every distance, u24, u16 and profile saturation
  //   gaps           gaps at every front-end depth and at gain cell edges, masked last beat,
  //                  bottom-right window with masked last beats (findings 1, 2; second review 1, 3)
  //   stalls         output stalls, new settings and start of frame while window 7 is held (finding 3),
  //                  one-cycle ready pulses at many periods, tready low at every offset of a frame's
  //                  readout and estimate and the record buffer full behind each record
  //   config         settings between frames, gain table rewritten, beats inside a frame and right
  //                  after end of frame (finding 5; second review 2), alternate bits of the front-end settings
  //   overlap        all eight windows overlapping, lines of 8192 pixels past every window's bins
  //   shifts         profiles shifted by -16, 0 and +15 bins and blended exposures (finding 4), the minimum
  //                  at every lane of both arrays, the search-edge flag at lanes 0 and LANES - 1 (release 1.3)
  //   empty_flat     empty, flat and disabled windows, defocus saturation, contrast above 2^18, flat
  //                  threshold at a window's contrast, no search-edge flag on a flat curve (release 1.3)
  //   reset_frame    first reset of one edge from power-up, reset in mid-frame, beats in the first cycles
  //                  of reset and after it (finding 6)
  //   reset_readout  reset in mid-readout and during an output stall (findings 6, 7), resets of one to three
  //                  edges with a record held at the port and the buffer full, and at each of the last edges
  //                  before each record of a frame reaches the port, each followed by a checked frame
  //   random         random settings, frames, gaps and stalls from a seed

  real period_ns;
  logic clk;
  logic rst_n;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [47:0] s_axis_tdata;
  logic [3:0] s_axis_tuser;
  logic s_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  lamoille_pdaf dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock
  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns * 0.5ns);
      clk = ~clk;
    end
  end

  // stimulus items: an idle item holds tvalid low for one cycle, a beat is offered until taken
  typedef struct packed {
    logic idle;
    logic [47:0] data;
    logic [3:0] user;
    logic last;
  } item_t;

  class frame_entry;
    pdaf_frame_result result;
    longint end_cycle;
    bit latency_valid;
    int clears_before [pdaf_bin_ram_probe::INSTANCES];
    frame_entry previous;
    bit delivered;
    longint delivered_cycle;
    bit flags_case [WINDOWS];
    logic [1:0] flags_expected [WINDOWS];
    longint shown_cycle [WINDOWS];
  endclass

  pdaf_model model;
  item_t stimulus [$];
  frame_entry expected_frames [$];
  frame_entry probe_pending [$];
  int record_index;

  string test_name;
  int seed;
  longint cycle;
  longint max_cycles;
  longint last_progress;
  int failures;
  bit verbose;
  bit keep_going;
  longint trace_from;
  longint trace_to;

  // driver state
  logic drive_reset_n;
  logic drive_valid;
  logic [47:0] drive_data;
  logic [3:0] drive_user;
  logic drive_last;
  logic drive_ready;
  bit presenting;
  bit flush_request;
  bit ready_hold;
  int stall_percent;
  int stall_burst_max;
  int stall_left;
  int ready_period;
  bit ready_ever_low;

  // resets and ready changes set by edge number; the edge block drives them, because a task woken at an
  // edge can run before or after that block
  longint reset_edge;
  int reset_length;
  longint ready_edge;

  // stall sweep: tready low in runs of sweep_low cycles every sweep_low + sweep_high, from sweep_start
  // cycles after the frame's end-of-frame beat
  bit sweep_on;
  int sweep_start;
  int sweep_low;
  int sweep_high;
  longint sweep_end_cycle;
  int sweep_span;
  bit sweep_low_at [LATENCY_LIMIT + 1];
  bit sweep_onset [WINDOWS];
  longint record_shown_cycle;

  // sampled state of the previous edge
  bit seen_reset;
  bit previous_reset;
  bit previous_end_taken;
  bit previous_tready;
  bit previous_m_valid;
  bit previous_m_ready;
  logic [63:0] previous_m_data;
  logic previous_m_last;
  int cycles_since_release;
  bit release_pending;
  int release_clears [pdaf_bin_ram_probe::INSTANCES];

  // figures
  longint frame_valid_cycles;
  longint frame_pixels;
  longint lost_samples;
  longint max_latency;
  int latency_samples;
  int frames_checked;
  int records_checked;
  int probe_frames_checked;
  int window_of_instance [pdaf_bin_ram_probe::INSTANCES];
  bit window_map_done;

  // frame generator knobs
  int knob_black_level;
  int group_lines;
  int group_kind [8];
  int group_shift_long [8];
  int group_shift_short [8];
  int group_constant [8];
  int group_kind_short [8];
  int walk_base [8];
  int walk_offset [8];
  int walk_lines;
  int walk_step_low;
  int walk_step_high;
  int walk_seed;
  int near_value;
  int profile_bin_shift;
  int profile_seed;
  int short_divider;
  int short_lead;
  int gap_mode;
  int gap_percent;
  int gap_max;
  int gap_every;
  int config_inside_at;
  int stray_start_at;

  task automatic fail(string reason);
    failures++;
    $display("BENCH FAIL %s (cycle %0d, test %s)", reason, cycle, test_name);
    $error("bench check failed");
    if (!keep_going) begin
      $finish;
    end
  endtask

  // window index of each bin RAM instance, from the last index in its name
  function automatic int index_in_name(string name);
    int value;
    int found;
    int i;
    found = -1;
    i = name.len() - 1;
    while (i >= 0) begin
      if (name[i] >= "0" && name[i] <= "9") begin
        int j;
        int digit_value;
        int scale;
        j = i;
        digit_value = 0;
        scale = 1;
        while (j >= 0 && name[j] >= "0" && name[j] <= "9") begin
          digit_value += scale * (name[j] - "0");
          scale *= 10;
          j--;
        end
        if (found < 0 && digit_value < 8) begin
          found = digit_value;
        end
        i = j;
      end else begin
        i--;
      end
    end
    value = found;
    return value;
  endfunction

  function automatic void map_windows();
    int used;
    bit by_name;
    used = 0;
    by_name = 1;
    for (int i = 0; i < pdaf_bin_ram_probe::instances; i++) begin
      int index;
      index = index_in_name(pdaf_bin_ram_probe::instance_name[i]);
      if (index < 0 || used[index]) begin
        by_name = 0;
      end else begin
        used[index] = 1'b1;
        window_of_instance[i] = index;
      end
    end
    if (!by_name) begin
      for (int i = 0; i < pdaf_bin_ram_probe::instances; i++) begin
        window_of_instance[i] = i;
      end
    end
    window_map_done = 1;
    if (verbose) begin
      for (int i = 0; i < pdaf_bin_ram_probe::instances; i++) begin
        $display("bin RAM %0d is window %0d: %s", i, window_of_instance[i], pdaf_bin_ram_probe::instance_name[i]);
      end
    end
  endfunction

  task automatic compare_bins(frame_entry entry);
    int mismatches;
    if (pdaf_bin_ram_probe::instances != WINDOWS) begin
      fail($sformatf("bin RAM probe sees %0d instances", pdaf_bin_ram_probe::instances));
    end
    if (!window_map_done) begin
      map_windows();
    end
    mismatches = 0;
    for (int i = 0; i < WINDOWS; i++) begin
      int w;
      int clears;
      w = window_of_instance[i];
      clears = pdaf_bin_ram_probe::clear_writes[i] - entry.clears_before[i];
      if (clears < WORDS) begin
        // a disabled window accumulates nothing, so its bins may stay untouched
        if (!entry.result.window_enable[w]) begin
          continue;
        end
        fail($sformatf("frame %0d window %0d: %0d bin clears before s_axis_tready rose", entry.result.frame_number, w, clears));
      end
      for (int a = 0; a < WORDS; a++) begin
        logic [63:0] seen;
        logic [63:0] expected;
        seen = pdaf_bin_ram_probe::cleared_word[i][a];
        expected = entry.result.bin_word[w][a];
        if (seen !== expected) begin
          if (mismatches < 8) begin
            $display("frame %0d window %0d address %0d: bin word %h, expected %h (left %0d right %0d unsaturated)",
                     entry.result.frame_number, w, a, seen, expected,
                     entry.result.left_unsaturated[w][a], entry.result.right_unsaturated[w][a]);
          end
          mismatches++;
        end
      end
    end
    lost_samples += mismatches;
    probe_frames_checked++;
    if (mismatches != 0) begin
      fail($sformatf("frame %0d: %0d bin words differ from the model", entry.result.frame_number, mismatches));
    end
  endtask

  task automatic check_record();
    frame_entry entry;
    logic [63:0] expected;
    logic expected_last;
    longint count_difference;
    if (expected_frames.size() == 0) begin
      fail($sformatf("unexpected record %h", m_axis_tdata));
      return;
    end
    entry = expected_frames[0];
    expected = entry.result.record[record_index];
    expected_last = (record_index == WINDOWS - 1);
    count_difference = longint'(expected[63:48]) - longint'(m_axis_tdata[63:48]);
    if (count_difference < 0) begin
      count_difference = -count_difference;
    end
    lost_samples += count_difference;
    if (m_axis_tdata !== expected || m_axis_tlast !== expected_last) begin
      $display("frame %0d record %0d: seen %h last %b, expected %h last %b",
               entry.result.frame_number, record_index, m_axis_tdata, m_axis_tlast, expected, expected_last);
      $display("  fields seen     window %0d flags %b defocus %0d phase %0d confidence %0d count %0d",
               m_axis_tdata[2:0], m_axis_tdata[7:3], $signed(m_axis_tdata[23:8]), $signed(m_axis_tdata[39:24]),
               m_axis_tdata[47:40], m_axis_tdata[63:48]);
      $display("  fields expected window %0d flags %b defocus %0d phase %0d confidence %0d count %0d",
               expected[2:0], expected[7:3], $signed(expected[23:8]), $signed(expected[39:24]),
               expected[47:40], expected[63:48]);
      fail($sformatf("record mismatch, frame %0d window %0d", entry.result.frame_number, record_index));
    end
    if (entry.flags_case[record_index] && m_axis_tdata[5:4] !== entry.flags_expected[record_index]) begin
      fail($sformatf("frame %0d window %0d: flat and search-edge flags %b, the case wants %b", entry.result.frame_number,
                     record_index, m_axis_tdata[5:4], entry.flags_expected[record_index]));
    end
    if (verbose) begin
      $display("frame %0d window %0d: flags %b defocus %0d phase %0d confidence %0d count %0d", entry.result.frame_number,
               record_index, expected[7:3], $signed(expected[23:8]), $signed(expected[39:24]), expected[47:40], expected[63:48]);
    end
    entry.shown_cycle[record_index] = record_shown_cycle;
    records_checked++;
    record_index++;
    if (record_index == WINDOWS) begin
      record_index = 0;
      void'(expected_frames.pop_front());
      entry.delivered = 1;
      entry.delivered_cycle = cycle;
      frames_checked++;
      if (sweep_on && sweep_span == 0) begin
        sweep_span = int'(cycle - entry.end_cycle);
      end
      if (entry.latency_valid) begin
        longint latency;
        latency = cycle - entry.end_cycle;
        latency_samples++;
        if (latency > max_latency) begin
          max_latency = latency;
        end
        if (latency > LATENCY_LIMIT && !ready_ever_low) begin
          fail($sformatf("frame %0d: last record %0d cycles after end of frame", entry.result.frame_number, latency));
        end
      end
    end
  endtask

  // one edge: check the ports, feed the model, drive the next cycle
  always @(posedge clk) begin : bench_cycle
    bit reset_now;
    bit beat_taken;
    bit frame_was_open;
    item_t item;
    cycle++;
    reset_now = (rst_n !== 1'b1);
    if (cycle >= trace_from && cycle <= trace_to) begin
      $display("cycle %0d rst_n %b s_valid %b s_ready %b user %b last %b data %h m_valid %b m_ready %b m_data %h m_last %b",
               cycle, rst_n, s_axis_tvalid, s_axis_tready, s_axis_tuser, s_axis_tlast, s_axis_tdata,
               m_axis_tvalid, m_axis_tready, m_axis_tdata, m_axis_tlast);
    end

    if (cycle > max_cycles) begin
      fail("watchdog: run exceeded its cycle budget");
    end
    if (cycle - last_progress > 20000) begin
      fail("watchdog: no beat or record for 20000 cycles");
    end

    // record stream
    if (seen_reset) begin
      if (previous_reset) begin
        if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
          fail($sformatf("tready %b or m_axis_tvalid %b not low after an edge in reset", s_axis_tready, m_axis_tvalid));
        end
      end else begin
        if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1) begin
          fail("m_axis_tvalid unknown");
        end
        if (s_axis_tready !== 1'b0 && s_axis_tready !== 1'b1) begin
          fail("s_axis_tready unknown");
        end

        // caught when shown, so that a stray record held by a low tready can't pass for a later frame's
        if (m_axis_tvalid === 1'b1 && expected_frames.size() == 0) begin
          fail($sformatf("record %h shown with no frame expected", m_axis_tdata));
        end
        if (previous_m_valid && !previous_m_ready) begin
          if (m_axis_tvalid !== 1'b1) begin
            fail("m_axis_tvalid fell before its record was taken");
          end
          if (m_axis_tdata !== previous_m_data || m_axis_tlast !== previous_m_last) begin
            fail($sformatf("record changed while stalled: %h to %h", previous_m_data, m_axis_tdata));
          end
        end
      end
      if (m_axis_tvalid === 1'b1 && !previous_m_valid) begin
        record_shown_cycle = cycle;
      end

      // offsets of the sweep frame at which tready was low, and records held through a whole slot,
      // which fill the record buffer so that the next record finds it full
      if (sweep_on && sweep_end_cycle >= 0 && expected_frames.size() > 0) begin
        longint offset;
        offset = cycle - sweep_end_cycle;
        if (m_axis_tready === 1'b0 && offset <= LATENCY_LIMIT) begin
          sweep_low_at[offset] = 1;
        end
        if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && cycle - record_shown_cycle >= 64 && record_index < WINDOWS - 1) begin
          sweep_onset[record_index + 1] = 1;
        end
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        check_record();
        last_progress = cycle;
        record_shown_cycle = cycle + 1;
      end
    end

    // s_axis_tready rules
    if (seen_reset && !previous_reset) begin
      if (previous_end_taken && s_axis_tready !== 1'b0) begin
        fail("s_axis_tready high in the cycle after an end-of-frame beat");
      end
      if (model.frame_open && s_axis_tready !== 1'b1) begin
        fail("s_axis_tready low inside a frame");
      end
      if (previous_tready && s_axis_tready !== 1'b1 && !previous_end_taken) begin
        fail("s_axis_tready fell without an end-of-frame beat or reset");
      end
      if (release_pending) begin
        cycles_since_release++;
        if (s_axis_tready === 1'b1) begin
          if (cycles_since_release < CLEAR_CYCLES) begin
            fail($sformatf("s_axis_tready rose %0d cycles after reset", cycles_since_release));
          end
          for (int i = 0; i < pdaf_bin_ram_probe::instances; i++) begin
            if (pdaf_bin_ram_probe::clear_writes[i] - release_clears[i] < WORDS) begin
              fail($sformatf("bin RAM %0d: %0d clears after reset", i, pdaf_bin_ram_probe::clear_writes[i] - release_clears[i]));
            end
          end
          release_pending = 0;
        end
      end
      if (!previous_tready && s_axis_tready === 1'b1 && probe_pending.size() > 0) begin
        frame_entry entry;
        longint readout_start;

        // readout waits for the previous frame's records, then takes nine slots of 64 cycles
        entry = probe_pending.pop_front();
        readout_start = entry.end_cycle;
        if (entry.previous != null) begin
          if (!entry.previous.delivered) begin
            fail($sformatf("frame %0d read out before frame %0d was delivered", entry.result.frame_number,
                           entry.previous.result.frame_number));
          end else if (entry.previous.delivered_cycle > readout_start) begin
            readout_start = entry.previous.delivered_cycle;
          end
        end
        if (cycle - readout_start < READOUT_CYCLES) begin
          fail($sformatf("frame %0d: s_axis_tready rose %0d cycles after its readout could start", entry.result.frame_number,
                         cycle - readout_start));
        end
        compare_bins(entry);
      end
    end

    // beat handshake
    beat_taken = (s_axis_tvalid === 1'b1) && (s_axis_tready === 1'b1) && !reset_now;
    frame_was_open = model.frame_open;
    previous_end_taken = 0;
    if (frame_was_open && s_axis_tvalid === 1'b1) begin
      frame_valid_cycles++;
    end
    if (beat_taken) begin
      bit ended;
      last_progress = cycle;
      if (!s_axis_tuser[3] && (frame_was_open || s_axis_tuser[0])) begin
        frame_pixels += 4;
        if (!frame_was_open) begin
          frame_valid_cycles++;
        end
      end
      ended = model.take_beat(s_axis_tdata, s_axis_tuser, s_axis_tlast);
      if (ended) begin
        frame_entry entry;
        entry = new();
        entry.result = model.finish_frame();
        entry.end_cycle = cycle;
        entry.latency_valid = (expected_frames.size() == 0);
        entry.previous = (expected_frames.size() > 0) ? expected_frames[expected_frames.size() - 1] : null;
        entry.delivered = 0;
        for (int i = 0; i < pdaf_bin_ram_probe::INSTANCES; i++) begin
          entry.clears_before[i] = pdaf_bin_ram_probe::clear_writes[i];
        end
        expected_frames.push_back(entry);
        probe_pending.push_back(entry);
        previous_end_taken = 1;
        sweep_end_cycle = cycle;
      end
    end

    if (reset_now) begin
      model.reset();
      expected_frames.delete();
      probe_pending.delete();
      record_index = 0;
      release_pending = 1;
      cycles_since_release = 0;
      for (int i = 0; i < pdaf_bin_ram_probe::INSTANCES; i++) begin
        release_clears[i] = pdaf_bin_ram_probe::clear_writes[i];
      end
      seen_reset = 1;
    end

    previous_reset = reset_now;
    previous_tready = (s_axis_tready === 1'b1) && !reset_now;
    previous_m_valid = (m_axis_tvalid === 1'b1);
    previous_m_ready = (m_axis_tready === 1'b1);
    previous_m_data = m_axis_tdata;
    previous_m_last = m_axis_tlast;

    // input driver
    if (flush_request) begin
      presenting = 0;
      flush_request = 0;
    end
    if (presenting && beat_taken) begin
      presenting = 0;
    end
    if (!presenting) begin
      if (stimulus.size() > 0) begin
        item = stimulus.pop_front();
      end else begin
        item = '0;
        item.idle = 1'b1;
      end
      if (item.idle) begin
        drive_valid = 1'b0;
        drive_data = {$urandom, $urandom};
        drive_user = 4'($urandom);
        drive_last = 1'($urandom);
      end else begin
        presenting = 1;
        drive_valid = 1'b1;
        drive_data = item.data;
        drive_user = item.user;
        drive_last = item.last;
      end
    end

    // scheduled reset and ready
    if (reset_edge >= 0) begin
      drive_reset_n = (cycle + 1 < reset_edge) || (cycle + 1 >= reset_edge + reset_length);
      if (cycle + 1 >= reset_edge + reset_length) begin
        reset_edge = -1;
      end
    end
    if (ready_edge >= 0 && cycle + 1 >= ready_edge) begin
      ready_hold = 0;
      ready_edge = -1;
    end

    // record ready
    if (sweep_on && sweep_end_cycle >= 0 && expected_frames.size() > 0) begin
      longint offset;
      offset = cycle + 1 - sweep_end_cycle;
      drive_ready = !(offset >= sweep_start && (offset - sweep_start) % (sweep_low + sweep_high) < sweep_low);
      ready_ever_low |= !drive_ready;
    end else if (ready_hold) begin
      drive_ready = 1'b0;
      ready_ever_low = 1;
    end else if (ready_period > 0) begin
      drive_ready = (cycle % ready_period == 0);
      ready_ever_low = 1;
    end else if (stall_left > 0) begin
      stall_left--;
      drive_ready = 1'b0;
      ready_ever_low = 1;
    end else if (stall_percent > 0 && $urandom_range(99) < stall_percent) begin
      stall_left = $urandom_range(stall_burst_max > 0 ? stall_burst_max - 1 : 0);
      drive_ready = 1'b0;
      ready_ever_low = 1;
    end else begin
      drive_ready = 1'b1;
    end
  end

  // inputs change at the falling edge, away from every sampling edge of the design
  always @(negedge clk) begin
    rst_n = drive_reset_n;
    s_axis_tvalid = drive_valid;
    s_axis_tdata = drive_data;
    s_axis_tuser = drive_user;
    s_axis_tlast = drive_last;
    m_axis_tready = drive_ready;
  end

  // stimulus tasks
  function automatic void push_config(int address, logic [31:0] data);
    item_t item;
    item.idle = 1'b0;
    item.data = {16'(address), data};
    item.user = 4'b1000;
    item.last = 1'b0;
    stimulus.push_back(item);
  endfunction

  function automatic void push_beat(logic [47:0] data, logic [3:0] user, logic last);
    item_t item;
    item.idle = 1'b0;
    item.data = data;
    item.user = user;
    item.last = last;
    stimulus.push_back(item);
  endfunction

  function automatic void push_idle(int cycles);
    item_t item;
    item = '0;
    item.idle = 1'b1;
    for (int i = 0; i < cycles; i++) begin
      stimulus.push_back(item);
    end
  endfunction

  function automatic void set_window(int w, int x_start, int bin_shift, int y_start, int y_end, int gain);
    push_config(16'h0010 + 4 * w, {13'($urandom), 3'(bin_shift), 3'($urandom), 13'(x_start)});
    push_config(16'h0011 + 4 * w, {3'($urandom), 13'(y_end), 3'($urandom), 13'(y_start)});
    push_config(16'h0012 + 4 * w, {16'($urandom), 16'(gain)});
  endfunction

  function automatic void set_all_gains(int left_gain, int right_gain);
    for (int i = 0; i < GAIN_CELLS; i++) begin
      push_config(16'h0200 + i, {16'(right_gain), 16'(left_gain)});
    end
  endfunction

  // a gain of an odd multiple of 0.5 puts the product of an odd value exactly half way
  function automatic int random_gain(int low, int high);
    if ($urandom_range(3) == 0) begin
      return 8192 * $urandom_range(high / 8192, (low + 8191) / 8192);
    end
    return $urandom_range(high, low);
  endfunction

  function automatic void set_random_gains(int low, int high);
    for (int i = 0; i < GAIN_CELLS; i++) begin
      push_config(16'h0200 + i, {16'(random_gain(low, high)), 16'(random_gain(low, high))});
    end
  endfunction

  // rows 4k and 4k+1 mark left pixels on even and odd two-pixel bins, rows 4k+2 and 4k+3 right ones
  function automatic void set_pattern_profile();
    for (int r = 0; r < 16; r++) begin
      logic [31:0] row;
      int code;
      int column;
      row = '0;
      code = (r % 4 < 2) ? 1 : 2;
      column = (r % 2 == 0) ? 0 : 2;
      for (int group = 0; group < 4; group++) begin
        row[2 * (4 * group + column) +: 2] = 2'(code);
      end
      push_config(16'h0100 + r, row);
    end
  endfunction

  function automatic void set_pattern_random(bit crowded);
    for (int r = 0; r < 16; r++) begin
      logic [31:0] row;
      row = '0;
      for (int group = 0; group < 4; group++) begin
        int pick;
        pick = $urandom_range(5);
        if (pick < 4) begin
          row[2 * (4 * group + pick) +: 2] = 2'($urandom_range(2, 1));
        end
        if (crowded) begin
          for (int p = 0; p < 4; p++) begin
            if ($urandom_range(3) == 0) begin
              row[2 * (4 * group + p) +: 2] = 2'($urandom_range(3));
            end
          end
        end
      end
      push_config(16'h0100 + r, row);
    end
  endfunction

  function automatic void set_pattern_column(int column, int code);
    for (int r = 0; r < 16; r++) begin
      logic [31:0] row;
      row = '0;
      for (int group = 0; group < 4; group++) begin
        row[2 * (4 * group + column % 4) +: 2] = 2'(code);
      end
      push_config(16'h0100 + r, row);
    end
  endfunction

  function automatic int profile_value(int bin, int seed_value);
    int unsigned hash;
    hash = (bin + 1000) * 32'd2654435761 + seed_value * 32'd40503;
    hash = hash ^ (hash >> 13);
    hash = hash * 32'd2246822519;
    hash = hash ^ (hash >> 16);
    return 200 + int'(hash % 1500);
  endfunction

  function automatic int unsigned mix(int index, int seed_value);
    int unsigned hash;
    hash = (index + 1000) * 32'd2654435761 + seed_value * 32'd40503;
    hash = hash ^ (hash >> 13);
    hash = hash * 32'd2246822519;
    hash = hash ^ (hash >> 16);
    return hash;
  endfunction

  // random walk with steps of walk_step_low to walk_step_high either way, 0 at index 0
  function automatic int walk_value(int index, int seed_value);
    int value;
    value = 0;
    for (int i = 0; i < index; i++) begin
      value += walk_step(i, seed_value);
    end
    for (int i = index; i < 0; i++) begin
      value -= walk_step(i, seed_value);
    end
    return value;
  endfunction

  function automatic int walk_step(int index, int seed_value);
    int unsigned hash;
    int size;
    hash = mix(index, seed_value);
    size = walk_step_low + int'((hash >> 1) % (walk_step_high - walk_step_low + 1));
    return hash[0] ? size : -size;
  endfunction

  // raw value of pixel (x, y) of exposure e; masked pixels follow the knobs of their line group
  function automatic int pixel_raw(int x, int y, int exposure, int code);
    int group;
    int kind;
    int bin;
    int value;
    if (code != 1 && code != 2) begin
      return $urandom_range(4095);
    end
    group = (y / group_lines) % 8;
    kind = group_kind[group];
    if (exposure == 1 && group_kind_short[group] >= 0) begin
      kind = group_kind_short[group];
    end
    case (kind)
      1: begin
        int shift;
        bin = x >> profile_bin_shift;
        shift = (exposure == 0) ? group_shift_long[group] : group_shift_short[group];
        value = profile_value((code == 2) ? bin - shift : bin, profile_seed + exposure);
        if (exposure == 1) begin
          value = value / short_divider;
        end
        value = value + knob_black_level;
      end
      2: value = group_constant[group];
      3: value = 4095;

      // right values repeat the left ones at the group's shift, plus its offset
      4, 6: begin
        int shift;
        int line;
        int seed_value;
        line = y % group_lines;
        if (line >= walk_lines) begin
          return 0;
        end
        bin = x >> profile_bin_shift;
        shift = (exposure == 0) ? group_shift_long[group] : group_shift_short[group];
        seed_value = walk_seed + 64 * group + 16 * exposure + line / 4;
        if (code == 2) begin
          bin = bin - shift;
        end
        if (kind == 4) begin
          value = walk_base[group] + walk_value(bin, seed_value);
        end else begin
          value = int'(mix(bin, seed_value) % (walk_base[group] + 1));
        end
        if (code == 2) begin
          value = value + walk_offset[group];
        end
        value = value + knob_black_level;
      end

      // at the saturation threshold or one above, else anywhere
      5: begin
        if ($urandom_range(1) == 0) begin
          value = near_value + $urandom_range(1);
        end else begin
          value = $urandom_range(4095);
        end
      end
      default: value = $urandom_range(4095);
    endcase
    if (value > 4095) begin
      value = 4095;
    end
    return value;
  endfunction

  function automatic int gap_after(int beat_number);
    case (gap_mode)
      1: begin
        if ($urandom_range(99) < gap_percent) begin
          return $urandom_range(gap_max, 1);
        end
      end
      2: begin
        if (beat_number % gap_every == 0) begin
          return (beat_number / gap_every) % gap_max + 1;
        end
      end
      default: begin
      end
    endcase
    return 0;
  endfunction

  // one frame: long lines lead the short ones by short_lead lines
  function automatic void push_frame(int beats_per_line, int long_lines, int short_lines);
    int long_index;
    int short_index;
    int beat_number;
    int total_beats;
    total_beats = beats_per_line * (long_lines + short_lines);
    long_index = 0;
    short_index = 0;
    beat_number = 0;
    while (long_index < long_lines || short_index < short_lines) begin
      int exposure;
      int y;
      if (long_index < long_lines && (short_index >= short_lines || long_index - short_index <= short_lead)) begin
        exposure = 0;
        y = long_index;
        long_index++;
      end else begin
        exposure = 1;
        y = short_index;
        short_index++;
      end
      for (int bx = 0; bx < beats_per_line; bx++) begin
        logic [47:0] data;
        logic [3:0] user;
        bit taken;
        int gap;
        taken = 0;
        for (int p = 0; p < 4; p++) begin
          int x;
          int code;
          x = 4 * bx + p;
          code = (model.pattern_row[y % 16] >> (2 * (x % 16))) & 3;
          if (taken && (code == 1 || code == 2)) begin
            code = 0;
          end
          data[12 * p +: 12] = 12'(pixel_raw(x, y, exposure, code));
          if (code == 1 || code == 2) begin
            taken = 1;
          end
        end
        user = '0;
        user[0] = (beat_number == 0) || (beat_number == stray_start_at);
        user[1] = (beat_number == total_beats - 1);
        user[2] = 1'(exposure);
        if (beat_number == config_inside_at) begin
          push_config(16'h0000, 32'h0000_0fff);
          push_config(16'h0007, 32'h0000_0000);
          push_config(16'h0100 + (y % 16), 32'h5555_5555);
        end
        push_beat(data, user, bx == beats_per_line - 1);
        gap = gap_after(beat_number);
        if (gap > 0 && beat_number != total_beats - 1) begin
          push_idle(gap);
        end
        beat_number++;
      end
    end
  endfunction

  // push_frame reads the pattern from the model, so pattern writes must have been taken first
  task automatic wait_stimulus();
    while (stimulus.size() > 0 || presenting) begin
      @(posedge clk);
    end
    @(posedge clk);
  endtask

  task automatic wait_idle();
    wait_stimulus();
    while (expected_frames.size() > 0 || probe_pending.size() > 0 || s_axis_tready !== 1'b1) begin
      @(posedge clk);
    end
  endtask

  // drops the queued beats at once and the offered beat at the next edge
  function automatic void flush_stimulus();
    stimulus.delete();
    flush_request = 1;
  endfunction

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic apply_reset(int cycles);
    drive_reset_n = 1'b0;
    repeat (cycles) @(posedge clk);
    drive_reset_n = 1'b1;
  endtask

  // the edge block acts on the schedule from the edge after the one it has last run, which may be this one
  task automatic reset_at(longint first_edge, int edges);
    if (first_edge < cycle + 2) begin
      fail($sformatf("reset at edge %0d scheduled too late", first_edge));
    end
    reset_edge = first_edge;
    reset_length = edges;
    while (reset_edge >= 0) begin
      @(posedge clk);
    end
  endtask

  // no frame may be expected when this starts
  task automatic wait_frame_end(output frame_entry entry);
    while (expected_frames.size() == 0) begin
      @(posedge clk);
    end
    entry = expected_frames[0];
  endtask

  function automatic void default_knobs();
    knob_black_level = 0;
    group_lines = 8;
    for (int g = 0; g < 8; g++) begin
      group_kind[g] = 0;
      group_shift_long[g] = 0;
      group_shift_short[g] = 0;
      group_constant[g] = 1000;
      group_kind_short[g] = -1;
      walk_base[g] = 2000;
      walk_offset[g] = 0;
    end
    walk_lines = 4;
    walk_step_low = 1;
    walk_step_high = 4;
    walk_seed = 11;
    near_value = 4095;
    profile_bin_shift = 1;
    profile_seed = 7;
    short_divider = 2;
    short_lead = 0;
    gap_mode = 0;
    gap_percent = 0;
    gap_max = 1;
    gap_every = 1;
    config_inside_at = -1;
    stray_start_at = -1;
  endfunction

  // frame settings
  function automatic void set_frame_settings(int black_level, int sat_threshold, int grid_x, int grid_y,
                                              int ratio, int scale, int blend, int flat, int enable);
    push_config(16'h0000, {20'($urandom), 12'(black_level)});
    push_config(16'h0001, {20'($urandom), 12'(sat_threshold)});
    push_config(16'h0002, {24'($urandom), 4'(grid_y), 4'(grid_x)});
    push_config(16'h0003, {20'($urandom), 12'(ratio)});
    push_config(16'h0004, {27'($urandom), 5'(scale)});
    push_config(16'h0005, {27'($urandom), 5'(blend)});
    push_config(16'h0006, {8'($urandom), 24'(flat)});
    push_config(16'h0007, {24'($urandom), 8'(enable)});
  endfunction

  // tests
  task automatic test_workload();
    set_all_gains(16384, 16384);
    set_pattern_profile();
    set_frame_settings(64, 3000, 4, 3, 32, 2, 6, 0, 8'hff);
    for (int w = 0; w < WINDOWS; w++) begin
      set_window(w, 4 * w, 1, w, 16, 256 + 64 * w);
    end
    knob_black_level = 64;
    for (int g = 0; g < 8; g++) begin
      group_kind[g] = 1;
      group_shift_long[g] = g - 4;
      group_shift_short[g] = 3 - g;
    end
    wait_stimulus();
    push_frame(32, 16, 16);
    for (int g = 0; g < 8; g++) begin
      group_shift_long[g] = 2 * g - 9;
      group_shift_short[g] = 7 - 2 * g;
    end
    push_frame(32, 16, 16);

    // one bin per window: every sample lands in bin 0 of its exposure
    for (int w = 0; w < WINDOWS; w++) begin
      set_window(w, w, 7, 0, 16, 256);
    end
    push_frame(32, 16, 16);
    for (int w = 0; w < WINDOWS; w++) begin
      set_window(w, 8 * w, 1, 0, 16 - w, 256 - 32 * w);
    end
    push_frame(32, 16, 16);
    wait_idle();
  endtask

  task automatic test_one_bin();
    set_all_gains(8192, 24576);
    set_pattern_column(5, 1);
    set_frame_settings(0, 4000, 9, 9, 16, 8, 0, 0, 8'hff);
    for (int w = 0; w < WINDOWS; w++) begin
      set_window(w, w % 6, 7, 0, 40, 256);
    end
    wait_stimulus();

    // gaps of one to four cycles between updates of one bin
    gap_mode = 1;
    gap_percent = 40;
    gap_max = 4;
    push_frame(8, 12, 12);
    gap_mode = 0;
    wait_idle();

    // left sums saturate: 1280 samples of 16380 in bin 0
    set_all_gains(65535, 65535);
    set_pattern_column(1, 1);
    set_frame_settings(0, 4000, 9, 9, 16, 8, 0, 0, 8'hff);
    wait_stimulus();
    for (int g = 0; g < 8; g++) begin
      group_kind[g] = 3;
    end
    push_frame(32, 40, 1);
    wait_idle();

    // profiles clamp without saturated sums, and right sums of one bin
    set_pattern_column(9, 2);
    set_frame_settings(0, 100, 9, 9, 255, 0, 2, 0, 8'hff);
    for (int w = 0; w < WINDOWS; w++) begin
      set_window(w, w, 7 - w % 4, 0, 12, 256);
    end
    wait_stimulus();
    push_frame(16, 10, 10);
    wait_idle();

    // sample counts, saturation counts and sums all stop: 66048 saturated samples in bin 0
    set_pattern_column(1, 1);
    set_frame_settings(0, 100, 9, 9, 16, 8, 2, 0, 8'h81);
    set_window(0, 0, 7, 0, 4000, 256);
    set_window(7, 1, 7, 0, 4000, 256);
    wait_stimulus();
    push_frame(32, 2064, 0);
    wait_idle();

    // left and right sums of every window end just below 2^24 - 1, after adds within 2^14 of it
    for (int r = 0; r < 16; r++) begin
      push_config(16'h0100 + r, (r % 2 == 0) ? 32'h0404_0404 : 32'h0808_0808);
    end
    set_frame_settings(0, 4095, 9, 9, 16, 8, 0, 0, 8'hff);
    for (int w = 0; w < WINDOWS; w++) begin
      set_window(w, w % 2, 7, 0, 100, 256);
    end
    group_lines = 64;
    group_kind[0] = 3;
    group_kind[1] = 2;
    group_constant[1] = 10;
    wait_stimulus();
    push_frame(32, 66, 0);
    wait_idle();
  endtask

  task automatic test_gaps();
    // one gain cell a beat, with a different gain in every cell
    set_random_gains(4096, 40000);
    set_pattern_random(0);
    set_frame_settings(10, 3500, 2, 0, 24, 3, 4, 0, 8'hff);
    for (int w = 0; w < WINDOWS; w++) begin
      set_window(w, 8 * w, w % 3, 0, 12, 256);
    end
    wait_stimulus();

    // a gap of every length up to the front-end depth after a masked beat
    gap_mode = 2;
    gap_every = 3;
    gap_max = 14;
    push_frame(24, 16, 16);
    gap_every = 2;
    gap_max = 15;
    push_frame(24, 12, 12);
    gap_every = 1;
    gap_max = 9;
    push_frame(16, 10, 10);

    // random gaps with every pixel of a beat masked somewhere
    set_pattern_random(1);
    gap_mode = 1;
    gap_percent = 30;
    gap_max = 12;
    wait_stimulus();
    push_frame(20, 9, 9);
    wait_idle();

    // masked pixels on both sides of gain cell edges, a gap a few beats later
    set_pattern_column(3, 1);
    wait_stimulus();
    push_config(16'h0101, 32'h0000_0002);
    push_config(16'h0102, 32'h0000_0100);
    gap_mode = 2;
    gap_every = 5;
    gap_max = 6;
    wait_stimulus();
    push_frame(16, 8, 8);
    wait_idle();

    // bottom-right window, last beats masked; the frame ends on a masked pixel
    for (int r = 0; r < 16; r++) begin
      push_config(16'h0100 + r, (r % 2 == 0) ? 32'h4444_4444 : 32'h8888_8888);
    end
    set_frame_settings(0, 3000, 3, 2, 16, 2, 0, 0, 8'hff);
    set_window(0, 64, 0, 6, 8, 256);
    set_window(1, 120, 0, 7, 8, 256);
    set_window(2, 124, 0, 7, 8, 256);
    set_window(3, 125, 0, 0, 8, 256);
    set_window(4, 96, 0, 7, 8, 256);
    set_window(5, 0, 1, 7, 8, 256);
    set_window(6, 126, 1, 5, 8, 256);
    set_window(7, 64, 2, 0, 8, 256);
    gap_mode = 0;
    wait_stimulus();
    push_frame(32, 8, 8);
    gap_mode = 1;
    gap_percent = 50;
    gap_max = 3;
    push_frame(32, 8, 8);
    gap_mode = 0;
    wait_idle();

    // one-beat frames, masked and not
    push_beat({12'd100, 12'd4000, 12'd2000, 12'd3000}, 4'b0011, 1'b1);
    push_beat({12'd100, 12'd4000, 12'd2000, 12'd3000}, 4'b0111, 1'b0);
    wait_idle();
  endtask

  task automatic test_stalls();
    set_random_gains(8192, 32768);
    set_pattern_profile();
    set_frame_settings(32, 2000, 3, 2, 20, 1, 3, 0, 8'hff);
    for (int w = 0; w < WINDOWS; w++) begin
      set_window(w, 2 * w, 1, 0, 12 + w, 256 + 32 * w);
    end
    for (int g = 0; g < 8; g++) begin
      group_kind[g] = 1;
      group_shift_long[g] = 2 * g - 7;
      group_shift_short[g] = g - 3;
    end
    knob_black_level = 32;
    wait_stimulus();

    // random stalls
    stall_percent = 20;
    stall_burst_max = 12;
    push_frame(16, 12, 12);
    push_frame(16, 12, 12);
    wait_idle();
    stall_percent = 0;

    // long stall during readout keeps tready low
    push_frame(16, 12, 12);
    wait_stimulus();
    wait_cycles(40);
    ready_hold = 1;
    wait_cycles(900);
    ready_hold = 0;
    wait_idle();

    // window 7 held while new settings and a start of frame arrive
    push_frame(16, 12, 12);
    wait_stimulus();
    while (!(expected_frames.size() == 1 && record_index == 7)) begin
      @(posedge clk);
    end
    ready_hold = 1;
    while (s_axis_tready !== 1'b1) begin
      @(posedge clk);
    end
    set_frame_settings(0, 4095, 9, 9, 200, 5, 0, 100, 8'h5a);
    for (int w = 0; w < WINDOWS; w++) begin
      set_window(w, 0, 0, 0, 4, -256 - w);
    end
    push_frame(8, 4, 4);
    wait_stimulus();
    wait_cycles(300);
    ready_hold = 0;
    wait_idle();

    // one ready pulse every few cycles, so the record buffer fills again at many points of an estimate
    for (int period = 2; period < 60; period += 5) begin
      ready_period = period;
      push_frame(8, 4, 4);
      wait_stimulus();
      while (expected_frames.size() > 0) begin
        @(posedge clk);
      end
    end
    ready_period = 0;
    wait_idle();

    // short stalls on back-to-back frames
    stall_percent = 50;
    stall_burst_max = 3;
    push_frame(16, 6, 6);
    push_frame(8, 3, 3);
    wait_idle();
    stall_percent = 0;

    // The record buffer fills only when a record arrives behind one still waiting, so the stall
    // starts at the same step of readout and estimate for each record. The sweep therefore holds
    // every record through the arrival of the next, and puts tready low at every offset of the frame.
    // Each window has data in all 64 bins, and the minimum lies at shifts of 11 and 12 bins, whose
    // lanes read the right values of the bins in flight at the stall. A read lost or repeated there
    // moves the fit. Left and right gains are equal, so that the minimum is zero and one wrong bin
    // raises it whatever the random draw gave the earlier frames.
    set_all_gains(16384, 16384);
    set_frame_settings(32, 2000, 3, 2, 20, 1, 3, 0, 8'hff);
    for (int w = 0; w < WINDOWS; w++) begin
      set_window(w, 2 * (w % 4), 1, 0, 4, 256 + 32 * w);
    end
    group_lines = 4;
    group_shift_long[0] = 12;
    group_shift_short[0] = 11;
    wait_stimulus();
    sweep_on = 1;

    // reference frame with tready high gives the span
    sweep_start = LATENCY_LIMIT + 1;
    sweep_low = 1;
    sweep_high = 1;
    sweep_frame();

    // one low run of 72 to 144 cycles, starting every 32 cycles
    for (int start = 1; start <= sweep_span; start += 32) begin
      sweep_start = start;
      sweep_low = 72 + 24 * ((start / 32) % 4);
      sweep_high = 100000;
      sweep_frame();
    end

    // repeated low and high runs
    foreach (SWEEP_PLANS[i]) begin
      sweep_start = SWEEP_PLANS[i][0];
      sweep_low = SWEEP_PLANS[i][1];
      sweep_high = SWEEP_PLANS[i][2];
      sweep_frame();
    end
    sweep_on = 0;
    wait_idle();
  endtask

  task automatic sweep_frame();
    push_frame(32, 4, 4);
    wait_stimulus();
    while (expected_frames.size() > 0) begin
      @(posedge clk);
    end
  endtask

  task automatic test_config();
    set_all_gains(16384, 16384);
    set_pattern_profile();
    set_frame_settings(16, 2500, 4, 2, 16, 1, 2, 0, 8'hff);
    for (int w = 0; w < WINDOWS; w++) begin
      set_window(w, 3 * w, 1, w % 3, 10, 256 + w);
    end
    for (int g = 0; g < 8; g++) begin
      group_kind[g] = 1;
      group_shift_long[g] = 5 - 2 * g;
      group_shift_short[g] = 5 - 2 * g;
    end
    knob_black_level = 16;
    wait_stimulus();

    // configuration beats inside a frame are dropped, also a stray start of frame
    config_inside_at = 37;
    stray_start_at = 50;
    push_frame(16, 10, 10);
    config_inside_at = -1;
    stray_start_at = -1;

    // start of frame offered in the cycle after end of frame
    push_frame(16, 10, 10);
    push_frame(16, 10, 10);
    wait_idle();

    // gain table rewritten right before a start of frame
    push_frame(16, 10, 10);
    set_random_gains(1000, 60000);
    push_frame(16, 10, 10);
    wait_idle();

    // configuration beat offered in the cycle after end of frame, then unused addresses and upper bits
    push_frame(16, 10, 10);
    set_frame_settings(5, 1500, 1, 3, 40, 3, 1, 10, 8'hf7);
    for (int w = 0; w < WINDOWS; w++) begin
      push_config(16'h0013 + 4 * w, $urandom);
    end
    for (int a = 8; a < 16; a++) begin
      push_config(a, $urandom);
    end
    push_config(16'h0030, $urandom);
    push_config(16'h0110, $urandom);
    push_config(16'h0120, $urandom);
    push_config(16'h01ff, $urandom);
    push_config(16'h1100, $urandom);
    push_config(16'h1200, $urandom);
    push_config(16'h0300, $urandom);
    push_config(16'h2007, $urandom);

    // stray pixel beats outside a frame are dropped
    push_beat('1, 4'b0000, 1'b1);
    push_beat('1, 4'b0010, 1'b0);
    push_beat('1, 4'b0110, 1'b1);
    push_frame(16, 10, 10);
    wait_idle();

    // pattern rewritten between frames, start of frame right after the last write
    set_window(3, 0, 0, 0, 10, 300);
    set_pattern_random(0);
    for (int g = 0; g < 8; g++) begin
      group_kind[g] = 0;
    end
    push_frame(16, 10, 10);
    push_frame(12, 6, 7);
    wait_idle();

    // alternate bits of the black level, threshold, grid and ratio, with bright pixels and pixels at the threshold
    set_random_gains(8192, 40000);
    for (int g = 0; g < 8; g++) begin
      group_kind[g] = 5;
    end
    for (int i = 0; i < 2; i++) begin
      near_value = i ? 12'haaa : 12'h555;
      set_frame_settings(i ? 12'h555 : 12'haaa, near_value, i ? 5 : 8, i ? 5 : 10, i ? 12'h5a5 : 12'ha5a,
                         i ? 7 : 8, i, 0, 8'hff);
      for (int w = 0; w < WINDOWS; w++) begin
        set_window(w, $urandom_range(40), 1, 0, 16, int'($urandom_range(2000)) - 1000);
      end
      push_frame(32, 16, 16);
    end
    wait_idle();
  endtask

  task automatic test_overlap();
    set_random_gains(12000, 20000);
    set_pattern_profile();
    set_frame_settings(8, 2200, 3, 2, 24, 1, 5, 0, 8'hff);
    for (int w = 0; w < WINDOWS; w++) begin
      set_window(w, 0, 1, 0, 16, 256);
    end
    for (int g = 0; g < 8; g++) begin
      group_kind[g] = 1;
      group_shift_long[g] = 3 - g;
      group_shift_short[g] = 3 - g;
    end
    knob_black_level = 8;
    wait_stimulus();
    push_frame(32, 16, 16);
    wait_idle();

    for (int w = 0; w < WINDOWS; w++) begin
      set_window(w, 2 * w, w % 4, w, 8 + w, 128 * w - 300);
    end
    wait_stimulus();
    push_frame(32, 16, 16);
    wait_idle();

    // lines of 8192 pixels, with samples before every window's first column and past its last bin
    set_pattern_random(0);
    set_frame_settings(8, 2200, 9, 9, 24, 1, 5, 0, 8'hff);
    for (int g = 0; g < 8; g++) begin
      group_kind[g] = 0;
    end
    for (int i = 0; i < 2; i++) begin
      int first_column [WINDOWS];
      first_column = i ? '{2730, 5461, 3855, 4336, 1365, 6826, 7, 8000} : '{5461, 2730, 4095, 4096, 1, 6000, 3333, 64};
      for (int w = 0; w < WINDOWS; w++) begin
        set_window(w, first_column[w], (first_column[w] > 6000) ? 0 : (w + i) % 6, 0, 2, 256);
      end
      wait_stimulus();
      push_frame(2048, 2, 2);
    end
    wait_idle();
  endtask

  task automatic check_phase(int w, int shift);
    pdaf_frame_result result;
    if (expected_frames.size() == 0) begin
      fail("no frame to check the phase of");
    end
    result = expected_frames[expected_frames.size() - 1].result;
    if (result.minimum_lane[w] != shift + LANES / 2 || result.phase[w] < 64 * shift - 32 || result.phase[w] > 64 * shift + 32) begin
      fail($sformatf("model: window %0d phase %0d for shift %0d", w, result.phase[w], shift));
    end
  endtask

  task automatic check_lane(int w, int lane);
    pdaf_frame_result result;
    result = expected_frames[expected_frames.size() - 1].result;
    if (result.minimum_lane[w] != lane) begin
      fail($sformatf("model: window %0d minimum at lane %0d, meant for lane %0d", w, result.minimum_lane[w], lane));
    end
  endtask

  // a directed case of the search-edge rule: the model's record of window w in the last frame has the flat flag
  // (bit 5) and the search-edge flag (bit 4) that the case wants, and the record that the design sends is held
  // to the same two bits together
  task automatic expect_flags(int w, bit flat_curve, bit search_edge, int lane);
    frame_entry entry;
    logic [63:0] expected;
    if (expected_frames.size() == 0) begin
      fail("no frame to check the flags of");
    end
    entry = expected_frames[expected_frames.size() - 1];
    expected = entry.result.record[w];
    if (lane >= 0 && entry.result.minimum_lane[w] != lane) begin
      fail($sformatf("model: window %0d minimum at lane %0d, the case wants lane %0d", w, entry.result.minimum_lane[w], lane));
    end
    if (expected[5:4] !== {flat_curve, search_edge}) begin
      fail($sformatf("model: window %0d flat and search-edge flags %b, the case wants %b", w, expected[5:4],
                     {flat_curve, search_edge}));
    end
    entry.flags_case[w] = 1;
    entry.flags_expected[w] = {flat_curve, search_edge};
  endtask

  // every lane of both arrays holds the minimum of one window, and the walk keeps the curve small
  // so that a changed lane sum at or beside the minimum moves the fit or the confidence
  task automatic sweep_lanes(bit high_values);
    for (int exposure = 0; exposure < 2; exposure++) begin
      for (int frame = 0; frame < LANES / WINDOWS; frame++) begin
        int lines;
        lines = (exposure == 1 || high_values) ? 8 : 4;
        set_frame_settings(0, (exposure == 1) ? 4000 : 4095, 9, 9, (high_values ? 67 : 16), 0, 0, 0, 8'hff);
        for (int w = 0; w < WINDOWS; w++) begin
          set_window(w, 0, 1, lines * w, lines * (w + 1), int'(mix(w, frame)) % 1200 - 600);
        end
        group_lines = lines;
        walk_lines = (exposure == 0 && high_values) ? 8 : 4;
        walk_step_low = high_values ? 3 : 1;
        walk_step_high = high_values ? 8 : 4;
        walk_seed = 100 * frame + 10 * exposure + high_values;
        for (int g = 0; g < WINDOWS; g++) begin
          int shift;
          shift = WINDOWS / 2 * g + frame - LANES / 2;
          group_kind[g] = (exposure == 0) ? 4 : 3;
          group_kind_short[g] = 4;
          group_shift_long[g] = shift;
          group_shift_short[g] = shift;
          walk_base[g] = (high_values ? 1000 : 300) + int'(mix(g, walk_seed) % (high_values ? 2700 : 3400));
          walk_offset[g] = high_values ? (g + frame) % 2 : 0;
        end
        push_frame(32, 8 * lines, (exposure == 1) ? 8 * lines : 0);
        wait_stimulus();
        wait_cycles(2);
        for (int w = 0; w < WINDOWS; w++) begin
          check_lane(w, WINDOWS / 2 * w + frame);
        end
      end
    end
    for (int g = 0; g < WINDOWS; g++) begin
      group_kind_short[g] = -1;
    end
  endtask

  task automatic test_shifts();
    set_all_gains(16384, 16384);
    set_pattern_profile();
    set_frame_settings(20, 4095, 9, 9, 32, 0, 0, 0, 8'hff);
    for (int w = 0; w < WINDOWS; w++) begin
      set_window(w, 0, 1, 8 * (w % 4), 8 * (w % 4) + 8, (w < 4) ? 256 : 512 + 16 * w);
    end
    knob_black_level = 20;
    group_lines = 8;
    group_kind[0] = 1;
    group_kind[1] = 1;
    group_kind[2] = 1;
    group_kind[3] = 1;
    group_shift_long[0] = -16;
    group_shift_long[1] = 0;
    group_shift_long[2] = 15;
    group_shift_long[3] = -5;
    for (int g = 0; g < 4; g++) begin
      group_shift_short[g] = group_shift_long[g];
    end
    wait_stimulus();
    push_frame(32, 32, 32);
    wait_stimulus();
    wait_cycles(2);
    check_phase(0, -16);
    check_phase(1, 0);
    check_phase(2, 15);
    check_phase(3, -5);
    // curves that are not flat: the minimum at lane 0 and at lane LANES - 1 sets the search-edge flag, an
    // interior one does not
    expect_flags(0, 0, 1, 0);
    expect_flags(1, 0, 0, LANES / 2);
    expect_flags(2, 0, 1, LANES - 1);
    wait_idle();

    // short curves win through the saturation weight, long ones without it
    set_frame_settings(20, 100, 9, 9, 16, 0, 0, 0, 8'hff);
    group_shift_long[0] = 9;
    group_shift_short[0] = -16;
    group_shift_long[1] = -16;
    group_shift_short[1] = 15;
    group_shift_long[2] = 15;
    group_shift_short[2] = 0;
    group_shift_long[3] = 0;
    group_shift_short[3] = -11;
    for (int w = 0; w < WINDOWS; w++) begin
      set_window(w, 0, 1, 8 * (w % 4), 8 * (w % 4) + 8, 256);
    end
    wait_stimulus();
    push_frame(32, 32, 32);
    wait_stimulus();
    wait_cycles(2);
    check_phase(0, -16);
    check_phase(1, 15);
    check_phase(2, 0);
    check_phase(3, -11);
    wait_idle();
    set_frame_settings(20, 4095, 9, 9, 16, 0, 3, 0, 8'hff);
    wait_stimulus();
    push_frame(32, 32, 32);
    wait_stimulus();
    wait_cycles(2);
    check_phase(0, 9);
    check_phase(1, -16);
    check_phase(2, 15);
    check_phase(3, 0);
    wait_idle();

    // every lane, first with unit gains, then with high values and offset right profiles
    knob_black_level = 0;
    sweep_lanes(0);
    wait_idle();
    set_all_gains(61000, 61000);
    sweep_lanes(1);
    wait_idle();
  endtask

  task automatic test_empty_flat();
    set_all_gains(16384, 16384);
    set_pattern_profile();
    set_frame_settings(0, 777, 9, 9, 16, 1, 0, 0, 8'b1011_1101);
    set_window(0, 0, 1, 0, 0, 256);
    set_window(1, 0, 1, 0, 16, 256);
    set_window(2, 0, 1, 8, 16, 256);
    set_window(3, 0, 1, 0, 8, 16'h7fff);
    set_window(4, 0, 1, 0, 8, 16'h8000);
    set_window(5, 4000, 1, 0, 16, 256);
    set_window(6, 0, 1, 0, 16, 256);
    set_window(7, 0, 1, 16, 100, 256);
    group_kind[0] = 1;
    group_shift_long[0] = 12;
    group_shift_short[0] = -13;
    group_kind[1] = 2;
    group_constant[1] = 777;
    wait_stimulus();
    push_frame(32, 16, 16);
    wait_stimulus();
    wait_cycles(2);
    // an empty window and a window with samples whose curve is flat, both with the least value at lane 0, set
    // the flat flag and not the search-edge flag; a curve that is not flat, with an interior minimum, sets
    // neither
    expect_flags(0, 1, 0, 0);
    expect_flags(2, 1, 0, 0);
    expect_flags(3, 0, 0, -1);
    wait_idle();

    // every curve under the flat threshold, and all windows disabled
    set_frame_settings(0, 4095, 9, 9, 16, 1, 24'hffffff, 0, 8'hff);
    wait_stimulus();
    push_frame(32, 16, 16);
    set_frame_settings(0, 4095, 9, 9, 16, 1, 0, 200000, 8'hff);
    push_frame(16, 16, 16);
    set_frame_settings(0, 4095, 9, 9, 16, 1, 0, 0, 8'h00);
    push_frame(16, 16, 16);
    wait_idle();

    // short curves with contrast above 2^18, then the flat threshold at a contrast and one below it
    set_all_gains(65535, 65535);
    group_lines = 8;
    walk_lines = 4;
    walk_seed = 500;
    for (int g = 0; g < WINDOWS; g++) begin
      group_kind[g] = 3;
      group_kind_short[g] = 6;
      group_shift_short[g] = 3 * g - 11;
      walk_base[g] = 4095 >> (g % 4);
      walk_offset[g] = (g % 2) * 150;
    end
    for (int w = 0; w < WINDOWS; w++) begin
      set_window(w, 0, 1, 8 * w, 8 * w + 8, 300 - 77 * w);
    end
    set_frame_settings(0, 4000, 9, 9, 64, 0, 0, 0, 8'hff);
    push_frame(32, 64, 64);
    wait_stimulus();
    wait_cycles(2);
    begin
      pdaf_frame_result result;
      longint pick [2];
      longint large_contrast;
      result = expected_frames[expected_frames.size() - 1].result;
      pick[0] = result.contrast[0];
      pick[1] = result.contrast[0];
      large_contrast = 0;
      for (int w = 0; w < WINDOWS; w++) begin
        if (result.contrast[w] > pick[0]) begin
          pick[0] = result.contrast[w];
        end
        if (result.contrast[w] < pick[1]) begin
          pick[1] = result.contrast[w];
        end
        if (result.contrast[w][18]) begin
          large_contrast++;
        end
      end
      if (large_contrast < 2) begin
        fail($sformatf("model: only %0d curves with contrast bit 18 set", large_contrast));
      end
      for (int i = 0; i < 2; i++) begin
        set_frame_settings(0, 4000, 9, 9, 64, 0, 0, pick[i], 8'hff);
        push_frame(32, 64, 64);
        set_frame_settings(0, 4000, 9, 9, 64, 0, 0, pick[i] - 1, 8'hff);
        push_frame(32, 64, 64);
      end
    end
    wait_idle();
    for (int g = 0; g < WINDOWS; g++) begin
      group_kind_short[g] = -1;
    end
  endtask

  task automatic reset_config();
    set_random_gains(10000, 30000);
    set_pattern_random(0);
    set_frame_settings(30, 3000, 2, 2, 24, 2, 4, 0, 8'hff);
    for (int w = 0; w < WINDOWS; w++) begin
      set_window(w, 4 * w, w % 3, 0, 8 + w, 200 + w);
    end
  endtask

  task automatic test_reset_frame();
    reset_config();
    wait_stimulus();
    push_frame(16, 8, 8);
    wait_idle();

    // reset in mid-frame with beats offered through it, configuration offered right after it
    push_frame(16, 8, 8);
    wait_cycles(100);
    apply_reset(3);
    flush_stimulus();
    reset_config();
    wait_stimulus();
    push_frame(16, 8, 8);
    wait_idle();

    // the rest of a frame is offered after reset and dropped, being outside a frame
    push_frame(16, 8, 8);
    wait_cycles(60);
    apply_reset(1);
    wait_stimulus();
    reset_config();
    wait_stimulus();
    push_frame(16, 8, 8);
    wait_idle();

    // reset right at a start of frame, a start of frame offered right after it
    push_frame(16, 8, 8);
    while (!model.frame_open) begin
      @(posedge clk);
    end
    apply_reset(2);
    flush_stimulus();
    push_frame(16, 4, 4);
    wait_idle();
    reset_config();
    wait_stimulus();
    push_frame(16, 8, 8);
    wait_idle();
  endtask

  task automatic test_reset_readout();
    reset_config();
    wait_stimulus();
    push_frame(16, 8, 8);
    wait_idle();

    // reset during readout, beats offered in the first cycles of reset and after it
    push_frame(16, 8, 8);
    wait_stimulus();
    wait_cycles(250);
    set_frame_settings(0, 4095, 9, 9, 16, 1, 0, 0, 8'hff);
    apply_reset(2);
    flush_stimulus();
    reset_config();
    wait_stimulus();
    push_frame(16, 8, 8);
    wait_idle();

    // reset during estimation of window 7 with its record in flight
    push_frame(16, 8, 8);
    wait_stimulus();
    while (!(expected_frames.size() == 1 && record_index == 7)) begin
      @(posedge clk);
    end
    wait_cycles(20);
    apply_reset(4);
    reset_config();
    wait_stimulus();
    push_frame(16, 8, 8);
    wait_idle();

    // reset during an output stall, with the record buffer full and readout held
    push_frame(16, 8, 8);
    wait_stimulus();
    ready_hold = 1;
    wait_cycles(400);
    apply_reset(2);
    wait_cycles(5);
    ready_hold = 0;
    reset_config();
    wait_stimulus();
    push_frame(16, 8, 8);
    push_frame(16, 8, 8);
    wait_idle();

    // reset during a stall at the last record, then a stall at once
    push_frame(16, 8, 8);
    wait_stimulus();
    while (!(expected_frames.size() == 1 && record_index == 6)) begin
      @(posedge clk);
    end
    ready_hold = 1;
    wait_cycles(100);
    apply_reset(1);
    reset_config();
    wait_stimulus();
    push_frame(16, 8, 8);
    wait_stimulus();
    wait_cycles(100);
    ready_hold = 0;
    wait_idle();

    // resets shorter than the reset tree while records are held or leave the estimator
    for (int edges = 1; edges <= 3; edges++) begin
      reset_held_records(edges);
    end
    reset_record_sweep();
  endtask

  // A one-beat frame with every window enabled and tready low from its beat on, so that window 0's record
  // is held at the port and window 1's fills the record buffer. 300 cycles later a reset of the given length
  // with tready high from its first edge, which delivers window 0's record.
  task automatic reset_held_records(int edges);
    longint first_edge;
    int checked;
    reset_at(cycle + 2, 4);
    push_config(16'h0007, 32'h0000_00ff);
    push_beat('0, 4'b0011, 1'b1);
    ready_hold = 1;
    wait_stimulus();
    while (m_axis_tvalid !== 1'b1) begin
      @(posedge clk);
    end
    @(posedge clk);
    first_edge = record_shown_cycle + 300;
    checked = records_checked;
    ready_edge = first_edge;
    reset_at(first_edge, edges);
    if (records_checked != checked + 1) begin
      fail("window 0's record not delivered at the first edge of reset");
    end
    push_config(16'h0007, 32'h0000_00ff);
    push_beat('0, 4'b0011, 1'b1);
    wait_idle();
  endtask

  function automatic void record_sweep_settings();
    set_pattern_profile();
    set_frame_settings(32, 2000, 3, 2, 20, 1, 3, 0, 8'hff);
    for (int w = 0; w < WINDOWS; w++) begin
      set_window(w, 2 * w, 1, 0, 8, 256 + 32 * w);
    end
  endfunction

  // With tready high, resets of one to three edges whose first edge is one of the four edges before a
  // record is shown, when it leaves the estimator, or the edge at which it is shown and delivered. The
  // record times come from a reference frame, and every frame after a reset must repeat them.
  task automatic reset_record_sweep();
    frame_entry reference;
    knob_black_level = 32;
    for (int g = 0; g < 8; g++) begin
      group_kind[g] = 1;
      group_shift_long[g] = 2 * g - 7;
      group_shift_short[g] = g - 3;
    end
    record_sweep_settings();
    wait_stimulus();
    push_frame(8, 4, 4);
    wait_frame_end(reference);
    wait_idle();
    for (int w = 0; w < WINDOWS; w++) begin
      for (int lead = 4; lead >= 0; lead--) begin
        for (int edges = 1; edges <= 3; edges++) begin
          frame_entry entry;
          int checked;
          push_frame(8, 4, 4);
          wait_frame_end(entry);
          checked = records_checked;
          reset_at(entry.end_cycle + reference.shown_cycle[w] - reference.end_cycle - lead, edges);
          if (records_checked - checked != w + (lead == 0)) begin
            fail($sformatf("%0d records before a reset %0d edges ahead of window %0d's", records_checked - checked,
                           lead, w));
          end
          record_sweep_settings();
          wait_stimulus();
          push_frame(8, 4, 4);
          wait_frame_end(entry);
          wait_idle();
          for (int v = 0; v < WINDOWS; v++) begin
            if (entry.shown_cycle[v] - entry.end_cycle != reference.shown_cycle[v] - reference.end_cycle) begin
              fail($sformatf("window %0d's record shown %0d cycles after end of frame, the reference %0d", v,
                             entry.shown_cycle[v] - entry.end_cycle, reference.shown_cycle[v] - reference.end_cycle));
            end
          end
        end
      end
    end
  endtask

  function automatic void random_settings();
    int grid_x;
    int grid_y;
    grid_x = $urandom_range(6);
    grid_y = $urandom_range(4);
    set_frame_settings($urandom_range(200), $urandom_range(4095, 1500), grid_x, grid_y,
                       $urandom_range(255, 1), $urandom_range(6), $urandom_range(6),
                       ($urandom_range(3) == 0) ? $urandom_range(2000) : 0, $urandom_range(255));
    for (int w = 0; w < WINDOWS; w++) begin
      int y_start;
      y_start = $urandom_range(6);
      set_window(w, $urandom_range(60), $urandom_range(3), y_start, y_start + $urandom_range(16),
                 int'($urandom_range(2000)) - 1000);
    end
  endfunction

  task automatic test_random();
    int frames;
    set_random_gains(0, 65535);
    set_pattern_random(1);
    random_settings();
    wait_stimulus();
    frames = 30;
    for (int f = 0; f < frames; f++) begin
      int beats;
      int long_lines;
      int short_lines;
      beats = $urandom_range(24, 4);
      long_lines = $urandom_range(14, 1);
      short_lines = $urandom_range(14, 0);
      short_lead = $urandom_range(3);
      gap_mode = $urandom_range(1);
      gap_percent = $urandom_range(40);
      gap_max = $urandom_range(14, 1);
      stall_percent = ($urandom_range(2) == 0) ? 0 : $urandom_range(30);
      stall_burst_max = $urandom_range(20, 1);
      config_inside_at = ($urandom_range(3) == 0) ? $urandom_range(beats * long_lines) : -1;
      for (int g = 0; g < 8; g++) begin
        group_kind[g] = $urandom_range(3);
        group_shift_long[g] = int'($urandom_range(31)) - 16;
        group_shift_short[g] = ($urandom_range(1) == 0) ? group_shift_long[g] : int'($urandom_range(31)) - 16;
        group_constant[g] = $urandom_range(4095);
      end
      knob_black_level = $urandom_range(100);
      profile_bin_shift = $urandom_range(2);
      group_lines = $urandom_range(8, 2);
      push_frame(beats, long_lines, short_lines);
      case ($urandom_range(5))
        0: begin
          random_settings();
        end
        1: begin
          set_random_gains(0, 65535);
          random_settings();
        end
        2: begin
          set_pattern_random($urandom_range(1));
          wait_stimulus();
        end
        3: begin
          wait_idle();
        end
        4: begin
          push_idle($urandom_range(700));
        end
        default: begin
        end
      endcase
      if (seed % 2 == 0 && f == frames / 2) begin
        wait_stimulus();
        wait_cycles($urandom_range(700));
        apply_reset($urandom_range(3, 1));
        flush_stimulus();
        set_random_gains(0, 65535);
        set_pattern_random(1);
        random_settings();
        wait_stimulus();
      end
    end
    stall_percent = 0;
    wait_idle();
  endtask

  // run
  initial begin : run
    cycle = 0;
    failures = 0;
    last_progress = 0;
    presenting = 0;
    flush_request = 0;
    ready_hold = 0;
    stall_percent = 0;
    stall_burst_max = 1;
    stall_left = 0;
    ready_period = 0;
    ready_ever_low = 0;
    reset_edge = -1;
    reset_length = 0;
    ready_edge = -1;
    sweep_on = 0;
    sweep_end_cycle = -1;
    sweep_span = 0;
    record_shown_cycle = 0;
    seen_reset = 0;
    previous_reset = 0;
    previous_end_taken = 0;
    previous_tready = 0;
    previous_m_valid = 0;
    previous_m_ready = 0;
    release_pending = 0;
    cycles_since_release = 0;
    frame_valid_cycles = 0;
    frame_pixels = 0;
    lost_samples = 0;
    max_latency = 0;
    latency_samples = 0;
    frames_checked = 0;
    records_checked = 0;
    probe_frames_checked = 0;
    window_map_done = 0;
    record_index = 0;
    default_knobs();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    // the short-reset sweep of reset_readout alone takes about 170,000 cycles
    max_cycles = (test_name == "reset_readout") ? 400000 : 200000;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    verbose = $test$plusargs("verbose");
    keep_going = $test$plusargs("keep_going");
    trace_from = 0;
    trace_to = -1;
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    model = new(LANES);

    scan_en = 1'b0;
    scan_in = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    rst_n = 1'b0;
    drive_reset_n = 1'b0;
    drive_valid = 1'b0;
    drive_data = '0;
    drive_user = '0;
    drive_last = 1'b0;
    drive_ready = 1'b1;
    // reset_frame starts from power-up with a reset of one edge, the shortest that is legal
    repeat ((test_name == "reset_frame") ? 1 : 4) @(posedge clk);
    drive_reset_n = 1'b1;

    case (test_name)
      "workload": test_workload();
      "one_bin": test_one_bin();
      "gaps": test_gaps();
      "stalls": test_stalls();
      "config": test_config();
      "overlap": test_overlap();
      "shifts": test_shifts();
      "empty_flat": test_empty_flat();
      "reset_frame": test_reset_frame();
      "reset_readout": test_reset_readout();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle();
    wait_cycles(50);

    if (model.unknown_gain_uses != 0) begin
      fail($sformatf("%0d samples used gain cells never written", model.unknown_gain_uses));
    end
    if (m_axis_tvalid !== 1'b0) begin
      fail("record left over at the end of the run");
    end
    if (frames_checked == 0) begin
      fail("no frame was checked");
    end
    $display("frames %0d, records %0d, bin RAM checks %0d, cycles %0d", frames_checked, records_checked,
             probe_frames_checked, cycle);
    if (test_name == "workload" || test_name == "one_bin") begin
      $display("FIGURE pixels_per_cycle %0.3f", real'(frame_pixels) / real'(frame_valid_cycles));
    end
    $display("FIGURE lost_samples %0d", lost_samples);
    if (sweep_span > 0) begin
      int covered;
      int onsets;
      covered = 0;
      onsets = 0;
      for (int k = 1; k <= sweep_span; k++) begin
        covered += sweep_low_at[k];
      end
      for (int k = 1; k < WINDOWS; k++) begin
        onsets += sweep_onset[k];
      end
      $display("FIGURE stall_offsets_covered %0d", covered);
      $display("FIGURE stall_offsets %0d", sweep_span);
      $display("FIGURE stall_onsets_covered %0d", onsets);
      $display("FIGURE stall_onsets %0d", WINDOWS - 1);
      if (covered != sweep_span || onsets != WINDOWS - 1) begin
        fail($sformatf("stall sweep: tready low at %0d of %0d offsets, the buffer full at %0d of %0d records",
                       covered, sweep_span, onsets, WINDOWS - 1));
      end
    end
    if (!ready_ever_low && latency_samples > 0) begin
      $display("FIGURE latency_cycles %0d", max_latency);
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
