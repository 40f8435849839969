# Concentrator top level: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name = "bx_clk"
modes = ["func"]
period_ns = 24.95
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "tdc_*"
modes = ["func"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "dl_*"
modes = ["func"]
input_ns = [0.0, 12.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ul_*"
modes = ["func"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_tube_rate_khz"
min = 150

[[goal]]
figure = "bench_trigger_rate_khz"
min = 1000

[[goal]]
figure = "bench_window_bx"
min = 16

[[goal]]
figure = "bench_lost_hits"
max = 0

[[goal]]
figure = "bench_lost_triggers"
max = 0

# Outline at 52% starting utilization in the partitions (RTL freeze)
[[goal]]
figure = "die_area_um2"
max = 10400000
