kind = "block"
kit = "asap7"
cells = 154000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# input stream
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# output stream
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# reset and scan ports
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# throughput and latency from the workload run
[[goal]]
figure = "bench_pixels_per_kcycle"
min = 1000

[[goal]]
figure = "bench_latency_extra_cycles"
max = 56

# outline fixed at RTL freeze: die 265.68 x 132.84 um
[[goal]]
figure = "die_area_um2"
max = 35293
