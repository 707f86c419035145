# RBF cluster top level: the specification's limits
kind = "block"
kit = "asap7"

# planned 20,000 cells of top logic; ceiling at twice that
cells = 40000

[limits]
# 3% at 1.25x virus power is 2.4% at virus power: 1.9% from bumps to slice pins, 0.5% in a slice
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.74074
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# ports in functional mode
[[timing.port]]
name = "fill*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "ctx_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "wch*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

# ports in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

# throughput: a slice compresses a line every 16/L cycles
[[goal]]
figure = "flush_line_rate"
value = "bench_line_interval_x100 * bench_lanes"
max = 1600

# latency: 13 cycles from read issue, which is 4 cycles after the command is accepted
[[goal]]
figure = "bench_flush_latency_cycles"
max = 17
