# Yadkin-NFA engine, flat block in ASAP7: the specification's limits
kind = "block"
kit = "asap7"

# planned size is about 48,000 cells; the ceiling is twice that
cells = 96000

[limits]
# 3% per rail at 1.25 times full-load power, checked at the full-load workload: 3 / 1.25
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, 1.0 GHz at SS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# scan shift runs the core clock at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# configuration ring, asynchronous to the core, 100 MHz in both modes
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# every port, clocks too, is driven and loaded as by a neighbouring block
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# payload stream, west edge
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# result stream, west edge
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# configuration ring, west edge, on ring_clk
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]

# through bus from the far neighbour at the north edge to the south edge
[[timing.port]]
name = "credit_in_*"
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "credit_out_*"
modes = ["func"]
output_ns = [0.0, 0.5]

# sustained throughput at 16 active nodes per step, from the workload run's FIGURE cycles_per_byte
[[goal]]
figure = "bench_cycles_per_byte"
max = 7.0

# outline frozen with the RTL: a 1.3 to 1 core at 52% starting utilization,
# die 174.96 x 135.81 um
[[goal]]
figure = "die_area_um2"
max = 23762
