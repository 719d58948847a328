module power_bench;
  yadkin_nfa_tb bench ();

  // $dumpoff is ignored by the simulator, so each window closes its file
  // through the model's own trace call. A later $dumpvars then opens a new
  // file with every value in it. Each file is closed 1 ps after its window
  // ends, so that the edge at the end time is written.
  task automatic dump_window(input int index);
    string file_name;
    longint start_ns;
    longint end_ns;
    if ($value$plusargs($sformatf("power_vcd%0d=%%s", index), file_name)
        && $value$plusargs($sformatf("power_start%0d=%%d", index), start_ns)
        && $value$plusargs($sformatf("power_end%0d=%%d", index), end_ns)) begin
      if ($realtime > start_ns || end_ns <= start_ns) begin
        $display("POWER_BENCH FAIL window %0d from %0d to %0d ns at %0.3f ns", index, start_ns, end_ns, $realtime);
        $finish;
      end
      #(start_ns - $realtime);
      $dumpfile(file_name);
      $dumpvars;
      $display("POWER_BENCH dump %s from %0d ns", file_name, start_ns);
      #(end_ns - start_ns + 0.001);
      $c("vlSymsp->_traceDumpClose();");
      $display("POWER_BENCH closed %s at %0.3f ns", file_name, $realtime);
    end
  endtask

  initial begin
    dump_window(0);
    dump_window(1);
  end
endmodule
