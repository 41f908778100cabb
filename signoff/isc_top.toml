include = "signoff/isc_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/isc_top/1_synth.v"
def = "build/isc_top/6_final.def"
gds = "build/isc_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/isc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/isc_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[macro]]
name = "isc_lane"
lef = "build/isc_lane/isc_lane.lef"
gds = "build/isc_lane/6_final.gds"
lib = { slow = "build/isc_lane/isc_lane_ss.lib", typical = "build/isc_lane/isc_lane_tt.lib", fast = "build/isc_lane/isc_lane_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops and the chains are stitched after the first global placement"

[power]
workload = "test=workload"
from_ns = "frames_start_ns"
to_ns = "frames_end_ns"
