kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_128x64 = 1.5 }

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "miss_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "fill_*"
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name = "pass_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]

# Throughput: 0.4 translations a cycle at 64 walks a slice, scaled to the 48 walks built (specification, Size
# and Throughput: throughput scales with walks per slice). At 64 walks this bound is 400.
[[goal]]
figure = "bench_translations_per_kcycle"
min = 300

# Outline at RTL freeze: two 115.992 x 125.280 um slices at 54% utilization on each side of the spine, the port
# strips and the channel (299.592 x 265.680 um)
[[goal]]
figure = "die_area_um2"
max = 79596
