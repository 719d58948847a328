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

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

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
reason = "the response registers change only before core_ack rises and stay stable until request falls; the ring node captures them on access_done, which follows the synchronized ack"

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

# full-load window of the workload run; the SRAMs at 1.5 mW times their
# enable rate there (scripts/sram_enable_rates.sh), and the bump landings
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
sources.VDD = [["M9", 20.2, 19.0], ["M9", 20.2, 25.0], ["M9", 20.2, 31.0], ["M9", 26.6, 19.0], ["M9", 26.6, 25.0], ["M9", 26.6, 31.0], ["M9", 20.2, 119.0], ["M9", 20.2, 125.0], ["M9", 20.2, 131.0], ["M9", 26.6, 119.0], ["M9", 26.6, 125.0], ["M9", 26.6, 131.0], ["M9", 70.2, 69.0], ["M9", 70.2, 75.0], ["M9", 70.2, 81.0], ["M9", 76.6, 69.0], ["M9", 76.6, 75.0], ["M9", 76.6, 81.0], ["M9", 120.2, 19.0], ["M9", 120.2, 25.0], ["M9", 120.2, 31.0], ["M9", 126.6, 19.0], ["M9", 126.6, 25.0], ["M9", 126.6, 31.0], ["M9", 120.2, 119.0], ["M9", 120.2, 125.0], ["M9", 120.2, 131.0], ["M9", 126.6, 119.0], ["M9", 126.6, 125.0], ["M9", 126.6, 131.0]]
sources.VSS = [["M9", 23.4, 69.0], ["M9", 23.4, 75.0], ["M9", 23.4, 81.0], ["M9", 29.8, 69.0], ["M9", 29.8, 75.0], ["M9", 29.8, 81.0], ["M9", 73.4, 19.0], ["M9", 73.4, 25.0], ["M9", 73.4, 31.0], ["M9", 79.8, 19.0], ["M9", 79.8, 25.0], ["M9", 79.8, 31.0], ["M9", 73.4, 119.0], ["M9", 73.4, 125.0], ["M9", 73.4, 131.0], ["M9", 79.8, 119.0], ["M9", 79.8, 125.0], ["M9", 79.8, 131.0], ["M9", 123.4, 69.0], ["M9", 123.4, 75.0], ["M9", 123.4, 81.0], ["M9", 129.8, 69.0], ["M9", 129.8, 75.0], ["M9", 129.8, 81.0]]
