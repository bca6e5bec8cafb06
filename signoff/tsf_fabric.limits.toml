# Neepawa-TSF fabric partition: limits from the specification
kind = "block"
kit = "asap7"

# Twice the fabric estimate of 19,000 cells
cells = 38000

[limits]
# 1% of the 3% per rail; the top takes the other 2%
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram7_256x32 = 0.6 }

# Clocks: functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.953674
uncertainty_ns = [0.008, 0.029]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.029]

# Clocks: scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.029]

# Outline at RTL freeze: 46% utilization, spare groups included
[[goal]]
figure = "die_area_um2"
max = 11000
