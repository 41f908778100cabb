kind = "block"
kit = "asap7"
cells = 32000

# the top's share of the 3% static drop at 1.2 GHz; the lane takes 1.2%
[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# the neighbours keep release 1.0's shares of the period: 420, 470 and 515 ps of 940 ps
# pixel input interface, from the scaler
[[timing.port]]
name = ["pix_in_*"]
modes = ["func"]
input_ns = [0.0, 0.372]
output_ns = [0.0, 0.372]

# pixel output interface, to the timing controller
[[timing.port]]
name = ["pix_out_*"]
modes = ["func"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]

# fill and drain streams, to the memory fabric across the die
[[timing.port]]
name = ["fill_*", "drain_*"]
modes = ["func"]
input_ns = [0.0, 0.456]
output_ns = [0.0, 0.456]

# reset and test ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained rate: 3840 x 2160 at 540 Hz with reduced blanking needs 4.79 Gpixel/s, four pixels a cycle at 833 ps
[[goal]]
figure = "pixel_rate_gpixel_s"
value = "bench_pixels_per_offered_cycle / period_ns"
min = 4.79

# the 1.2 GHz grade keeps release 1.0's outline: 246.78 x 249.624 um
[[goal]]
figure = "die_area_um2"
min = 61602.0
max = 61602.5

# 2.5 mW at 1.064 GHz, scaled to 1.2 GHz
[power]
macro_mw.fakeram_256x128 = 2.82
