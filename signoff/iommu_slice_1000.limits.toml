# Machair-IOMMU slice, 1.0 GHz grade: the specification's limits
kind = "block"
kit = "asap7"

# Twice the planned 48,000 instances, as a ceiling on the synthesized netlist
cells = 96000

[limits]
ir_drop_pct = 2.0

# Corners
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[timing]
# A crossing or asynchronous input is bounded by one core clock period
max_delay_ns = 1.0

# Clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Port budgets in functional mode: 45% of the core period on the engine ports and 50% on
# AXI and host invalidation, as at 900 MHz
[[timing.port]]
name = ["eng_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["axi_*", "hinv_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Scan ports in functional mode, at 45% of the clock that times them
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# Every port in scan shift, at 40% of the 10 ns shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[routing]
top_layer = "M7"

# SRAM power for the static drop, on top of their Liberty: the 900 MHz figures scaled by
# 1,000 / 900
[power]
macro_mw.fakeram_256x128 = 3.34
macro_mw.fakeregfile_128x64 = 1.67
macro_mw.fakeregfile_64x64 = 1.67

# Sustained lookups and checks, accepted per 1,000 core cycles
[[goal]]
figure = "bench_ops_per_kcycle"
min = 1000

# Uncontended latencies in core cycles
[[goal]]
figure = "bench_hit_latency_cycles"
max = 10

[[goal]]
figure = "bench_verdict_latency_cycles"
max = 7

# The outline of the 900 MHz slice, so that the grade takes its place in the SoC:
# die 172.584 x 274.320 um
[[goal]]
figure = "die_area_um2"
min = 47300
max = 47350
