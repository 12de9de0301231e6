module pdaf_window
  import pdaf_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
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

  // window match and bin index
  logic [COORD_BITS:0]   x_offset;
  logic [COORD_BITS-1:0] bin_wide;
  logic                  inside_x;
  logic                  inside_y;
  logic                  match;

  assign x_offset = {1'b0, sample.x} - {1'b0, x_start};
  assign bin_wide = x_offset[COORD_BITS-1:0] >> bin_shift;
  assign inside_x = !x_offset[COORD_BITS] && bin_wide[COORD_BITS-1:6] == '0;
  assign inside_y = sample.y >= y_start && sample.y < y_end;
  assign match = sample_take && window_enable && inside_x && inside_y;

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
    update_address <= {sample.short_exposure, bin_wide[5:0]};
    update_value <= sample.value;
    update_right <= sample.right;
    update_saturated <= sample.saturated;
  end

  // samples of both exposures
  always_ff @(posedge clk) begin
    if (!reset_n || count_clear) begin
      sample_count <= '0;
    end else if (match && sample_count != COUNT_MAX) begin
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

  assign forward = write_valid && update_address == write_address;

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

  assign read_enable = update_valid || readout_read;
  assign read_address = readout_read ? readout_address : update_address;
  assign bin_data = read_data;

  pdaf_bin_ram u_bin_ram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // accumulate loop
  // The carry out of each add forces all ones, so saturation adds one gate after the adder.
  logic [63:0]           written_word;
  logic [63:0]           stored_word;
  logic [SUM_BITS:0]     left_sum;
  logic [SUM_BITS:0]     right_sum;
  logic [COUNT_BITS:0]   count_sum;

  assign stored_word = ({64{select_read}} & read_data) | ({64{select_forward}} & written_word);
  assign left_sum = {1'b0, stored_word[23:0]} + {{(SUM_BITS-SAMPLE_BITS+1){1'b0}}, add_left};
  assign right_sum = {1'b0, stored_word[47:24]} + {{(SUM_BITS-SAMPLE_BITS+1){1'b0}}, add_right};
  assign count_sum = {1'b0, stored_word[63:48]} + {{COUNT_BITS{1'b0}}, add_count};
  assign write_data[23:0] = left_sum[SUM_BITS-1:0] | {SUM_BITS{left_sum[SUM_BITS]}};
  assign write_data[47:24] = right_sum[SUM_BITS-1:0] | {SUM_BITS{right_sum[SUM_BITS]}};
  assign write_data[63:48] = count_sum[COUNT_BITS-1:0] | {COUNT_BITS{count_sum[COUNT_BITS]}};

  always_ff @(posedge clk) begin
    written_word <= write_data;
  end

endmodule
