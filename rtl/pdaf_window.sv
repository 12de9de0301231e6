module pdaf_window
  import pdaf_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  sample_take,
  input  sample_t               sample,
  input  logic                  window_enable,
  input  logic [COORD_BITS-1:0] x_start,
  input  logic [2:0]            bin_shift,
  input  logic [COORD_BITS-1:0] y_start,
  input  logic [COORD_BITS-1:0] y_end,
  input  logic                  readout_read,
  input  logic                  readout_clear,
  input  logic [6:0]            readout_address,
  input  logic                  count_clear,
  output logic [63:0]           bin_data,
  output logic [COUNT_BITS-1:0] sample_count
);

  // window match and bin index, from the active settings, which hold still through a frame. a sample
  // right of the start lies inside when its offset has no bit above the 64 bins.
  logic [COORD_BITS-1:0] x_offset;
  logic [COORD_BITS-1:0] bin_index;
  logic [5:0]            bin_wide;
  logic                  match;

  assign x_offset = sample.x - x_start;
  assign bin_index = x_offset >> bin_shift;
  assign bin_wide = bin_index[5:0];
  assign match = sample_take && window_enable
              && sample.x >= x_start && bin_index[COORD_BITS-1:6] == '0
              && sample.y >= y_start && sample.y < y_end;

  // read stage
  logic                   update_valid;
  logic [6:0]             update_address;
  logic [SAMPLE_BITS-1:0] update_value;
  logic                   update_right;
  logic                   update_saturated;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= match;
    end
  end

  always_ff @(posedge clk) begin
    update_address <= {sample.short_exposure, bin_wide};
    update_value <= sample.value;
    update_right <= sample.right;
    update_saturated <= sample.saturated;
  end

  // samples of both exposures
  always_ff @(posedge clk) begin
    if (!reset_n || count_clear) begin
      sample_count <= '0;
    end else if (update_valid && sample_count != COUNT_MAX) begin
      sample_count <= sample_count + 1'b1;
    end
  end

  // write stage, with the forward decided one cycle ahead
  logic                   write_valid;
  logic                   write_enable;
  logic [6:0]             write_address;
  logic                   select_read;
  logic                   select_forward;
  logic [SAMPLE_BITS-1:0] add_left;
  logic [SAMPLE_BITS-1:0] add_right;
  logic                   add_count;
  logic                   forward;
  logic                   write_skipped;
  logic                   ram_write;

  assign forward = write_valid && update_address == write_address;

  // a sum that the next update takes from the forward is written by that update instead
  assign write_skipped = update_valid && forward && !readout_clear;
  assign ram_write = write_enable && !write_skipped;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_enable <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      write_enable <= update_valid || readout_clear;
      write_valid <= update_valid && !readout_clear;
    end
  end

  // a clear writes zero: both selects and all addends low
  always_ff @(posedge clk) begin
    if (readout_clear) begin
      write_address <= readout_address;
      select_read <= 1'b0;
      select_forward <= 1'b0;
      add_left <= '0;
      add_right <= '0;
      add_count <= 1'b0;
    end else begin
      write_address <= update_address;
      select_read <= !forward;
      select_forward <= forward;
      add_left <= update_right ? '0 : update_value;
      add_right <= update_right ? update_value : '0;
      add_count <= update_saturated;
    end
  end

  // bin memory
  logic [63:0] read_data;
  logic [63:0] write_data;
  logic        read_enable;
  logic [6:0]  read_address;

  // an update whose sum takes the forwarded word has no use for the read
  assign read_enable = update_valid && !forward || readout_read;
  assign read_address = readout_read ? readout_address : update_address;
  assign bin_data = read_data;

  pdaf_bin_ram u_bin_ram (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (ram_write),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // accumulate loop
  // each sum adds the sample to its low 14 bits and picks the upper bits or their increment by
  // that carry. A carry out of the top bit forces all ones, so saturation costs one gate.
  localparam int HIGH_BITS = SUM_BITS - SAMPLE_BITS;

  logic [63:0]             written_word;
  logic [63:0]             stored_word;
  logic [SAMPLE_BITS:0]    left_low;
  logic [SAMPLE_BITS:0]    right_low;
  logic [HIGH_BITS-1:0]    left_high;
  logic [HIGH_BITS-1:0]    right_high;
  logic [HIGH_BITS-1:0]    left_high_next;
  logic [HIGH_BITS-1:0]    right_high_next;
  logic                    left_full;
  logic                    right_full;
  logic [COUNT_BITS:0]     count_sum;

  assign stored_word = ({64{select_read}} & read_data) | ({64{select_forward}} & written_word);

  assign left_low = {1'b0, stored_word[SAMPLE_BITS-1:0]} + {1'b0, add_left};
  assign left_high = stored_word[SUM_BITS-1:SAMPLE_BITS];
  assign left_high_next = left_high + 1'b1;
  assign left_full = left_low[SAMPLE_BITS] && left_high == '1;
  assign write_data[23:0] = {left_low[SAMPLE_BITS] ? left_high_next : left_high, left_low[SAMPLE_BITS-1:0]}
                          | {SUM_BITS{left_full}};

  assign right_low = {1'b0, stored_word[24+SAMPLE_BITS-1:24]} + {1'b0, add_right};
  assign right_high = stored_word[47:24+SAMPLE_BITS];
  assign right_high_next = right_high + 1'b1;
  assign right_full = right_low[SAMPLE_BITS] && right_high == '1;
  assign write_data[47:24] = {right_low[SAMPLE_BITS] ? right_high_next : right_high, right_low[SAMPLE_BITS-1:0]}
                           | {SUM_BITS{right_full}};

  assign count_sum = {1'b0, stored_word[63:48]} + {{COUNT_BITS{1'b0}}, add_count};
  assign write_data[63:48] = count_sum[COUNT_BITS-1:0] | {COUNT_BITS{count_sum[COUNT_BITS]}};

  // the forward register loads only with a sum
  logic sum_clk;

  pdaf_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    written_word <= write_data;
  end

  // the RAM's read clock runs for reads whose data is used, its write clock for sums and clears
  a_read_gate_work: assert property (@(posedge clk) disable iff (!reset_n) read_enable |-> readout_read || update_valid && !forward)
    else $error("bin RAM read with no use for its data");
  a_read_gate_needed: assert property (@(posedge clk) disable iff (!reset_n) write_valid && select_read |-> $past(read_enable))
    else $error("sum took read data from a cycle without a read");
  a_write_gate_work: assert property (@(posedge clk) disable iff (!reset_n) ram_write |-> write_valid || $past(readout_clear))
    else $error("bin RAM write with no sum and no clear");
  a_write_needed: assert property (@(posedge clk) disable iff (!reset_n) ram_write && write_valid |->
                                   !update_valid || update_address != write_address || readout_clear)
    else $error("bin RAM write of a sum that the next update rewrites");
  a_write_made: assert property (@(posedge clk) disable iff (!reset_n) write_valid &&
                                 !(update_valid && update_address == write_address && !readout_clear) |-> ram_write)
    else $error("sum neither written nor forwarded");
  a_sum_gate_work: assert property (@(posedge clk) disable iff (!reset_n) $past(write_valid) && select_forward |->
                                    written_word == $past(write_data))
    else $error("forward register missed a sum");

endmodule
