module fakeram_256x64 (
  clk,
  ce_in,
  we_in,
  addr_in,
  wd_in,
  rd_out
);

  input        clk;
  input        ce_in;
  input        we_in;
  input [7:0]  addr_in;
  input [63:0] wd_in;
  output [63:0] rd_out;

  reg [63:0] mem [0:255];
  reg [63:0] read_data;
  integer    row;

  // a write with an unknown enable or address spoils every word
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && we_in !== 1'b0 && ^{ce_in, we_in, addr_in} === 1'bx) begin
      for (row = 0; row < 256; row = row + 1) begin
        mem[row] <= 64'bx;
      end
    end else if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in) begin
      read_data <= mem[addr_in];
    end
  end

  assign rd_out = read_data;

endmodule
