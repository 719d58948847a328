module nfa_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rec_valid,
  input  logic [45:0] rec_data,
  output logic        rec_ready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready
);

  logic        out_valid;
  logic [45:0] out_data;
  logic        skid_valid;
  logic [45:0] skid_data;
  logic        out_free;
  logic        record_taken;
  logic        out_load;
  logic        skid_load;
  logic        out_clock;
  logic        skid_clock;

  // a full skid register stops the queue, so ready never waits on m_axis_tready
  assign rec_ready = ~skid_valid & rst_n;
  assign record_taken = rec_valid & rec_ready;
  assign out_free = ~out_valid | m_axis_tready;
  assign out_load = out_free & (skid_valid | record_taken);
  assign skid_load = record_taken & ~out_free;

  // handshake state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid | record_taken;
      end
      if (out_free) begin
        skid_valid <= 1'b0;
      end else if (skid_load) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // output register
  nfa_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_data <= skid_valid ? skid_data : rec_data;
  end

  // skid register
  nfa_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= rec_data;
  end

  assign m_axis_tvalid = out_valid & rst_n;
  assign m_axis_tdata = {18'd0, out_data};
  assign m_axis_tlast = out_valid & out_data[45];

endmodule
