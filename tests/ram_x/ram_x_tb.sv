// The kit leaves a RAM's read data undefined after any cycle without a read. The project's RAM models keep
// it while their clock is gated, so a design that used a stale word would pass the bench. Bound to the RAM
// wrappers, these modules drive the read data unknown from every clock edge that ends a cycle without a read
// on that port, until the next read, so that the bench sees only what the kit promises. The data goes unknown
// 1 ps after the edge, once the registers have taken what the edge gives them.
package pdaf_ram_x;
  longint forced_edges = 0;
  longint read_edges = 0;
endpackage

module pdaf_ram_x_bin (
  input logic clk,
  input logic read_enable
);

  always @(posedge clk) begin
    if (read_enable === 1'b1) begin
      release u_macro.rdata_out;
      pdaf_ram_x::read_edges++;
    end else begin
      #1ps force u_macro.rdata_out = 'x;
      pdaf_ram_x::forced_edges++;
    end
  end

endmodule

module pdaf_ram_x_gain (
  input logic clk,
  input logic read,
  input logic write
);

  always @(posedge clk) begin
    if (read === 1'b1 && write === 1'b0) begin
      release u_ram.rd_out;
      pdaf_ram_x::read_edges++;
    end else begin
      #1ps force u_ram.rd_out = 'x;
      pdaf_ram_x::forced_edges++;
    end
  end

endmodule

bind pdaf_bin_ram pdaf_ram_x_bin u_ram_x (.clk(clk), .read_enable(read_enable));
bind pdaf_gain_ram pdaf_ram_x_gain u_ram_x (.clk(clk), .read(read), .write(write));

module ram_x_tb;

  lamoille_pdaf_tb bench ();

  final begin
    $display("FIGURE ram_x_read_edges %0d", pdaf_ram_x::read_edges);
    $display("FIGURE ram_x_forced_edges %0d", pdaf_ram_x::forced_edges);
  end

endmodule
