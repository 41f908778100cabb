kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# pixel input interface, from the scaler
[[timing.port]]
name = ["pix_in_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

# pixel output interface, to the timing controller
[[timing.port]]
name = ["pix_out_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# fill and drain streams, to the memory fabric across the die
[[timing.port]]
name = ["fill_*", "drain_*"]
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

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

# sustained rate: a transfer of four pixels accepted in every offered cycle at 940 ps is 4.2553 Gpixel/s
[[goal]]
figure = "pixel_rate_gpixel_s"
value = "bench_pixels_per_offered_cycle / period_ns"
min = 4.255

# outline fixed at RTL freeze: 246.78 x 249.624 um, from the lanes' outline and 12 um channels
[[goal]]
figure = "die_area_um2"
min = 61602.0
max = 61602.5

[power]
macro_mw.fakeram_256x128 = 2.5
