include = "signoff/isc_lane.limits.toml"
design = "designs/isc_lane_eco1.json"
patience = 2

[files]
synth = "build/isc_lane_eco1/1_synth.v"
def = "build/isc_lane_eco1/6_final.def"
gds = "build/isc_lane_eco1/6_final.gds"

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
model = ["build/eco1/src/rtl/models/fakeram7_64x28.sv"]

# the lane is tested in the top's bench, whose state banks need their model
[[macro]]
name = "fakeram_256x128"
model = ["build/eco1/src/rtl/models/fakeram_256x128.sv"]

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

# revision 1.1 is a change on release 1.0's routed lane
[frozen]
start = "build/isc_lane/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# the gates that fed only the old cones of the 30 changed registers, swept by the change (its report
# reports/5_eco1.changes.tsv; make eco1-lane-except compares the two)
except = [
  "_23134_", "_23135_", "_23136_", "_23137_", "_23138_", "_23139_", "_23140_", "_23141_",
  "_23142_", "_23143_", "_23144_", "_23145_", "_23146_", "_23147_", "_23148_", "_23149_",
  "_23150_", "_23151_", "_23152_", "_23153_", "_23154_", "_23155_", "_23156_", "_23157_",
  "_23158_", "_23159_", "_23160_", "_23161_", "_23162_", "_23163_", "_23164_", "_23165_",
  "_23166_", "_23167_", "_23168_", "_23169_", "_23174_", "_23175_", "_23176_", "_23177_",
  "_23178_", "_23179_", "_23180_", "_23181_", "_23182_", "_23183_", "_23184_", "_23189_",
  "_23199_", "_23200_", "_23201_", "_23202_", "_23203_", "_23205_", "_23206_", "_23207_",
  "_23223_", "_23224_", "_23225_", "_23226_", "_23246_", "_23247_", "_23567_", "_23568_",
  "_23569_", "_23570_", "_23571_", "_23572_", "_23573_", "_23574_", "_23575_", "_23576_",
  "_23577_", "_23578_", "_23579_", "_23580_", "_23581_", "_23582_", "_23583_", "_23584_",
  "_23585_", "_23586_", "_23587_", "_23588_", "_23589_", "_23590_", "_23591_", "_23592_",
  "_23593_", "_23594_", "_23595_", "_23596_", "_23597_", "_23598_", "_23599_", "_23600_",
  "_23601_", "_23602_", "_23607_", "_23608_", "_23609_", "_23610_", "_23611_", "_23612_",
  "_23613_", "_23614_", "_23615_", "_23616_", "_23617_", "_23622_", "_23632_", "_23633_",
  "_23634_", "_23635_", "_23636_", "_23638_", "_23639_", "_23640_", "_23656_", "_23657_",
  "_23658_", "_23659_", "_23680_", "_23681_", "_23967_", "_23968_", "_23969_", "_23970_",
  "_23971_", "_23972_", "_23973_", "_23974_", "_23975_", "_23976_", "_23977_", "_23978_",
  "_23979_", "_23980_", "_23981_", "_23982_", "_23983_", "_23984_", "_23985_", "_23986_",
  "_23987_", "_23988_", "_23989_", "_23990_", "_23991_", "_23992_", "_23993_", "_23994_",
  "_23995_", "_23996_", "_23997_", "_23998_", "_23999_", "_24000_", "_24001_", "_24002_",
  "_24007_", "_24008_", "_24009_", "_24010_", "_24011_", "_24012_", "_24013_", "_24014_",
  "_24015_", "_24016_", "_24017_", "_24022_", "_24032_", "_24033_", "_24034_", "_24035_",
  "_24036_", "_24038_", "_24039_", "_24040_", "_24056_", "_24057_", "_24058_", "_24059_",
  "_24080_", "_24081_",
]
reason = "the change copies the new cones of 30 registers into the lane and removes the gates left driving nothing"

# the change's own targets, from its plan: 495 gates in the 30 new cones and a tenth more for repair buffers,
# at most the 527 gates of the old cones removed, no released cell moved or resized, and at most the nets of both
# cones and their 99 ends routed again
[[goal]]
figure = "cells_added"
max = 545

[[goal]]
figure = "cells_removed"
max = 527

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1400
