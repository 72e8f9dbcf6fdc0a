# Crocodileclip-EC cluster: four partitions on a shared spine with the selector, stations, ring root and PLL.
kind = "block"
kit = "asap7"

# Planned size of the top's own logic: twice the estimate of 10,000 cells.
cells = 20000

[limits]
# The 2% static-drop budget per rail is shared: 1.5% at the top, 0.5% inside a partition.
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power.macro_mw]
ec_pll = 2.0

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "test_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pll_ref_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# The stream neighbours run on the forwarded core clocks (core_clk_south, core_clk_north),
# so stream budgets count from those clocks at the cluster's own pins.
[[timing.port]]
name = "rx*"
modes = ["func"]
input_ns = [0.0, 0.4]
against = "pin"

[[timing.port]]
name = "ref*"
modes = ["func"]
input_ns = [0.0, 0.5]
against = "pin"

[[timing.port]]
name = "out*"
modes = ["func"]
output_ns = [0.0, 0.45]
against = "pin"

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Throughput: 2,048 bins leave in 2,048 cycles. Latency: receive bin in to canceled bin out.
[[goal]]
figure = "bench_burst_cycles"
max = 2048

[[goal]]
figure = "bench_latency_cycles"
max = 10

# Outline at the specified 56% partition utilization, fixed at RTL freeze: 248.184 x 246.24 um.
[[goal]]
figure = "die_area_um2"
max = 61113
