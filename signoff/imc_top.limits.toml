# Gummite-IMC top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 30000                   # twice the top's own estimate of 15,000 cells

[limits]
ir_drop_pct = 1.5               # half of the 3% budget per rail; the partitions take the other half

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Static drop: 3 mW added to each SRAM's own Liberty power, so that none is
# taken at less than 3 mW whatever its activity or clock gating
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 3.0

# Clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "rx*_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

# Scan shift: every clock input runs at the 100 MHz shift clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.120]

# Lane inputs, against each lane's rx_clk
[[timing.port]]
name = ["rx*_data", "rx*_marker", "rx*_valid"]
modes = ["func"]
input_ns = [0.0, 0.8]

# Acquisition interface, against the receiver clock at our insertion
[[timing.port]]
name = ["acq_data", "acq_valid", "acq_overrange"]
modes = ["func"]
output_ns = [0.0, 0.65]
against = "mean"

[[timing.port]]
name = ["acq_record_active"]
modes = ["func"]
input_ns = [0.0, 0.65]
against = "mean"

# AHB-Lite slave and its interrupt on hclk
[[timing.port]]
name = ["h*", "irq"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan shift: 40% of the shift period on each side for the tester
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads, every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Throughput from the sustained workload
[[goal]]
figure = "bench_samples_per_cycle"
min = 8.0

# Outline fixed at RTL freeze: 535.7 x 181.4 um die at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 97200.0
