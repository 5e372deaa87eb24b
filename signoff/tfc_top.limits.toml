kind = "block"
kit = "asap7"

# twice the top's own estimate of 18,000 cells
cells = 36000

[limits]
# 3% per rail, shared as 2.5% for the top and 0.5% for the channel partition
ir_drop_pct = 2.5

[power]
macro_mw.fakeram_256x128 = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_mem", "clk_mem_out"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.030]

# ports

[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# every port in scan shift, at 30% of the scan period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput in pass-through at 500 ns read latency

[[goal]]
figure = "bench_read_beats_permille"
min = 1000

[[goal]]
figure = "bench_read_latency_ns"
min = 500

# outline fixed at RTL freeze: 420.9 x 210.3 um, 2:1, set by the row of four partitions

[[goal]]
figure = "die_area_um2"
max = 88550.0

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.99
max = 2.01
