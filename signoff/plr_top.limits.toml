# Hulun-PLR top level: limits from the specification
kind = "block"
kit = "asap7"

# Ceiling on the top's own synthesized logic, twice the estimate of 14,000 cells
cells = 28000

# Top share of the 3% static drop per rail, from the bumps to the slice pins
[limits]
ir_drop_pct = 2.5

# Main clock, 1.0667 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.030]

# AXI4-Lite clock, divided by 2 from clk
[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 1.875
uncertainty_ns = [0.008, 0.030]

# Scan shift, 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

# Port budgets in functional mode
[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "rast*"
modes = ["func"]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "ft_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

# Macro power for static drop
[power]
macro_mw = { fakeram_256x64 = 2.0, fakeram7_64x28 = 0.8 }

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Peak throughput, four triangles a cycle without bank conflicts or misses
[[goal]]
figure = "bench_peak_tri_per_cycle"
min = 4.0
