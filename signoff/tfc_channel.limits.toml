kind = "block"
kit = "asap7"

# twice the channel's estimate of 24,000 cells
cells = 48000

[limits]
# 3% per rail, shared as 2.5% for the top and 0.5% for the channel partition
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# clocks

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_mem"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.030]

# outline fixed at RTL freeze: 90.72 x 56.70 um, 1:1.6, from 62% starting utilization with scan

[[goal]]
figure = "die_area_um2"
max = 5144.0

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.59
max = 1.61
