# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their cells carry 10% in place of 5%.
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeregfile_128x64 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# drive and load at the boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# The flow leaves scan_en free (TEST_PORTS_FREE), so that it buffers it and
# repairs hold on the chains.
set scan_enable_free [expr {[info exists ::env(TEST_PORTS_FREE)] && $::env(TEST_PORTS_FREE)}]
if {!$scan_enable_free} {
  # functional mode: no scan shift
  set_case_analysis 0 [get_ports scan_en]
}
# functional mode: reset synchronizers and SRAM enables in normal use
set_case_analysis 0 [get_ports test_mode]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# payload stream
set payload_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tuser s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_outside -max 400 $payload_inputs
set_input_delay {*}$core_outside -min 0 $payload_inputs
set_output_delay {*}$core_outside -max 400 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# result stream
set result_outputs [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_outside -max 400 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs
set_input_delay {*}$core_outside -max 400 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]

# through bus
set credit_inputs [get_ports {credit_in_data[*] credit_in_valid}]
set_input_delay {*}$core_outside -max 550 $credit_inputs
set_input_delay {*}$core_outside -min 0 $credit_inputs
set credit_outputs [get_ports {credit_out_data[*] credit_out_valid}]
set_output_delay {*}$core_outside -max 500 $credit_outputs
set_output_delay {*}$core_outside -min 0 $credit_outputs

# configuration ring
set ring_inputs [get_ports {ring_in_data[*] ring_in_start ring_in_valid}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_data[*] ring_out_start ring_out_valid}]
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Test ports are idle here but still reach scan inputs and clock gates, so they
# take the stream budget. Chain 15 holds the ring_clk flops.
set core_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 400 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 400 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]

if {$scan_enable_free} {
  # Where the flow leaves scan_en free, it changes only as in shift, which
  # runs at a tenth of the core clock.
  set_multicycle_path 10 -setup -from [get_ports scan_en]
  # hold stays at the launching edge
  set_multicycle_path 9 -hold -from [get_ports scan_en]
  # into the ring domain it is bounded by the shift period as well
  set_max_delay 10000 -from [get_ports scan_en] -to [get_clocks ring_clk]
}

# Resets are asynchronous pins. Each is taken by a two-flop synchronizer, or
# bypassed in test mode, so only a bound of one core cycle is kept.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# asynchronous pins: no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# The bridge handshake is synchronized both ways and its address and data are
# held while the request stands, so a crossing needs only to settle within one
# core cycle, well ahead of the two-flop synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# asynchronous clocks: no hold relation across the crossing
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
