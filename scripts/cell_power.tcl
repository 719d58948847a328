# usage: sta -no_init -exit scripts/cell_power.tcl
# power of single cells at TT, 1.0 GHz: data toggling in every cycle into a
# 1 fF load, clock buffers driven by the clock
set platform $::env(FLOW_HOME)/platforms/asap7
foreach file {asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
              asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz} {
  read_liberty $platform/lib/NLDM/$file
}

set netlist [file tempfile path /tmp/cells.v]
puts $netlist "module cells (clk, d, high, low, q1, q2, q3, q4, q5, q6, q7, q8, q9, q10, q11, q12);
  input clk, d, high, low;
  output q1, q2, q3, q4, q5, q6, q7, q8, q9, q10, q11, q12;
  SDFHx1_ASAP7_75t_L sdfh_x1 (.CLK(clk), .D(d), .SE(low), .SI(low), .QN(q1));
  DFFHQNx1_ASAP7_75t_L dffhqn_x1 (.CLK(clk), .D(d), .QN(q2));
  DHLx1_ASAP7_75t_L dhl_x1 (.CLK(clk), .D(d), .Q(q3));
  ICGx1_ASAP7_75t_L icg_x1 (.CLK(clk), .ENA(high), .SE(low), .GCLK(q4));
  BUFx2_ASAP7_75t_L data_bufx2 (.A(d), .Y(q5));
  BUFx3_ASAP7_75t_L data_bufx3 (.A(d), .Y(q6));
  HB4xp67_ASAP7_75t_L data_hb4 (.A(d), .Y(q7));
  INVx1_ASAP7_75t_L data_invx1 (.A(d), .Y(q8));
  BUFx2_ASAP7_75t_L clock_bufx2 (.A(clk), .Y(q9));
  BUFx4_ASAP7_75t_L clock_bufx4 (.A(clk), .Y(q10));
  BUFx8_ASAP7_75t_L clock_bufx8 (.A(clk), .Y(q11));
  BUFx12_ASAP7_75t_L clock_bufx12 (.A(clk), .Y(q12));
endmodule"
close $netlist
read_verilog $path
file delete $path
link_design cells

create_clock -name clk -period 1000 [get_ports clk]
set_input_transition 20 [all_inputs]
set_load 1.0 [all_outputs]
set_case_analysis 1 [get_ports high]
set_case_analysis 0 [get_ports low]
set_power_activity -input_ports d -activity 1.0 -duty 0.5
set_power_activity -input_ports high -activity 0 -duty 1.0
set_power_activity -input_ports low -activity 0 -duty 0.0

puts [format "%-14s %10s %10s" cell "internal" "switching"]
foreach cell [get_cells *] {
  lassign [sta::instance_power $cell [sta::cmd_scene]] internal switching
  puts [format "%-14s %10.3f %10.3f uW" [get_full_name $cell] [expr {$internal * 1e6}] [expr {$switching * 1e6}]]
}
