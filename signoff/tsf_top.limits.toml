# Neepawa-TSF top level: limits from the specification
kind = "block"
kit = "asap7"

# Twice the top's own estimate of 8,500 cells; the partitions are macros here
cells = 17000

[limits]
# 3% per rail in all, shared out: 2% for the top, 1% inside each partition
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# The memories' powers (2.0 mW per 256x128, 1.8 mW per 64x256, 0.6 mW per
# 256x32) are counted inside each partition's own run, and the top takes each
# hardened partition at that run's power, so the top names no memory power.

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

# Client buses to the adjacent mappers
[[timing.port]]
name = "ing*"
modes = ["func"]
input_ns = [0.0, 0.38]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

[[timing.port]]
name = "egr*"
modes = ["func"]
output_ns = [0.0, 0.38]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

# Frame reference
[[timing.port]]
name = "frame_ref"
modes = ["func"]
input_ns = [0.0, 0.48]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

# Control ring
[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

# Scan data in shift mode
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

# Sustained full load on all four ports: 4 x 256 slots x 1.048576 Gb/s = 1073.74 Gb/s
[[goal]]
figure = "bench_egress_gbps"
min = 1073.7

# Outline at RTL freeze: the partitions at 53% and 46% utilization with spare
# groups, channels of at most 12 um, and the top's own region in the band
[[goal]]
figure = "die_area_um2"
max = 152000
