include = "signoff/yadkin_nfa.limits.toml"
design = "design.json"

[vars]
results = "build/flow/results/asap7/yadkin_nfa/base"
final = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$final.odb"
gds = "$results/$final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]
lib = "build/sram_views/fakeram7_128x64.lib"

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]
lib = "build/sram_views/fakeram_256x64.lib"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]
lib = "build/sram_views/fakeregfile_128x64.lib"

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]
lib = "build/sram_views/fakeregfile_32x46.lib"

[[mode]]
name = "func"
sdc = ["constraints/yadkin_nfa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/yadkin_nfa_shift.sdc"]

# test ports, set by the project: 40% of the clock period, as on the ring
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 4.0]

# in shift mode the functional ports keep their functional budgets
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "credit_in_*"
modes = ["shift"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "credit_out_*"
modes = ["shift"]
output_ns = [0.0, 0.5]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; functional use holds scan_en and test_mode low"

# the result record is 46 bits wide on a 64-bit stream
[[allow]]
what = "constant_output"
names = ["m_axis_tdata[46]", "m_axis_tdata[47]", "m_axis_tdata[48]", "m_axis_tdata[49]", "m_axis_tdata[50]",
  "m_axis_tdata[51]", "m_axis_tdata[52]", "m_axis_tdata[53]", "m_axis_tdata[54]", "m_axis_tdata[55]",
  "m_axis_tdata[56]", "m_axis_tdata[57]", "m_axis_tdata[58]", "m_axis_tdata[59]", "m_axis_tdata[60]",
  "m_axis_tdata[61]", "m_axis_tdata[62]", "m_axis_tdata[63]"]
reason = "bits 63:46 of a result beat are zero by the interface definition"

# configuration bridge between ring_clk and clk: a four-phase handshake with
# two-flop synchronizers each way, and the request and response words held
# stable while the handshake is up
[[crossing]]
scheme = "synchroniser"
from = ["u_config_bridge.request", "u_config_bridge.core_ack", "u_config_bridge.core_busy"]
reason = "handshake bits of the configuration bridge, each through u_request_sync or u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_write", "u_ring_node.access_addr", "u_ring_node.gen_data[*].data_word"]
to = ["u_config_bridge.cfg_write", "u_config_bridge.cfg_addr", "u_config_bridge.cfg_wdata"]
reason = "the ring node holds the request until access_done; the core half captures it behind u_capture_gate, enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_bridge.access_rdata", "u_config_bridge.access_unmapped"]
to = ["u_ring_node.gen_data[*].data_word", "u_ring_node.response_unmapped"]
reason = "the response registers load only on core_complete, which needs core_ack low, and core_ack stays high, through a core reset too, until the synchronized request falls; the ring node captures them on access_done, which follows the synchronized ack"

# Both resets are synchronized on assertion and release. Test mode bypasses
# the synchronizers, and shift mode is not searched.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage"]
modes = ["func"]
reason = "core reset pin into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.first_stage"]
modes = ["func"]
reason = "ring reset pin into its two-flop synchronizer"

# throughput on the loop-heavy workload, the worst of its five placements in the loops run
[[goal]]
figure = "bench_loop_cycles_per_byte"
max = 7.0

# The bench with the checks that look inside the engine (expansion bound, E0
# bank order, E4 intake, SRAM enables in test mode), which the bench itself may
# not, and the counter wraps, which take about a million cycles. In mutant
# runs on the flattened netlist only the SRAM checks find their modules.
[[extra_bench]]
top = "yadkin_nfa_tb"
files = ["model/nfa_ref_model.sv", "tb/yadkin_nfa_tb.sv", "tb/yadkin_nfa_probes.sv"]
plusargs = ["+test=counters", "+test=workload", "+test=loops", "+test=matches", "+test=contexts", "+test=ring",
  "+test=segments", "+test=random +seed=2"]

# full-load window of the workload run; the SRAMs at 1.5 mW times their
# enable rate there (scripts/sram_enable_rates.sh), in place of the kit
# views' placeholder power (scripts/sram_views.py), and the bump landings
# (scripts/bump_sources.py) as the feed points
[power]
mode = "func"
workload = "test=workload"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"
macro_mw.fakeram7_128x64 = 0.638
macro_mw.fakeram_256x64 = 0.160
macro_mw.fakeregfile_128x64 = 0.160
macro_mw.fakeregfile_32x46 = 0.194
sources.VDD = [["M9", 20.2, 18.6], ["M9", 20.2, 20.2], ["M9", 20.2, 21.8], ["M9", 20.2, 23.4], ["M9", 20.2, 25.0], ["M9", 20.2, 26.6], ["M9", 20.2, 28.2], ["M9", 20.2, 29.8], ["M9", 20.2, 31.4], ["M9", 26.6, 18.6], ["M9", 26.6, 20.2], ["M9", 26.6, 21.8], ["M9", 26.6, 23.4], ["M9", 26.6, 25.0], ["M9", 26.6, 26.6], ["M9", 26.6, 28.2], ["M9", 26.6, 29.8], ["M9", 26.6, 31.4], ["M9", 20.2, 118.6], ["M9", 20.2, 120.2], ["M9", 20.2, 121.8], ["M9", 20.2, 123.4], ["M9", 20.2, 125.0], ["M9", 20.2, 126.6], ["M9", 20.2, 128.2], ["M9", 20.2, 128.5], ["M9", 26.6, 118.6], ["M9", 26.6, 120.2], ["M9", 26.6, 121.8], ["M9", 26.6, 123.4], ["M9", 26.6, 125.0], ["M9", 26.6, 126.6], ["M9", 26.6, 128.2], ["M9", 26.6, 128.5], ["M9", 71.4, 68.6], ["M9", 71.4, 70.2], ["M9", 71.4, 71.8], ["M9", 71.4, 73.4], ["M9", 71.4, 75.0], ["M9", 71.4, 76.6], ["M9", 71.4, 78.2], ["M9", 71.4, 79.8], ["M9", 71.4, 81.4], ["M9", 77.8, 68.6], ["M9", 77.8, 70.2], ["M9", 77.8, 71.8], ["M9", 77.8, 73.4], ["M9", 77.8, 75.0], ["M9", 77.8, 76.6], ["M9", 77.8, 78.2], ["M9", 77.8, 79.8], ["M9", 77.8, 81.4], ["M9", 122.6, 18.6], ["M9", 122.6, 20.2], ["M9", 122.6, 21.8], ["M9", 122.6, 23.4], ["M9", 122.6, 25.0], ["M9", 122.6, 26.6], ["M9", 122.6, 28.2], ["M9", 122.6, 29.8], ["M9", 122.6, 31.4], ["M9", 129.0, 18.6], ["M9", 129.0, 20.2], ["M9", 129.0, 21.8], ["M9", 129.0, 23.4], ["M9", 129.0, 25.0], ["M9", 129.0, 26.6], ["M9", 129.0, 28.2], ["M9", 129.0, 29.8], ["M9", 129.0, 31.4], ["M9", 122.6, 118.6], ["M9", 122.6, 120.2], ["M9", 122.6, 121.8], ["M9", 122.6, 123.4], ["M9", 122.6, 125.0], ["M9", 122.6, 126.6], ["M9", 122.6, 128.2], ["M9", 122.6, 128.5], ["M9", 129.0, 118.6], ["M9", 129.0, 120.2], ["M9", 129.0, 121.8], ["M9", 129.0, 123.4], ["M9", 129.0, 125.0], ["M9", 129.0, 126.6], ["M9", 129.0, 128.2], ["M9", 129.0, 128.5]]
sources.VSS = [["M9", 23.4, 68.6], ["M9", 23.4, 70.2], ["M9", 23.4, 71.8], ["M9", 23.4, 73.4], ["M9", 23.4, 75.0], ["M9", 23.4, 76.6], ["M9", 23.4, 78.2], ["M9", 23.4, 79.8], ["M9", 23.4, 81.4], ["M9", 29.8, 68.6], ["M9", 29.8, 70.2], ["M9", 29.8, 71.8], ["M9", 29.8, 73.4], ["M9", 29.8, 75.0], ["M9", 29.8, 76.6], ["M9", 29.8, 78.2], ["M9", 29.8, 79.8], ["M9", 29.8, 81.4], ["M9", 68.2, 18.6], ["M9", 68.2, 20.2], ["M9", 68.2, 21.8], ["M9", 68.2, 23.4], ["M9", 68.2, 25.0], ["M9", 68.2, 26.6], ["M9", 68.2, 28.2], ["M9", 68.2, 29.8], ["M9", 68.2, 31.4], ["M9", 74.6, 18.6], ["M9", 74.6, 20.2], ["M9", 74.6, 21.8], ["M9", 74.6, 23.4], ["M9", 74.6, 25.0], ["M9", 74.6, 26.6], ["M9", 74.6, 28.2], ["M9", 74.6, 29.8], ["M9", 74.6, 31.4], ["M9", 81.0, 18.6], ["M9", 81.0, 20.2], ["M9", 81.0, 21.8], ["M9", 81.0, 23.4], ["M9", 81.0, 25.0], ["M9", 81.0, 26.6], ["M9", 81.0, 28.2], ["M9", 81.0, 29.8], ["M9", 81.0, 31.4], ["M9", 68.2, 118.6], ["M9", 68.2, 120.2], ["M9", 68.2, 121.8], ["M9", 68.2, 123.4], ["M9", 68.2, 125.0], ["M9", 68.2, 126.6], ["M9", 68.2, 128.2], ["M9", 68.2, 129.8], ["M9", 68.2, 131.4], ["M9", 74.6, 118.6], ["M9", 74.6, 120.2], ["M9", 74.6, 121.8], ["M9", 74.6, 123.4], ["M9", 74.6, 125.0], ["M9", 74.6, 126.6], ["M9", 74.6, 128.2], ["M9", 74.6, 129.8], ["M9", 74.6, 131.4], ["M9", 81.0, 118.6], ["M9", 81.0, 120.2], ["M9", 81.0, 121.8], ["M9", 81.0, 123.4], ["M9", 81.0, 125.0], ["M9", 81.0, 126.6], ["M9", 81.0, 128.2], ["M9", 81.0, 129.8], ["M9", 81.0, 131.4], ["M9", 119.4, 68.6], ["M9", 119.4, 70.2], ["M9", 119.4, 71.8], ["M9", 119.4, 73.4], ["M9", 119.4, 75.0], ["M9", 119.4, 76.6], ["M9", 119.4, 78.2], ["M9", 119.4, 79.8], ["M9", 119.4, 81.4], ["M9", 125.8, 68.6], ["M9", 125.8, 70.2], ["M9", 125.8, 71.8], ["M9", 125.8, 73.4], ["M9", 125.8, 75.0], ["M9", 125.8, 76.6], ["M9", 125.8, 78.2], ["M9", 125.8, 79.8], ["M9", 125.8, 81.4]]
