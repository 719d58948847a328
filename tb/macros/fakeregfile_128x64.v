module fakeregfile_128x64 (
  wclk,
  wen_in,
  waddr_in,
  wdata_in,
  wmask_in,
  rclk,
  ren_in,
  raddr_in,
  rdata_out
);

  input         wclk;
  input         wen_in;
  input [6:0]   waddr_in;
  input [63:0]  wdata_in;
  input [63:0]  wmask_in;
  input         rclk;
  input         ren_in;
  input [6:0]   raddr_in;
  output [63:0] rdata_out;

  reg [63:0] mem [0:127];
  reg [63:0] read_data;
  integer    row;

  // a write with an unknown enable or address spoils every word
  always @(posedge wclk) begin
    if (wen_in !== 1'b0 && ^{wen_in, waddr_in} === 1'bx) begin
      for (row = 0; row < 128; row = row + 1) begin
        mem[row] <= {64{1'bx}};
      end
    end else if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // a read of the word written in the same cycle returns the old word
  always @(posedge rclk) begin
    if (ren_in) begin
      read_data <= mem[raddr_in];
    end
  end

  assign rdata_out = read_data;

endmodule
