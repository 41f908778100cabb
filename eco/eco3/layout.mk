# revision 1.7: the top laid out again from the mended RTL with revision 1.5's flow and settings, around revision
# 1.6's routed lane, which does not change
ECO3_TOP = build/isc_top_low_power_eco3
ECO3_LANE = build/isc_lane_low_power_eco2
ECO3_TOP_DESIGN = designs/isc_top_low_power_eco3.json
ECO3_LANE_DESIGN = designs/isc_lane_low_power_eco3.json
ECO3_TOP_RTL = $(shell python3 -c 'import json, os; top = json.load(open("$(ECO3_TOP_DESIGN)"))["files"]; \
  lane = json.load(open("$(ECO3_LANE_DESIGN)"))["files"]; \
  print(" ".join(f for f in top if f not in lane or os.path.basename(f) in "$(TOP_SHARED_RTL)".split()))')
ECO3_TOP_MAKE = $(MAKE) --no-print-directory GRADE=low_power TOP=$(ECO3_TOP) TOP_RTL='$(ECO3_TOP_RTL)' \
  TOP_LANE_VIEWS=$(ECO3_LANE)

ECO3_TARGETS = eco3-top-place eco3-top-check eco3-top-grt eco3-top-gds eco3-top-views eco3-top-picture
.PHONY: $(ECO3_TARGETS) eco3-lane

# the lane of revision 1.6 with its views
eco3-lane:
	@$(MAKE) --no-print-directory ECO2_REVISION=low_power_eco2 eco2-lane-synth eco2-lane-gds eco2-lane-views

eco3-top-place: low-power-eco3-src eco3-lane
	@$(ECO3_TOP_MAKE) top-place

eco3-top-check: eco3-top-place
	@$(ECO3_TOP_MAKE) top-check

eco3-top-grt: low-power-eco3-src eco3-lane
	@$(ECO3_TOP_MAKE) top-grt

eco3-top-gds: low-power-eco3-src eco3-lane
	@$(ECO3_TOP_MAKE) top-gds

eco3-top-views: eco3-top-gds
	@$(ECO3_TOP_MAKE) top-views

eco3-top-picture: eco3-top-gds
	@$(ECO3_TOP_MAKE) top-route-picture TOP_PICTURE_NAME=isc_top_low_power_eco3
