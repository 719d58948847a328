module nfa_config_bridge (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [15:0] access_addr,
  input  logic [63:0] access_wdata,
  output logic        access_done,
  output logic [63:0] access_rdata,
  output logic        access_unmapped,
  output logic        cfg_valid,
  output logic        cfg_write,
  output logic [15:0] cfg_addr,
  output logic [63:0] cfg_wdata,
  input  logic        cfg_done,
  input  logic [63:0] cfg_rdata,
  input  logic        cfg_unmapped
);

  logic        ring_pending;
  logic        request;
  logic        core_busy_sync;
  logic        core_ack_sync;
  logic        request_sync;
  logic        core_busy;
  logic        core_ack;
  logic        core_issue;
  logic        core_capture;
  logic        core_complete;
  logic        capture_clock;
  logic        response_clock;
  logic [63:0] response_data;
  logic        response_unmapped;

  // ring half
  nfa_sync #(.WIDTH(2)) u_ack_sync (
    .clk (ring_clk),
    .d   ({core_busy, core_ack}),
    .q   ({core_busy_sync, core_ack_sync})
  );

  // a new request waits until the core half is idle, so an ack left over from
  // an access abandoned by a ring reset is never taken as this access's ack
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_pending <= 1'b0;
      request <= 1'b0;
    end else begin
      if (access_valid) begin
        ring_pending <= 1'b1;
      end
      if (ring_pending & ~request & ~core_busy_sync & ~core_ack_sync) begin
        request <= 1'b1;
      end
      if (request & core_ack_sync) begin
        ring_pending <= 1'b0;
        request <= 1'b0;
      end
    end
  end

  // the ring node holds address and data until access_done, and captures the
  // core's response registers, which stay stable while ack is high
  assign access_done = request & core_ack_sync;
  assign access_rdata = response_data;
  assign access_unmapped = response_unmapped;

  // core half
  nfa_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  assign core_capture = request_sync & ~core_busy;
  assign core_complete = core_busy & ~core_ack & cfg_done;

  // A core reset keeps an ack that the ring half may already have seen, and
  // with it the response, until request falls. An access not yet acked is
  // dropped and captured again, so the response is loaded once per ack.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_busy <= core_ack & request_sync;
      core_ack <= core_ack & request_sync;
      core_issue <= 1'b0;
    end else begin
      core_issue <= core_capture;
      if (core_capture) begin
        core_busy <= 1'b1;
      end
      if (core_complete) begin
        core_ack <= 1'b1;
      end
      if (core_ack & ~request_sync) begin
        core_busy <= 1'b0;
        core_ack <= 1'b0;
      end
    end
  end

  assign cfg_valid = core_issue;

  // held request, taken from the ring half while request is high
  nfa_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (core_capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    cfg_write <= access_write;
    cfg_addr <= access_addr;
    cfg_wdata <= access_wdata;
  end

  // response
  nfa_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (core_complete),
    .scan_en   (scan_en),
    .gated_clk (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_data <= cfg_rdata;
    response_unmapped <= cfg_unmapped;
  end

endmodule
