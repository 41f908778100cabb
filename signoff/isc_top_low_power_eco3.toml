include = "signoff/isc_top.limits.toml"
design = "designs/isc_top_low_power_eco3.json"
patience = 4

# revision 1.7 of the product: the top laid out again from revision 1.7's RTL with revision 1.5's flow and settings,
# around revision 1.6's lanes, which do not change
[files]
synth = "build/isc_top_low_power_eco3/1_synth.v"
def = "build/isc_top_low_power_eco3/6_final.def"
gds = "build/isc_top_low_power_eco3/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/isc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/isc_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["build/low_power_eco3/src/rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["build/low_power_eco3/src/rtl/models/fakeram7_64x28.sv"]

[[macro]]
name = "isc_lane"
lef = "build/isc_lane_low_power_eco2/isc_lane.lef"
gds = "build/isc_lane_low_power_eco2/6_final.gds"
lib = { slow = "build/isc_lane_low_power_eco2/isc_lane_ss.lib", typical = "build/isc_lane_low_power_eco2/isc_lane_tt.lib", fast = "build/isc_lane_low_power_eco2/isc_lane_ff.lib" }
report = "build/signoff/isc_lane_low_power_eco3/report.json"

# a new layout of the top's own logic, so only what chip integration sees is held against revision 1.6's top
[frozen]
start = "build/isc_top_low_power_eco2/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the port mend changes the top's own logic, laid out again; ports, pins and outline stay for chip integration"

# revision 1.5's power goal stands: 90% of revision 1.1's 152.6 mW on the workload, at most 137.3 mW
[[goal]]
figure = "power_mw"
max = 137.3

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops and the chains are stitched after the first global placement"

[power]
workload = "test=workload"
from_ns = "frames_start_ns"
to_ns = "frames_end_ns"
# the bumps' feed points: each M9 strap of the bump's net under its 16 um pad, at three heights
sources.VDD = [
  ["M9", 30.890, 30.062], ["M9", 30.890, 37.312], ["M9", 30.890, 44.562], ["M9", 35.890, 30.062], ["M9", 35.890, 37.312],
  ["M9", 35.890, 44.562], ["M9", 40.890, 30.062], ["M9", 40.890, 37.312], ["M9", 40.890, 44.562], ["M9", 30.890, 80.062],
  ["M9", 30.890, 87.312], ["M9", 30.890, 94.562], ["M9", 35.890, 80.062], ["M9", 35.890, 87.312], ["M9", 35.890, 94.562],
  ["M9", 40.890, 80.062], ["M9", 40.890, 87.312], ["M9", 40.890, 94.562], ["M9", 30.890, 130.062], ["M9", 30.890, 137.312],
  ["M9", 30.890, 144.562], ["M9", 35.890, 130.062], ["M9", 35.890, 137.312], ["M9", 35.890, 144.562], ["M9", 40.890, 130.062],
  ["M9", 40.890, 137.312], ["M9", 40.890, 144.562], ["M9", 30.890, 180.062], ["M9", 30.890, 187.312], ["M9", 30.890, 194.562],
  ["M9", 35.890, 180.062], ["M9", 35.890, 187.312], ["M9", 35.890, 194.562], ["M9", 40.890, 180.062], ["M9", 40.890, 187.312],
  ["M9", 40.890, 194.562], ["M9", 30.890, 230.062], ["M9", 30.890, 237.312], ["M9", 30.890, 244.562], ["M9", 35.890, 230.062],
  ["M9", 35.890, 237.312], ["M9", 35.890, 244.562], ["M9", 40.890, 230.062], ["M9", 40.890, 237.312], ["M9", 40.890, 244.562],
  ["M9", 80.890, 30.062], ["M9", 80.890, 37.312], ["M9", 80.890, 44.562], ["M9", 85.890, 30.062], ["M9", 85.890, 37.312],
  ["M9", 85.890, 44.562], ["M9", 90.890, 30.062], ["M9", 90.890, 37.312], ["M9", 90.890, 44.562], ["M9", 80.890, 80.062],
  ["M9", 80.890, 87.312], ["M9", 80.890, 94.562], ["M9", 85.890, 80.062], ["M9", 85.890, 87.312], ["M9", 85.890, 94.562],
  ["M9", 90.890, 80.062], ["M9", 90.890, 87.312], ["M9", 90.890, 94.562], ["M9", 80.890, 130.062], ["M9", 80.890, 137.312],
  ["M9", 80.890, 144.562], ["M9", 85.890, 130.062], ["M9", 85.890, 137.312], ["M9", 85.890, 144.562], ["M9", 90.890, 130.062],
  ["M9", 90.890, 137.312], ["M9", 90.890, 144.562], ["M9", 80.890, 180.062], ["M9", 80.890, 187.312], ["M9", 80.890, 194.562],
  ["M9", 85.890, 180.062], ["M9", 85.890, 187.312], ["M9", 85.890, 194.562], ["M9", 90.890, 180.062], ["M9", 90.890, 187.312],
  ["M9", 90.890, 194.562], ["M9", 80.890, 230.062], ["M9", 80.890, 237.312], ["M9", 80.890, 244.562], ["M9", 85.890, 230.062],
  ["M9", 85.890, 237.312], ["M9", 85.890, 244.562], ["M9", 90.890, 230.062], ["M9", 90.890, 237.312], ["M9", 90.890, 244.562],
  ["M9", 130.890, 30.062], ["M9", 130.890, 37.312], ["M9", 130.890, 44.562], ["M9", 135.890, 30.062], ["M9", 135.890, 37.312],
  ["M9", 135.890, 44.562], ["M9", 140.890, 30.062], ["M9", 140.890, 37.312], ["M9", 140.890, 44.562], ["M9", 130.890, 80.062],
  ["M9", 130.890, 87.312], ["M9", 130.890, 94.562], ["M9", 135.890, 80.062], ["M9", 135.890, 87.312], ["M9", 135.890, 94.562],
  ["M9", 140.890, 80.062], ["M9", 140.890, 87.312], ["M9", 140.890, 94.562], ["M9", 130.890, 130.062], ["M9", 130.890, 137.312],
  ["M9", 130.890, 144.562], ["M9", 135.890, 130.062], ["M9", 135.890, 137.312], ["M9", 135.890, 144.562], ["M9", 140.890, 130.062],
  ["M9", 140.890, 137.312], ["M9", 140.890, 144.562], ["M9", 130.890, 180.062], ["M9", 130.890, 187.312], ["M9", 130.890, 194.562],
  ["M9", 135.890, 180.062], ["M9", 135.890, 187.312], ["M9", 135.890, 194.562], ["M9", 140.890, 180.062], ["M9", 140.890, 187.312],
  ["M9", 140.890, 194.562], ["M9", 130.890, 230.062], ["M9", 130.890, 237.312], ["M9", 130.890, 244.562], ["M9", 135.890, 230.062],
  ["M9", 135.890, 237.312], ["M9", 135.890, 244.562], ["M9", 140.890, 230.062], ["M9", 140.890, 237.312], ["M9", 140.890, 244.562],
  ["M9", 180.890, 30.062], ["M9", 180.890, 37.312], ["M9", 180.890, 44.562], ["M9", 185.890, 30.062], ["M9", 185.890, 37.312],
  ["M9", 185.890, 44.562], ["M9", 190.890, 30.062], ["M9", 190.890, 37.312], ["M9", 190.890, 44.562], ["M9", 180.890, 80.062],
  ["M9", 180.890, 87.312], ["M9", 180.890, 94.562], ["M9", 185.890, 80.062], ["M9", 185.890, 87.312], ["M9", 185.890, 94.562],
  ["M9", 190.890, 80.062], ["M9", 190.890, 87.312], ["M9", 190.890, 94.562], ["M9", 180.890, 130.062], ["M9", 180.890, 137.312],
  ["M9", 180.890, 144.562], ["M9", 185.890, 130.062], ["M9", 185.890, 137.312], ["M9", 185.890, 144.562], ["M9", 190.890, 130.062],
  ["M9", 190.890, 137.312], ["M9", 190.890, 144.562], ["M9", 180.890, 180.062], ["M9", 180.890, 187.312], ["M9", 180.890, 194.562],
  ["M9", 185.890, 180.062], ["M9", 185.890, 187.312], ["M9", 185.890, 194.562], ["M9", 190.890, 180.062], ["M9", 190.890, 187.312],
  ["M9", 190.890, 194.562], ["M9", 180.890, 230.062], ["M9", 180.890, 237.312], ["M9", 180.890, 244.562], ["M9", 185.890, 230.062],
  ["M9", 185.890, 237.312], ["M9", 185.890, 244.562], ["M9", 190.890, 230.062], ["M9", 190.890, 237.312], ["M9", 190.890, 244.562],
  ["M9", 230.890, 30.062], ["M9", 230.890, 37.312], ["M9", 230.890, 44.562], ["M9", 235.890, 30.062], ["M9", 235.890, 37.312],
  ["M9", 235.890, 44.562], ["M9", 240.890, 30.062], ["M9", 240.890, 37.312], ["M9", 240.890, 44.562], ["M9", 230.890, 80.062],
  ["M9", 230.890, 87.312], ["M9", 230.890, 94.562], ["M9", 235.890, 80.062], ["M9", 235.890, 87.312], ["M9", 235.890, 94.562],
  ["M9", 240.890, 80.062], ["M9", 240.890, 87.312], ["M9", 240.890, 94.562], ["M9", 230.890, 130.062], ["M9", 230.890, 137.312],
  ["M9", 230.890, 144.562], ["M9", 235.890, 130.062], ["M9", 235.890, 137.312], ["M9", 235.890, 144.562], ["M9", 240.890, 130.062],
  ["M9", 240.890, 137.312], ["M9", 240.890, 144.562], ["M9", 230.890, 180.062], ["M9", 230.890, 187.312], ["M9", 230.890, 194.562],
  ["M9", 235.890, 180.062], ["M9", 235.890, 187.312], ["M9", 235.890, 194.562], ["M9", 240.890, 180.062], ["M9", 240.890, 187.312],
  ["M9", 240.890, 194.562], ["M9", 230.890, 230.062], ["M9", 230.890, 237.312], ["M9", 230.890, 244.562], ["M9", 235.890, 230.062],
  ["M9", 235.890, 237.312], ["M9", 235.890, 244.562], ["M9", 240.890, 230.062], ["M9", 240.890, 237.312], ["M9", 240.890, 244.562],
]
sources.VSS = [
  ["M9", 8.390, 5.062], ["M9", 8.390, 12.312], ["M9", 8.390, 19.562], ["M9", 13.390, 5.062], ["M9", 13.390, 12.312],
  ["M9", 13.390, 19.562], ["M9", 8.390, 55.062], ["M9", 8.390, 62.312], ["M9", 8.390, 69.562], ["M9", 13.390, 55.062],
  ["M9", 13.390, 62.312], ["M9", 13.390, 69.562], ["M9", 8.390, 105.062], ["M9", 8.390, 112.312], ["M9", 8.390, 119.562],
  ["M9", 13.390, 105.062], ["M9", 13.390, 112.312], ["M9", 13.390, 119.562], ["M9", 8.390, 155.062], ["M9", 8.390, 162.312],
  ["M9", 8.390, 169.562], ["M9", 13.390, 155.062], ["M9", 13.390, 162.312], ["M9", 13.390, 169.562], ["M9", 8.390, 205.062],
  ["M9", 8.390, 212.312], ["M9", 8.390, 219.562], ["M9", 13.390, 205.062], ["M9", 13.390, 212.312], ["M9", 13.390, 219.562],
  ["M9", 58.390, 5.062], ["M9", 58.390, 12.312], ["M9", 58.390, 19.562], ["M9", 63.390, 5.062], ["M9", 63.390, 12.312],
  ["M9", 63.390, 19.562], ["M9", 58.390, 55.062], ["M9", 58.390, 62.312], ["M9", 58.390, 69.562], ["M9", 63.390, 55.062],
  ["M9", 63.390, 62.312], ["M9", 63.390, 69.562], ["M9", 58.390, 105.062], ["M9", 58.390, 112.312], ["M9", 58.390, 119.562],
  ["M9", 63.390, 105.062], ["M9", 63.390, 112.312], ["M9", 63.390, 119.562], ["M9", 58.390, 155.062], ["M9", 58.390, 162.312],
  ["M9", 58.390, 169.562], ["M9", 63.390, 155.062], ["M9", 63.390, 162.312], ["M9", 63.390, 169.562], ["M9", 58.390, 205.062],
  ["M9", 58.390, 212.312], ["M9", 58.390, 219.562], ["M9", 63.390, 205.062], ["M9", 63.390, 212.312], ["M9", 63.390, 219.562],
  ["M9", 108.390, 5.062], ["M9", 108.390, 12.312], ["M9", 108.390, 19.562], ["M9", 113.390, 5.062], ["M9", 113.390, 12.312],
  ["M9", 113.390, 19.562], ["M9", 108.390, 55.062], ["M9", 108.390, 62.312], ["M9", 108.390, 69.562], ["M9", 113.390, 55.062],
  ["M9", 113.390, 62.312], ["M9", 113.390, 69.562], ["M9", 108.390, 105.062], ["M9", 108.390, 112.312], ["M9", 108.390, 119.562],
  ["M9", 113.390, 105.062], ["M9", 113.390, 112.312], ["M9", 113.390, 119.562], ["M9", 108.390, 155.062], ["M9", 108.390, 162.312],
  ["M9", 108.390, 169.562], ["M9", 113.390, 155.062], ["M9", 113.390, 162.312], ["M9", 113.390, 169.562], ["M9", 108.390, 205.062],
  ["M9", 108.390, 212.312], ["M9", 108.390, 219.562], ["M9", 113.390, 205.062], ["M9", 113.390, 212.312], ["M9", 113.390, 219.562],
  ["M9", 158.390, 5.062], ["M9", 158.390, 12.312], ["M9", 158.390, 19.562], ["M9", 163.390, 5.062], ["M9", 163.390, 12.312],
  ["M9", 163.390, 19.562], ["M9", 158.390, 55.062], ["M9", 158.390, 62.312], ["M9", 158.390, 69.562], ["M9", 163.390, 55.062],
  ["M9", 163.390, 62.312], ["M9", 163.390, 69.562], ["M9", 158.390, 105.062], ["M9", 158.390, 112.312], ["M9", 158.390, 119.562],
  ["M9", 163.390, 105.062], ["M9", 163.390, 112.312], ["M9", 163.390, 119.562], ["M9", 158.390, 155.062], ["M9", 158.390, 162.312],
  ["M9", 158.390, 169.562], ["M9", 163.390, 155.062], ["M9", 163.390, 162.312], ["M9", 163.390, 169.562], ["M9", 158.390, 205.062],
  ["M9", 158.390, 212.312], ["M9", 158.390, 219.562], ["M9", 163.390, 205.062], ["M9", 163.390, 212.312], ["M9", 163.390, 219.562],
  ["M9", 208.390, 5.062], ["M9", 208.390, 12.312], ["M9", 208.390, 19.562], ["M9", 213.390, 5.062], ["M9", 213.390, 12.312],
  ["M9", 213.390, 19.562], ["M9", 208.390, 55.062], ["M9", 208.390, 62.312], ["M9", 208.390, 69.562], ["M9", 213.390, 55.062],
  ["M9", 213.390, 62.312], ["M9", 213.390, 69.562], ["M9", 208.390, 105.062], ["M9", 208.390, 112.312], ["M9", 208.390, 119.562],
  ["M9", 213.390, 105.062], ["M9", 213.390, 112.312], ["M9", 213.390, 119.562], ["M9", 208.390, 155.062], ["M9", 208.390, 162.312],
  ["M9", 208.390, 169.562], ["M9", 213.390, 155.062], ["M9", 213.390, 162.312], ["M9", 213.390, 169.562], ["M9", 208.390, 205.062],
  ["M9", 208.390, 212.312], ["M9", 208.390, 219.562], ["M9", 213.390, 205.062], ["M9", 213.390, 212.312], ["M9", 213.390, 219.562],
]

# bits 31:30 of each of the four 32-bit slices that a lane writes back are tied low inside the
# lane, as the interface specification requires, so the lane's timing view has no arc for them;
# only those eight bits are named
[[crossing]]
scheme = "static"
from = ["u_lane*.wr_data[30]", "u_lane*.wr_data[31]", "u_lane*.wr_data[62]", "u_lane*.wr_data[63]",
        "u_lane*.wr_data[94]", "u_lane*.wr_data[95]", "u_lane*.wr_data[126]", "u_lane*.wr_data[127]"]
to = ["u_crossbar.g_lane[*].g_entry[*].data_q"]
reason = "constant: the lane drives bits 31:30 of each write-back slice low, so they never change"
