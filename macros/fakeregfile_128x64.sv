module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];
  int probe_id;

  initial begin
    probe_id = pdaf_bin_ram_probe::attach($sformatf("%m"));
  end

  // read port: output is undefined after a cycle without a read
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

  // write port with bit mask
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // the word as it stood before each clear, for the testbench's lost-update check
  always_ff @(posedge wclk) begin
    if (wen_in && wmask_in == '1 && wdata_in == '0) begin
      pdaf_bin_ram_probe::cleared_word[probe_id][waddr_in] <= memory[waddr_in];
      pdaf_bin_ram_probe::clear_writes[probe_id] <= pdaf_bin_ram_probe::clear_writes[probe_id] + 1;
    end
  end

endmodule
