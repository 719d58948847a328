module sram_enable_monitor (
  input clk,
  input ce_in
);

  longint from_ps;
  longint to_ps;
  longint cycles;
  longint enabled;

  initial begin
    if (!$value$plusargs("from_ps=%d", from_ps)) from_ps = -1;
    if (!$value$plusargs("to_ps=%d", to_ps)) to_ps = -1;
    cycles = 0;
    enabled = 0;
  end

  always @(posedge clk) begin
    if (from_ps >= 0 && $realtime * 1000.0 >= from_ps && $realtime * 1000.0 < to_ps) begin
      cycles <= cycles + 1;
      if (ce_in === 1'b1) enabled <= enabled + 1;
    end
  end

  final $display("SRAM_ENABLE %m %0d %0d", enabled, cycles);
endmodule

bind fakeram7_128x64 sram_enable_monitor u_enable_monitor (.clk(clk), .ce_in(ce_in));
bind fakeram_256x64 sram_enable_monitor u_enable_monitor (.clk(clk), .ce_in(ce_in));
bind fakeregfile_128x64 sram_enable_monitor u_enable_monitor (.clk(wclk), .ce_in(wen_in | ren_in));
bind fakeregfile_32x46 sram_enable_monitor u_enable_monitor (.clk(wclk), .ce_in(wen_in | ren_in));
