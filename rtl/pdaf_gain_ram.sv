module pdaf_gain_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read,
  input  logic [7:0]  read_address,
  input  logic        write,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic access;
  logic ram_clk;

  // reads and writes never meet, because writes come from configuration beats between frames and
  // reads from samples inside a frame. the write wins in the port mux.
  assign access = read | write;

  // the clock runs only in cycles with an access
  pdaf_clock_gate u_ram_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  fakeram7_256x32 u_ram (
    .clk     (ram_clk),
    .ce_in   (access),
    .we_in   (write),
    .addr_in (write ? write_address : read_address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
