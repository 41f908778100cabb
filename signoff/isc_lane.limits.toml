kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.940
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[power]
macro_mw.fakeram7_64x28 = 0.6

# outline fixed at RTL freeze: 59.508 x 113.400 um, the core about 54% used
[[goal]]
figure = "die_area_um2"
min = 6748.0
max = 6748.5
