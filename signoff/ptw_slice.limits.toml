kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeregfile_64x64 = 1.5, fakeregfile_128x64 = 1.5, fakeram7_64x28 = 1.5, fakeram7_64x256 = 3.0 }

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.035]

# Outline at RTL freeze: 54% utilization of the routed slice (115.992 x 125.280 um)
[[goal]]
figure = "die_area_um2"
max = 14532
