# Crocodileclip-EC partition: one channel's echo canceller, hardened and placed four times.
kind = "block"
kit = "asap7"

# Planned size: twice the estimate of 24,000 cells.
cells = 48000

[limits]
# The 2% static-drop budget per rail is shared: 0.5% inside the partition, 1.5% at the top.
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x64 = 1.5
fakeram7_128x64 = 0.5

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

# Outline at the specified 56% utilization, fixed at RTL freeze: 87.912 x 112.32 um.
[[goal]]
figure = "die_area_um2"
max = 9875
