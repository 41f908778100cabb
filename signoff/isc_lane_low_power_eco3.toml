include = "signoff/isc_lane.limits.toml"
design = "designs/isc_lane_low_power_eco3.json"
patience = 2

# revision 1.7 of the product's lane: revision 1.6's routed lane, unchanged, under revision 1.7's sources and bench;
# its frozen table and goals are revision 1.6's, against revision 1.5's lane
[files]
synth = "build/isc_lane_low_power_eco2/1_synth.v"
def = "build/isc_lane_low_power_eco2/6_final.def"
gds = "build/isc_lane_low_power_eco2/6_final.gds"

# every lane port is registered inside the lane, and the top's register on the other side sits beside it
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

[[mode]]
name = "func"
sdc = ["constraints/isc_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/isc_lane.shift.sdc"]

[[macro]]
name = "fakeram7_64x28"
model = ["build/low_power_eco3/src/rtl/models/fakeram7_64x28.sv"]

# the lane is tested in the top's bench, whose state banks need their model
[[macro]]
name = "fakeram_256x128"
model = ["build/low_power_eco3/src/rtl/models/fakeram_256x128.sv"]

# bits 31:30 of each 32-bit slice of a state word are written as zero and ignored on reading
[[allow]]
what = "constant_output"
names = ["wr_data[31]", "wr_data[30]", "wr_data[63]", "wr_data[62]", "wr_data[95]", "wr_data[94]", "wr_data[127]", "wr_data[126]"]
reason = "bits 31:30 of every slice are written as zero (specification, Pixel and state format)"

[[allow]]
what = "unread_input"
names = ["rd_data[31]", "rd_data[30]", "rd_data[63]", "rd_data[62]", "rd_data[95]", "rd_data[94]", "rd_data[127]", "rd_data[126]"]
reason = "bits 31:30 of every slice are ignored on reading (specification, Pixel and state format)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops and the chains are stitched after the first global placement"

# the top's window, so that the four lanes count over the same frames as the top's own cells
[power]
workload = "test=workload"
from_ns = "frames_start_ns"
to_ns = "frames_end_ns"

# the change wires spare cells on revision 1.5's final lane: cells, places and fill stay, and so do the wires and vias
# from V3 up
[frozen]
start = "build/isc_lane_low_power/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6"]
reason = "a metal-only change: spare gates take the zero test of each color's code and its select (reports/eco2.changes.tsv)"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the patch makes 18 new nets and changes the pins of 46 (30 code bits, the four nets of the select's tree and 12
# ties), 64 nets; at revision 1.1's ratio of nets routed again to nets changed (1,083 to 813) that is 85
[[goal]]
figure = "nets_rerouted"
max = 85
