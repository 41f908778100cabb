kind = "block"
kit = "asap7"
cells = 50000

# the lane's share of the 3% static drop at 1.2 GHz; the top takes 1.8%
[limits]
ir_drop_pct = 1.2

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# 0.6 mW at 1.064 GHz, scaled to 1.2 GHz
[power]
macro_mw.fakeram7_64x28 = 0.68

# the 1.2 GHz grade keeps release 1.0's outline: 59.508 x 113.400 um
[[goal]]
figure = "die_area_um2"
min = 6748.0
max = 6748.5
