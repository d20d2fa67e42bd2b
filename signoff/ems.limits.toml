# Rugao-EMS top level: the specification's limits and goals.
kind = "block"
kit = "asap7"

# Ceiling for synthesis: twice the estimate of 19,000 cells, since synthesis settings alone move the count by about half.
cells = 38000

[limits]
# The 2.5% static drop is shared between the levels: 1.5% top, 1.0% partition.
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 3.0 }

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
name = ["ring_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Notice lanes: valid 280 ps before to 280 ps after each edge of the forwarded clock.
[[timing.port]]
name = ["rx_data*", "rx_valid*"]
modes = ["func"]
input_ns = [0.28, 0.5533]
against = "pin"
both_edges = true

# Context writes
[[timing.port]]
name = ["wr_*"]
modes = ["func"]
input_ns = [0.0, 0.415]

# Handle release
[[timing.port]]
name = ["rel_*"]
modes = ["func"]
output_ns = [0.0, 0.46]

# Header vectors
[[timing.port]]
name = ["hv_data*", "hv_valid*"]
modes = ["func"]
output_ns = [0.0, 0.29]

[[timing.port]]
name = ["hv_ready*"]
modes = ["func"]
input_ns = [0.0, 0.29]

# Register ring
[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 1.8]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 1.8]

# Scan shift: every port within 30% of the scan_clk period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput: one header vector every two core cycles on every port, all ports and write ports loaded.
[[goal]]
figure = "bench_cycles_per_vector"
max = 2.0

# Random handles, the same load
[[goal]]
figure = "bench_cycles_per_vector_random"
max = 2.0

# Outline, fixed at RTL freeze: the L's bounding box is 384.642 x 383.130 um (147,368 um2).
# The goal leaves about 1% for a band of port buffers along the south edge.
[[goal]]
figure = "die_area_um2"
max = 149000
