# Gummite-IMC lane partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 48000                   # twice the partition's estimate of 24,000 cells

[limits]
ir_drop_pct = 1.5               # half of the 3% budget per rail; the top takes the other half

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

# Scan shift: both clock inputs run at the 100 MHz shift clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.120]

# Outline fixed at RTL freeze: 55.3 x 70.7 um die at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 3912.0
