# Sheridan-ACL strip top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 20000                  # ceiling: twice the planned 10,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop per rail; each slice has 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = ["key_*"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[goal]]
figure = "bench_lookups_per_us"   # lookups answered without timeout per microsecond, sustained workload
min = 500.0

[[goal]]
figure = "bench_min_latency_cycles"
min = 48

[[goal]]
figure = "bench_max_latency_cycles"
max = 48

[[goal]]
figure = "die_area_um2"        # the strip on that slice outline: 1,078.7 x 214.65 um (5:1, 8.21 um channels), set at RTL freeze
max = 231600.0
