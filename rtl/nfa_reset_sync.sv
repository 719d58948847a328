module nfa_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic first_stage;
  logic second_stage;

  // both edges are synchronized, so assertion is timed like release
  always_ff @(posedge clk) begin
    first_stage <= rst_n_async;
    second_stage <= first_stage;
  end

  assign rst_n_sync = test_mode ? rst_n_async : second_stage;

endmodule
