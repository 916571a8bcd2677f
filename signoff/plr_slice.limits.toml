# Hulun-PLR slice: limits from the specification
kind = "block"
kit = "asap7"

# Ceiling on the synthesized slice, twice the estimate of 26,000 cells
cells = 52000

# Slice share of the 3% static drop per rail
[limits]
ir_drop_pct = 0.5

# Main clock, 1.0667 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9375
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

# Macro power for static drop
[power]
macro_mw = { fakeram_256x64 = 2.0, fakeregfile_128x64 = 0.8, fakeregfile_64x64 = 0.8 }

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Slice outline at RTL freeze: 3:2 at 52% utilization of the frozen netlist,
# core 192.726 x 128.52 um, die 193.806 x 129.60 um
[[goal]]
figure = "die_area_um2"
max = 25118
