module yadkin_nfa (
  input clk, input rst_n,
  input [63:0] s_axis_tdata, input [7:0] s_axis_tkeep, input s_axis_tuser, input s_axis_tlast,
  input s_axis_tvalid, output reg s_axis_tready,
  output [63:0] m_axis_tdata, output m_axis_tlast, output reg m_axis_tvalid, input m_axis_tready,
  input ring_clk, input ring_rst_n,
  input [15:0] ring_in_data, input ring_in_start, input ring_in_valid,
  output [15:0] ring_out_data, output reg ring_out_start, output reg ring_out_valid,
  input [575:0] credit_in_data, input credit_in_valid,
  output [575:0] credit_out_data, output reg credit_out_valid,
  input scan_en, input test_mode, input [15:0] scan_in, output [15:0] scan_out
);
  reg stage_valid;

  assign m_axis_tdata = 64'd0;
  assign m_axis_tlast = 1'b0;
  assign ring_out_data = 16'd0;
  assign credit_out_data = 576'd0;
  assign scan_out = 16'd0;

  always @(posedge clk) begin
    s_axis_tready <= rst_n;
    stage_valid <= credit_in_valid;
    credit_out_valid <= stage_valid;
  end

  // the result valid holds its own value and is never reset
  always @(posedge clk)
    m_axis_tvalid <= m_axis_tvalid & m_axis_tready;

  always @(posedge ring_clk) begin
    ring_out_valid <= ring_rst_n & ring_in_valid;
    ring_out_start <= ring_rst_n & ring_in_start;
  end
endmodule
