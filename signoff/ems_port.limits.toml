# Rugao-EMS port partition: the specification's limits.
kind = "block"
kit = "asap7"

# Ceiling for synthesis: twice the estimate of 20,000 cells, since synthesis settings alone move the count by about half.
cells = 40000

[limits]
# The partition's share of the 2.5% static drop.
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"

# Clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["rx_clk*"]
modes = ["func"]
period_ns = 1.6667
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Throughput: one header vector every two core cycles, with handles in order and at random.
[[goal]]
figure = "bench_cycles_per_vector"
max = 2.0

[[goal]]
figure = "bench_cycles_per_vector_random"
max = 2.0

# Outline, fixed at RTL freeze: 36.126 x 120.960 um (4,370 um2), placed at 58% utilization.
[[goal]]
figure = "die_area_um2"
max = 4400
