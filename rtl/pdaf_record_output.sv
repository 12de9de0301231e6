module pdaf_record_output
  import pdaf_pkg::*;
#(
  parameter int STALL_COPIES = 5
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    reset_n,
  input  logic                    record_valid,
  input  record_t                 record,
  output logic [STALL_COPIES-1:0] stall,
  output logic                    last_delivered,
  output logic                    m_axis_tvalid,
  input  logic                    m_axis_tready,
  output logic [RECORD_BITS-1:0]  m_axis_tdata,
  output logic                    m_axis_tlast
);

  // the output register loads only while it is empty, so m_axis_tready reaches
  // m_axis_tvalid through one gate and no data register sees it.
  logic                   full;
  logic                   incoming;
  logic                   load_output;
  logic                   load_hold;
  logic [1:0]             released;
  logic                   skid_valid;
  logic                   skid_valid_next;
  logic [RECORD_BITS-1:0] skid_record;

  assign full = stall[0];
  assign incoming = record_valid && !full;
  assign load_output = !m_axis_tvalid && !load_hold && (skid_valid || incoming);

  // the output register takes reset from the pin, three edges before the skid entry and the estimator's
  // record take it from their units' copies, so a reset shorter than that would let out a record in flight.
  // Loads wait from the first edge of reset until the third edge after its last, where every unit copy is
  // low. The wait ends on the pin's last three values as well as the unit copy, since that copy is unknown
  // for the first edges after power-up.
  always_ff @(posedge clk) begin
    released <= {released[0], rst_n};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_hold <= 1'b1;
    end else if (!reset_n && released == 2'b11) begin
      load_hold <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (m_axis_tvalid) begin
      m_axis_tvalid <= !m_axis_tready;
    end else begin
      m_axis_tvalid <= load_output;
    end
  end

  always_ff @(posedge clk) begin
    if (load_output) begin
      m_axis_tdata <= skid_valid ? skid_record : record;
    end
  end

  // tlast is a control output, so it is known from the first edge of reset like tvalid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tlast <= 1'b0;
    end else if (load_output) begin
      m_axis_tlast <= skid_valid ? skid_record[2:0] == 3'd7 : record.window == 3'd7;
    end
  end

  // skid entry
  always_comb begin
    if (skid_valid) begin
      skid_valid_next = !load_output || incoming;
    end else begin
      skid_valid_next = incoming && !load_output;
    end
  end

  always_ff @(posedge clk) begin
    if (incoming) begin
      skid_record <= record;
    end
  end

  // the full flag counts the output register as taken until a delivery shows in it, so the
  // stall can run one cycle long but never lets a record in without room.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_valid <= 1'b0;
      stall <= '0;
      last_delivered <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      stall <= {STALL_COPIES{(m_axis_tvalid || load_output) && skid_valid_next}};
      last_delivered <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
    end
  end

endmodule
