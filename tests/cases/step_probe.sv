module step_probe;

  // sampled on the rising edge, so each value belongs to the cycle that ends there
  always @(posedge yadkin_nfa_tb.clk) begin
    longint cycle;
    cycle = yadkin_nfa_tb.cycle;

    // stream ends
    if (yadkin_nfa_tb.s_axis_tvalid && yadkin_nfa_tb.s_axis_tready && yadkin_nfa_tb.s_axis_tuser)
      $display("P DESC %0d %0d", cycle, yadkin_nfa_tb.s_axis_tdata[32]);
    if (yadkin_nfa_tb.m_axis_tvalid && yadkin_nfa_tb.m_axis_tready && yadkin_nfa_tb.m_axis_tlast)
      $display("P CLOSE %0d %0d", cycle, yadkin_nfa_tb.m_axis_tdata[44]);

    // e0 issue and what held it
    if (yadkin_nfa_tb.dut.u_worklist.issue_load)
      $display("P ISSUE %0d %0d %0d", cycle, yadkin_nfa_tb.dut.u_worklist.token_context,
               $countones(yadkin_nfa_tb.dut.u_worklist.token_valid));
    if (yadkin_nfa_tb.dut.u_worklist.issue_request[yadkin_nfa_tb.dut.u_worklist.candidate_context]
        && yadkin_nfa_tb.dut.u_worklist.candidate_fresh && !yadkin_nfa_tb.dut.u_worklist.issue_load)
      $display("P BLOCK %0d", cycle);
    if (yadkin_nfa_tb.dut.u_worklist.hold)
      $display("P HOLD %0d", cycle);
    if (!yadkin_nfa_tb.dut.u_worklist.grant_all)
      $display("P NOGRANT %0d", cycle);

    // swaps and class words, with class_ready high for a word read during the step before
    for (int context_index = 0; context_index < 2; context_index++) begin
      if (yadkin_nfa_tb.dut.u_step_control.swap[context_index])
        $display("P SWAP %0d %0d", cycle, context_index);
      if (yadkin_nfa_tb.dut.u_step_control.class_grant[context_index])
        $display("P CLASS %0d %0d %0d %0d", cycle, context_index,
                 yadkin_nfa_tb.dut.u_step_control.class_ready[context_index],
                 yadkin_nfa_tb.dut.u_step_control.class_addr);
    end
  end

endmodule

bind yadkin_nfa_tb step_probe u_step_probe ();
