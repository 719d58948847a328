`timescale 1ns/1ps
module four_state_tb;
  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  wire [15:0] ring_out_data;
  wire ring_out_start;
  wire ring_out_valid;
  wire [575:0] credit_out_data;
  wire credit_out_valid;
  wire [15:0] scan_out;

  yadkin_nfa dut (
    .clk(clk), .rst_n(rst_n),
    .s_axis_tdata(64'd0), .s_axis_tkeep(8'd0), .s_axis_tuser(1'b0), .s_axis_tlast(1'b0),
    .s_axis_tvalid(1'b0), .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata), .m_axis_tlast(m_axis_tlast), .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .ring_in_data(16'd0), .ring_in_start(1'b0), .ring_in_valid(1'b0),
    .ring_out_data(ring_out_data), .ring_out_start(ring_out_start), .ring_out_valid(ring_out_valid),
    .credit_in_data(576'd0), .credit_in_valid(1'b0),
    .credit_out_data(credit_out_data), .credit_out_valid(credit_out_valid),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'd0), .scan_out(scan_out)
  );

  always #0.5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  integer unknown = 0;
  integer samples = 0;
  integer cycle;

  task report(input [8*16-1:0] name, input value);
    begin
      samples = samples + 1;
      if (value !== 1'b0 && value !== 1'b1) begin
        unknown = unknown + 1;
        if (unknown <= 10) $display("unknown: %0s = %b at %0.1f ns", name, value, $realtime);
      end
    end
  endtask

  // both resets held for eight ring_clk cycles, eighty core cycles
  initial begin
    repeat (8) @(posedge ring_clk);
    @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  end

  initial begin
    wait (rst_n === 1'b1);
    fork
      for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
        @(negedge clk);
        report("s_axis_tready", s_axis_tready);
        report("m_axis_tvalid", m_axis_tvalid);
        report("m_axis_tlast", m_axis_tlast);
        report("credit_out_valid", credit_out_valid);
      end
      repeat (200) begin
        @(negedge ring_clk);
        report("ring_out_valid", ring_out_valid);
        report("ring_out_start", ring_out_start);
      end
    join
    if (samples != 1200) $display("FOUR_STATE FAIL: %0d samples, 1200 expected", samples);
    else if (unknown == 0) $display("FOUR_STATE PASS: %0d unknown of %0d samples", unknown, samples);
    else $display("FOUR_STATE FAIL: %0d unknown of %0d samples", unknown, samples);
    $finish;
  end
endmodule
