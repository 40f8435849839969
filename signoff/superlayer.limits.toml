# Superlayer partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# Outline at 52% starting utilization (RTL freeze)
[[goal]]
figure = "die_area_um2"
max = 1900000
