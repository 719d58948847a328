module nfa_credit_pipe (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [575:0] credit_in_data,
  input  logic         credit_in_valid,
  output logic [575:0] credit_out_data,
  output logic         credit_out_valid
);

  localparam int GROUPS = 8;
  localparam int GROUP_WIDTH = 72;

  // each group of bits has its own gated clock; the floorplan finds these registers by name
  /* verilator lint_off MULTIDRIVEN */
  logic [575:0] stage1_data;
  logic [575:0] stage2_data;
  /* verilator lint_on MULTIDRIVEN */
  logic         stage1_valid;
  logic         stage2_valid;

  // valid bits, never reset so credits pass through a reset
  always_ff @(posedge clk) begin
    stage1_valid <= credit_in_valid;
    stage2_valid <= stage1_valid;
  end

  // data held while valid is low
  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    logic stage1_clock;
    logic stage2_clock;

    nfa_clock_gate u_stage1_gate (
      .clk       (clk),
      .enable    (credit_in_valid),
      .scan_en   (scan_en),
      .gated_clk (stage1_clock)
    );

    nfa_clock_gate u_stage2_gate (
      .clk       (clk),
      .enable    (stage1_valid),
      .scan_en   (scan_en),
      .gated_clk (stage2_clock)
    );

    always_ff @(posedge stage1_clock) begin
      stage1_data[group*GROUP_WIDTH +: GROUP_WIDTH] <= credit_in_data[group*GROUP_WIDTH +: GROUP_WIDTH];
    end

    always_ff @(posedge stage2_clock) begin
      stage2_data[group*GROUP_WIDTH +: GROUP_WIDTH] <= stage1_data[group*GROUP_WIDTH +: GROUP_WIDTH];
    end
  end

  assign credit_out_data = stage2_data;
  assign credit_out_valid = stage2_valid;

endmodule
