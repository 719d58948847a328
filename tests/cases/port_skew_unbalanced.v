module yadkin_nfa (clk, rst_n, s_axis_tdata, s_axis_tkeep, s_axis_tuser, s_axis_tlast, s_axis_tvalid,
  s_axis_tready, m_axis_tdata, m_axis_tlast, m_axis_tvalid, m_axis_tready, ring_clk, ring_rst_n,
  ring_in_data, ring_in_start, ring_in_valid, ring_out_data, ring_out_start, ring_out_valid,
  credit_in_data, credit_in_valid, credit_out_data, credit_out_valid, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input [63:0] s_axis_tdata;
  input [7:0] s_axis_tkeep;
  input s_axis_tuser;
  input s_axis_tlast;
  input s_axis_tvalid;
  output s_axis_tready;
  output [63:0] m_axis_tdata;
  output m_axis_tlast;
  output m_axis_tvalid;
  input m_axis_tready;
  input ring_clk;
  input ring_rst_n;
  input [15:0] ring_in_data;
  input ring_in_start;
  input ring_in_valid;
  output [15:0] ring_out_data;
  output ring_out_start;
  output ring_out_valid;
  input [575:0] credit_in_data;
  input credit_in_valid;
  output [575:0] credit_out_data;
  output credit_out_valid;
  input scan_en;
  input test_mode;
  input [15:0] scan_in;
  output [15:0] scan_out;
  wire root;
  wire late_1;
  wire late_2;
  wire late_3;
  wire late_4;
  wire late_5;
  wire late_6;
  wire late_7;
  wire late_8;
  wire ring_root;

  // three registers on one buffer, the result register eight buffers later
  BUFx12_ASAP7_75t_L root_buffer (.A(clk), .Y(root));
  SDFHx1_ASAP7_75t_L ready_register (.CLK(root), .D(s_axis_tvalid), .SE(scan_en), .SI(scan_in[0]), .QN(s_axis_tready));
  SDFHx1_ASAP7_75t_L first_register (.CLK(root), .D(rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_L second_register (.CLK(root), .D(rst_n), .SE(scan_en), .SI(scan_in[2]), .QN(scan_out[2]));
  BUFx2_ASAP7_75t_L late_buffer_1 (.A(clk), .Y(late_1));
  BUFx2_ASAP7_75t_L late_buffer_2 (.A(late_1), .Y(late_2));
  BUFx2_ASAP7_75t_L late_buffer_3 (.A(late_2), .Y(late_3));
  BUFx2_ASAP7_75t_L late_buffer_4 (.A(late_3), .Y(late_4));
  BUFx2_ASAP7_75t_L late_buffer_5 (.A(late_4), .Y(late_5));
  BUFx2_ASAP7_75t_L late_buffer_6 (.A(late_5), .Y(late_6));
  BUFx2_ASAP7_75t_L late_buffer_7 (.A(late_6), .Y(late_7));
  BUFx2_ASAP7_75t_L late_buffer_8 (.A(late_7), .Y(late_8));
  SDFHx1_ASAP7_75t_L valid_register (.CLK(late_8), .D(m_axis_tready), .SE(scan_en), .SI(scan_in[3]), .QN(m_axis_tvalid));
  BUFx4_ASAP7_75t_L ring_buffer (.A(ring_clk), .Y(ring_root));
  SDFHx1_ASAP7_75t_L ring_register (.CLK(ring_root), .D(ring_in_valid), .SE(scan_en), .SI(scan_in[15]), .QN(ring_out_valid));
endmodule
