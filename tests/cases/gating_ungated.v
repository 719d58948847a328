module yadkin_nfa (clk, enable, d, q);
  input clk;
  input enable;
  input [1:0] d;
  output [1:0] q;
  wire gated_clk;
  wire buffered_clk;

  ICGx1_ASAP7_75t_L gate (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated_clk));
  BUFx4_ASAP7_75t_SL clock_buffer (.A(gated_clk), .Y(buffered_clk));
  SDFHx1_ASAP7_75t_SL gated_flop (.CLK(buffered_clk), .D(d[0]), .SE(1'b0), .SI(1'b0), .QN(q[0]));
  SDFHx1_ASAP7_75t_SL free_flop (.CLK(clk), .D(d[1]), .SE(1'b0), .SI(1'b0), .QN(q[1]));
endmodule
