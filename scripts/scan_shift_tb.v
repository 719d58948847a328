`timescale 1ns/1ps
module scan_shift_tb;
  localparam CHAINS = 16;
  localparam WINDOW = 160;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  yadkin_nfa dut (
    .clk(clk), .rst_n(1'b1),
    .s_axis_tdata(64'd0), .s_axis_tkeep(8'd0), .s_axis_tuser(1'b0), .s_axis_tlast(1'b0),
    .s_axis_tvalid(1'b0), .s_axis_tready(),
    .m_axis_tdata(), .m_axis_tlast(), .m_axis_tvalid(), .m_axis_tready(1'b0),
    .ring_clk(ring_clk), .ring_rst_n(1'b1),
    .ring_in_data(16'd0), .ring_in_start(1'b0), .ring_in_valid(1'b0),
    .ring_out_data(), .ring_out_start(), .ring_out_valid(),
    .credit_in_data(576'd0), .credit_in_valid(1'b0),
    .credit_out_data(), .credit_out_valid(),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  // both clocks at the 100 MHz shift rate
  always #5 begin
    clk = ~clk;
    ring_clk = ~ring_clk;
  end

  integer length [0:CHAINS-1];
  integer parity [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  integer errors [0:CHAINS-1];
  reg [15:0] lfsr [0:CHAINS-1];
  reg [8191:0] sent [0:CHAINS-1];
  integer chain, step, total, file, index, chain_length, chain_parity, broken, flops;
  reg [511:0] table_name;
  reg expected, value;

  // alternating bits, a walking one, a walking zero, then pseudo-random bits
  function next_bit(input integer chain, input integer step);
    begin
      if (step < 24) next_bit = step[0] ^ chain[0];
      else if (step < 64) next_bit = (step - 24) == 2 * chain + 3;
      else if (step < 104) next_bit = (step - 64) != 2 * chain + 5;
      else next_bit = lfsr[chain][0];
    end
  endfunction

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = -1;
      compared[chain] = 0;
      errors[chain] = 0;
      lfsr[chain] = 16'hace1 ^ (chain * 16'h1357);
    end
    if (!$value$plusargs("chains=%s", table_name)) table_name = "build/checks/scan_shift/chains.txt";
    file = $fopen(table_name, "r");
    if (file == 0) begin
      $display("SCAN_SHIFT FAIL: chain table %0s missing", table_name);
      $finish;
    end
    while ($fscanf(file, "%d %d %d\n", index, chain_length, chain_parity) == 3) begin
      length[index] = chain_length;
      parity[index] = chain_parity;
    end
    $fclose(file);
    total = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] < 1) begin
        $display("SCAN_SHIFT FAIL: no length for chain %0d", chain);
        $finish;
      end
      if (length[chain] + WINDOW > total) total = length[chain] + WINDOW;
    end
    if (total > 8192) begin
      $display("SCAN_SHIFT FAIL: chains longer than the testbench holds");
      $finish;
    end

    // Bits go in before each rising edge. A chain of length L shows the bit
    // sent L edges earlier, inverted when its parity is odd.
    for (step = 0; step < total; step = step + 1) begin
      if (step > 0) @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (step >= length[chain]) begin
          expected = sent[chain][step - length[chain]] ^ (parity[chain] != 0);
          value = scan_out[chain];
          compared[chain] = compared[chain] + 1;
          if (value !== expected) begin
            if (errors[chain] < 3)
              $display("chain %0d: bit %0d out as %b, %b expected", chain, step - length[chain], value, expected);
            errors[chain] = errors[chain] + 1;
          end
        end
        sent[chain][step] = next_bit(chain, step);
        scan_in[chain] = sent[chain][step];
        if (step >= 104) lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
      end
    end

    broken = 0;
    flops = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d: length %0d, parity %0d, %0d bits compared, %0d wrong", chain, length[chain],
        parity[chain], compared[chain], errors[chain]);
      if (errors[chain] > 0 || compared[chain] < WINDOW) broken = broken + 1;
      flops = flops + length[chain];
    end
    if (broken == 0) $display("SCAN_SHIFT PASS: 16 chains, %0d flops, %0d bits each intact", flops, WINDOW);
    else $display("SCAN_SHIFT FAIL: %0d of 16 chains broken", broken);
    $finish;
  end
endmodule
